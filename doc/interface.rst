Interface
=========

This page gives what you see at the ports and registers of ``pcc``. The
behaviour behind them, and the arithmetic, are in the specification.

Ports
-----

Every input is registered before any logic, and every output comes from a
register. All data ports are two's complement.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_a``
     - in
     - 1
     - 
     - north
     - mode A clock, 13.333 ns at 75 MHz, 12.5 ns at 80 MHz
   * - ``clk_b``
     - in
     - 1
     - 
     - north
     - mode B clock, 16.667 ns
   * - ``aclk``
     - in
     - 1
     - 
     - north
     - AXI4-Lite clock, ``clk_a`` divided by 2, 26.667 ns at 75 MHz, 25.0 ns at
       80 MHz
   * - ``scan_clk``
     - in
     - 1
     - 
     - north
     - scan shift clock, 40 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core and clock switch reset, low active
   * - ``cmp_i``, ``cmp_q``
     - in
     - 12 each
     - core
     - west
     - composite sample
   * - ``cmp_valid``
     - in
     - 1
     - core
     - west
     - one sample per cycle that it is high, ignored during a pause
   * - ``ref_i``, ``ref_q``
     - in
     - 10 each
     - core
     - west
     - reference sample
   * - ``ref_valid``
     - in
     - 1
     - core
     - west
     - reference sample offered
   * - ``ref_ready``
     - out
     - 1
     - core
     - west
     - reference sample taken when both are high
   * - ``switch_pause``
     - out
     - 1
     - core
     - west
     - a clock switch is in progress (see below)
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - core
     - east
     - narrow output sample
   * - ``out_valid``
     - out
     - 1
     - core
     - east
     - high for one cycle per output sample
   * - ``tc_value``
     - in
     - 16
     - core
     - east
     - timing correction, 2^-16 input samples per bit
   * - ``tc_valid``
     - in
     - 1
     - core
     - east
     - ``tc_value`` is taken and held, ignored during a pause
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - south
     - AXI side reset, low active
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - south
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - south
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - south
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - south
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - south
     - read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static, ``scan_clk``
     - south
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - south
     - scan chains; ``scan_out`` is driven once the chains are stitched

``s_axi_awprot`` and ``s_axi_arprot`` are not present, because the block makes
no distinction by privilege.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades on one layout. They differ only in the
periods of ``clk_a`` and ``aclk``, and the ports, registers and cycle counts
on this page are the same at both.

.. list-table::
   :header-rows: 1

   * - Clock
     - 75 MHz grade
     - 80 MHz grade
   * - ``clk_a``
     - 13.333 ns
     - 12.5 ns
   * - ``clk_b``
     - 16.667 ns
     - 16.667 ns
   * - ``aclk``
     - 26.667 ns
     - 25.0 ns
   * - ``scan_clk``
     - 40 ns
     - 40 ns

The composite input takes at most one sample in 8 core cycles, which is
9.375 Msps in mode A at 75 MHz, 10.0 Msps at 80 MHz and 7.5 Msps in mode B.
The input and output delays that each port allows, in nanoseconds for both
grades, are given under Port budgets in the specification.

Registers
---------

Registers are at 0x000 to 0x0FF and the coefficient window at 0x800 to 0xFFF.
Address bits 1:0 are ignored. Writes to read-only registers answer OKAY and
change nothing.

Every register except ``ID`` lives in the core domain, so every other access
crosses to the core and back. The table gives the access times in ``aclk``
cycles, counted from the first ``aclk`` edge at which the request is shown
(``AR``, or the earlier of ``AW`` and ``W``) to the first edge at which its
response is valid. They hold at both grades, with the reference ahead of the
composite input. In mode B the core clock is asynchronous to ``aclk``, so a
count can vary by one. A ``TAP`` or ``FINE_DELAY`` write waits for a point
between two passes and then for the samples of the passes already started
(see the specification), so its time depends on the composite input. Where a
measurement cannot reach the worst case, the table gives the bound derived from
the design.

.. list-table::
   :header-rows: 1

   * - Access
     - Mode A
     - Mode B
   * - ``ID``
     - 6
     - 6
   * - other register, ``TAP`` read
     - 13
     - 13 or 14
   * - coefficient read or write
     - 14
     - 15 or 16
   * - ``TAP`` write, or ``FINE_DELAY`` write of the stored value, input idle
     - 15
     - 16 or 17
   * - ``FINE_DELAY`` write that changes the delay, input idle
     - 19
     - 21 or 22
   * - ``TAP`` or ``FINE_DELAY`` write, one sample in 8 cycles
     - 18 to 23
     - 20 to 27
   * - ``TAP`` or ``FINE_DELAY`` write, one sample in 16 or 17 cycles
     - 22 to 31
     - 25 to 38
   * - ``TAP`` or ``FINE_DELAY`` write, any input
     - at most 34
     - at most 42
   * - ``TAP`` or ``FINE_DELAY`` write that also waits for an LMS commit or the
       centroid unit
     - at most 74
     - at most 96

A ``CTRL`` write that changes ``CLK_SEL`` is answered after the pause that it
starts (see Clock switch below).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``CTRL``
     - 0 ``LMS_EN``, 1 ``CLK_SEL``, 4 ``BANK_SWAP``
     - RW, ``BANK_SWAP`` W
     - 0
     - LMS enable; core clock 0 ``clk_a``, 1 ``clk_b``; write 1 to swap coefficient banks (reads 0)
   * - 0x004
     - ``STATUS``
     - 0 ``REF_UNDERRUN``, 1 ``OVERRUN``, 2 ``STEP_CLAMP``, 3 ``CMP_FULL_SCALE``, 4 ``OUT_CLIP``, 8 ``ACTIVE_BANK``, 9 ``CLK_ACTIVE``, 10 ``LMS_BUSY``
     - bits 4:0 W1C, others RO
     - 0
     - sticky events (see below); active coefficient bank; clock the switch passes (0 A, 1 B); LMS engine on, from the cycle after ``CTRL.LMS_EN`` is set to the cycle after it is cleared, also while it waits for a block's first sample
   * - 0x008
     - ``FINE_DELAY``
     - 9:0
     - RW
     - 0
     - delay ``D`` in reference samples, 0 to 767; a larger value in bits 9:0 stores 767; a change moves the taps by the same amount
   * - 0x00C
     - ``LMS_MU_SHIFT``
     - 4:0
     - RW
     - 16
     - step-size shift ``mu`` of the tap update
   * - 0x010
     - ``RATIO``
     - 31:0
     - RW
     - 0x0400_0000
     - nominal input samples per output, 8 integer and 24 fraction bits
   * - 0x014
     - ``DRIFT_GAIN``
     - 15:0
     - RW
     - 0
     - unsigned scale from change of echo position to phase increment
   * - 0x018
     - ``DRIFT``
     - 31:0
     - RO
     - 0
     - drift in force, 2^-24 input samples per output, sign-extended
   * - 0x01C
     - ``CENTROID``
     - 14:0 ``C``, 31 ``VALID``
     - RO
     - 0
     - last centroid in taps with 10 fraction bits
   * - 0x020
     - ``SAMPLE_COUNT``
     - 31:0
     - RO
     - 0
     - composite samples taken in
   * - 0x024
     - ``OUTPUT_COUNT``
     - 31:0
     - RO
     - 0
     - narrow outputs given
   * - 0x028
     - ``ID``
     - 7:0 ``MINOR``, 15:8 ``MAJOR``, 31:16 ``BLOCK``
     - RO
     - 0x5043_0500
     - revision within a base layer set; base-layer revision; block code 0x5043 (see below)
   * - 0x040 + 4k
     - ``TAP[k]``
     - 15:0 I, 31:16 Q
     - RW
     - 0
     - tap ``k`` (k = 0 to 31), 13 fraction bits
   * - 0x800 + 4a
     - coefficient word ``a``
     - 31:0
     - RW
     - none
     - word ``a`` (0 to 511) of the spare coefficient bank

Sticky status bits
~~~~~~~~~~~~~~~~~~

Bits 4:0 of ``STATUS`` are sticky. Each is set by its event and stays set until
you clear it.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``REF_UNDERRUN``
     - a pass starts before its reference sample ``x[n - D]`` has been written.
       A reference sample taken at the pins at least 3 core cycles before
       composite sample ``n`` counts as written, and one taken later may not.
   * - 1
     - ``OVERRUN``
     - a composite sample finds the three-entry composite queue full and is
       dropped
   * - 2
     - ``STEP_CLAMP``
     - a phase update clips the step or raises ``frac + step + 256 * tc`` to 1.0
   * - 3
     - ``CMP_FULL_SCALE``
     - a composite sample that ``SAMPLE_COUNT`` counts has its I or Q part at
       -2048 or 2047
   * - 4
     - ``OUT_CLIP``
     - the output saturation clips the I or Q part of a narrow output, at the
       edge at which that output's ``out_valid`` rises

You clear a bit by writing 1 to it, and a 0 leaves it as it is. ``core_rst_n``
clears all five, and ``axi_aresetn`` alone leaves them unchanged. A composite
sample that is ignored during a core reset or a clock-switch pause, or dropped
on an overrun, is not counted and does not set ``CMP_FULL_SCALE``. An output
given in a drain window sets ``OUT_CLIP`` as any other output does. A clip of
the residual inside the canceller is not flagged.

Bits 3 and 4 are present from release 1.2. Release 1.1 reads 0 in them and
ignores writes to them. Software written for release 1.1 that writes 1s to
bits 4:3 when it clears the other sticky bits now clears the new flags as well,
which does no harm.

Identity and release
--------------------

``ID`` tells a driver which block it is talking to and which release. Release
5.0 reads 0x5043_0500: ``BLOCK`` 0x5043, ``MAJOR`` 0x05 and ``MINOR`` 0x00.
``MINOR`` can change in a metal-only revision of the same base layers, and
``MAJOR`` changes with a new set of base layers. ``BLOCK`` never changes.

``ID`` answers OKAY with its value in every state of the core, while
``core_rst_n`` is low, in the cycles after it rises and during a clock-switch
pause, so you can read it at boot before the core leaves reset. Like every
access it waits for an access in progress. A ``CLK_SEL`` write holds its B
response until the pause ends, so an ``ID`` read behind it is answered after
that.

Releases up to 2.0 have no ``ID``. They answer offset 0x028 with SLVERR and
data 0 in every state. To tell them apart, read 0x028 and check that the
response is OKAY and that bits 31:16 read 0x5043. If they do, the block is
release 2.1 or later and bits 15:0 give its revision (release 2.1 reads
0x5043_0201). If not, it is release 2.0 or earlier.

Responses
---------

.. list-table::
   :header-rows: 1

   * - Access
     - Response
     - Effect
   * - any access but ``ID`` while the core is in reset
     - SLVERR
     - none; reads return 0
   * - unmapped offset (0x02C to 0x03C, 0x0C0 to 0x7FF)
     - SLVERR
     - none; reads return 0
   * - register write with ``s_axi_wstrb`` other than 0xF
     - SLVERR
     - none
   * - coefficient write
     - OKAY
     - the strobes act as the bank's byte mask
   * - ``BANK_SWAP`` write
     - OKAY, after the swap
     - see the specification
   * - any other access
     - OKAY
     - as the table above

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read are both pending
     - A read sees every write whose ``AW`` handshake is at or before its ``AR``
       handshake, because the slave serves such a write first and waits for its
       data. A read whose ``AR`` handshake comes first may be served before or
       after that write.
   * - A coefficient write after a ``BANK_SWAP`` write
     - Both travel in order, and the swap's B response is given only after the
       swap has taken effect, so the write lands in the bank that has just become
       spare.
   * - An access other than ``ID`` while the core is in reset
     - SLVERR, no effect.
   * - An ``ID`` access during a core reset or a clock-switch pause
     - OKAY, answered on the ``aclk`` side once any access in progress has
       finished. A read returns the ``ID`` value and a full-strobe write
       changes nothing.
   * - ``FINE_DELAY`` written in the middle of an LMS block
     - The block is abandoned, committed groups stay and move with the delay
       (see the re-centring rule in the specification), and a new block starts
       with the first sample taken in after the write has completed in the
       core, which is up to 12 core cycles before its B response. Its ``D0`` is
       the new delay, and ``DRIFT`` of the next block is zero.
   * - ``RATIO`` or ``DRIFT_GAIN`` written while outputs are flowing
     - The step is summed again and used from the next phase update after the
       write lands.
   * - An LMS read and a reference write on one bank's port 0
     - The LMS read goes first. The write waits one cycle in a holding register.
       The reference stream is not slowed.
   * - A tap written over AXI while the LMS commits the same tap
     - A write that takes effect before the pass that carries the commit
       starts is updated by the commit. So is a write that is still waiting
       once 17 core clock edges have passed without a composite sample,
       because the commit is then made again after the write. Otherwise the write waits until the group's boundary
       sample has been taken in, and then replaces the committed value.
   * - A composite sample finds the composite queue full
     - It is dropped and ``STATUS.OVERRUN`` is set.
   * - Sample ``n`` arrives before ``x[n - D]`` is written
     - The pass uses what the buffer holds and ``STATUS.REF_UNDERRUN`` is set.
   * - A ``STATUS`` write of 1 to a sticky bit in the cycle in which its event
       sets it
     - The set wins and the bit stays 1, so no event is lost.
   * - A full-scale composite sample or a clipped output in the last cycle
       before ``core_rst_n`` is asserted
     - The reset clears both flags, and ``STATUS`` reads 0 after it.
   * - ``RATIO + DRIFT`` outside 1.0 to 256 - 2^-24, or ``frac + step + 256 * tc``
       below 1.0
     - It is clipped and ``STATUS.STEP_CLAMP`` is set.
   * - A ``CTRL`` write that changes ``CLK_SEL``
     - ``switch_pause`` rises at once, and the pause runs as described below.
       The B response is held until ``switch_pause`` falls, and every other
       access waits behind it.
   * - A ``CTRL`` write that leaves ``CLK_SEL`` as it is (a ``BANK_SWAP`` write,
       for example)
     - No pause starts.
   * - Two ``CLK_SEL`` writes back to back
     - The second is taken only after the first one's B response, so it starts
       its own pause after the first has ended.
   * - ``tc_valid`` during a pause
     - Ignored. The last timing correction stays in force.
   * - ``core_rst_n`` during a pause
     - The pause ends, and the switch returns to ``clk_a``.
   * - ``axi_aresetn`` alone, in mode B under traffic
     - The core stays on ``clk_b`` and its output is unchanged.

Clock switch
------------

A ``CTRL`` write that changes ``CLK_SEL`` raises ``switch_pause`` at the edge
``E`` at which it lands. For the first 32 cycles of the old clock (the drain
window) the core keeps its clock, ``ref_ready`` is low, and every output already
in the pipeline is given normally within its 32-cycle bound. The one output that
can come after the drain window is that of the fourth sample of a burst with the
reference starved, taken at ``E + 1``, which comes at edge ``E + 33`` on the old
clock. The core then switches, and no ``out_valid`` is given until
``switch_pause`` falls. It falls at the edge of the new clock given below, where
the edges at the pins are counted from 1 after edge ``E + 32`` of the old clock.
Which of the two counts a switch gives depends on the phase between the clocks,
because the new source's synchronizer sees the old one stop three old cycles
after ``E + 32``. The specification derives these lengths.

.. list-table::
   :header-rows: 1

   * - Switch
     - 75 MHz grade
     - 80 MHz grade
   * - ``clk_a`` to ``clk_b``
     - 24 or 25
     - 24 or 25
   * - ``clk_b`` to ``clk_a``
     - 25 or 26
     - 26 or 27

The neighbours' part is as follows:

- The down-converter and the demodulator stop sending composite samples and
  timing corrections when ``switch_pause`` rises. A ``cmp_valid`` or
  ``tc_valid`` on the pins at ``E + 1`` is still taken, so a neighbour that
  registers ``switch_pause`` loses nothing. From ``E + 2`` to the edge at which
  ``switch_pause`` falls, ``cmp_valid`` and ``tc_valid`` are ignored, and a
  sample sent then is lost without a flag.
- Each neighbour changes its own clock only after the drain window, that is
  after 32 cycles of the old clock from the edge at which it sees
  ``switch_pause`` high, and must be on the new clock before ``switch_pause``
  falls. Starting within 8 cycles of its old clock after the drain window
  meets this with a switch built like this block's, at both grades. At
  80 MHz that start leaves 3 cycles of margin rather than 4, as the
  specification derives.
- They resume sending from the first edge after ``switch_pause`` falls.

The B response of the ``CLK_SEL`` write is given after ``switch_pause`` falls.
A read of ``STATUS`` after it shows the new clock in ``CLK_ACTIVE``.
