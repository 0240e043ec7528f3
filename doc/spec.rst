Paired-carrier interference canceller
=====================================

The canceller removes the hub's own wide carrier from the composite signal that
comes back from the satellite, so that the narrow remote carrier under it can be
demodulated. A 32-tap complex filter synthesizes the echo from the transmitted
reference, which is delayed in a fine-delay buffer, and subtracts it from the
composite at the wide rate. A block-LMS engine adapts the taps from captured
residuals and estimates echo drift from the tap centroid. A polyphase resampler
then decimates the residual to two samples per narrow symbol for the
demodulator.

The block is one flat level, ``pcc``, built in sky130hd (ss, 1.60 V, 100 C)
in two speed grades on one layout, 75 MHz and 80 MHz, which differ only in the
periods of ``clk_a`` and ``aclk``. The ports and registers are given in the
interface description. This document gives the behaviour, the arithmetic, the
clocking and the physical plan, and the derivation of the main sizes and
margins.

Operation
---------

Samples and indices
~~~~~~~~~~~~~~~~~~~

The composite sample ``d[n]`` (``cmp_i``, ``cmp_q``, 12-bit two's complement) is
taken in on every core clock edge where ``cmp_valid`` is high. ``n`` counts the
samples taken in since ``core_rst_n`` was released, from 0. The reference sample
``x[s]`` (``ref_i``, ``ref_q``, 10-bit two's complement) is taken in on every
edge where ``ref_valid`` and ``ref_ready`` are both high, and ``s`` counts them
from 0 in the same way. A reference sample with a negative index reads as zero.

Every composite sample is used. The sustained rate is one sample in 8 core
cycles (9.375 Msps in mode A at 75 MHz, 10.0 Msps in mode A at 80 MHz and
7.5 Msps in mode B). A sample that arrives while
the previous one still waits for its echo is held in a three-entry queue and
filtered late. A sample that finds the queue full is dropped, is not counted,
and sets the sticky ``STATUS.OVERRUN``. After an idle gap of at least 16 cycles,
a burst of 4 samples at a spacing of 6 cycles is taken without loss, also with
the reference starved.

A counted sample whose I or Q part is -2048 or 2047 sets the sticky
``STATUS.CMP_FULL_SCALE`` at the edge at which ``SAMPLE_COUNT`` counts it, so
a dropped sample does not set it.

The queue has three entries because of reference starvation. A pass whose
reference has not arrived starts only when its sample does, and the passes of a
burst follow each other every 8 cycles, so three samples wait when the last
sample of a burst of 4 at a spacing of 6 arrives. Two subtractions are at least
5 cycles apart, because the resampler reads its history for 4 cycles after an
output falls due, and a sample that arrives sooner waits in the queue.

Fine-delay buffer
~~~~~~~~~~~~~~~~~

Four 512 x 32 banks hold the last 2,048 reference samples. Sample ``s`` is
written to bank ``s mod 4`` at address ``(s / 4) mod 512`` with ``ref_i`` in
bits 9:0 and ``ref_q`` in bits 19:10 (bits 31:20 are zero). Port 1 of every bank
serves the filter. Port 0 serves the LMS reads and the reference writes. A write
that meets an LMS read on its bank waits one cycle in a holding register.

``ref_ready`` is high while the core is out of reset, no clock switch is in
progress, and fewer than 32 reference samples beyond the next composite sample
to be taken in have been written (``s_written < n_next + 32``). Because the
largest delay ``D`` is 767, the 32-sample lead and the LMS read window together
stay inside the 2,048 samples that the buffer holds.

Echo filter and residual
~~~~~~~~~~~~~~~~~~~~~~~~

The taps ``w[k]`` (k = 0 to 31) are complex, 16-bit two's complement, with 13
fraction bits, so a tap reaches a gain of just under 4. The echo of sample ``n``
is the exact sum

.. code-block:: text

   acc[n] = sum over k of w[k] * x[n - D - k]          (complex, 32-bit signed)

where ``D`` is ``FINE_DELAY`` (0 to 767). The residual, 2 x 16 bits with 4 more
fraction bits than the composite, is

.. code-block:: text

   e[n] = sat16( 16 * d[n] - ((acc[n] + 256) >>> 9) )     for I and Q alike

in which ``>>>`` is an arithmetic shift and ``sat16`` clips to -32768 and 32767.
Rounding is half up, toward positive infinity.

A clip of the residual is not flagged. The residual has the composite's own
range (``16 * d[n]`` with no echo estimate), so it clips only when the echo
estimate is wrong by about a full scale, and a flag on it would not show an
input that is too hot. A composite at full scale is flagged at the input
instead.

The filter has four complex-MAC lanes. In cycle ``m`` of a pass (m = 0 to 7),
lane ``j`` multiplies tap ``4m + j`` by ``x[n - D - 4m - j]``. Each bank is read
once per cycle through port 1, and a 4:1 rotation puts each bank's data on its
lane. The bank's read data appears only after the falling edge, so each bank's
port-1 data is registered beside its read port, before the rotation. The
rotation and the lane registers follow in the next cycle, which then has the
whole period for the wire across the channel. The four lane sums meet in a
two-level adder tree, and the subtraction is registered alone.

A pass for sample ``n`` starts only when ``x[n - D]`` has been written. If
sample ``n`` arrives first, the pass starts at once, uses what the buffer holds,
and sets the sticky ``STATUS.REF_UNDERRUN``. Such a pass starts in the cycle in
which its sample is taken in. Passes may run ahead of the composite input, and
their echoes wait in a two-entry echo queue. An echo that finds the echo queue
empty goes straight to the subtractor. A pass uses the taps and delay in force
when it starts, and a setting waits for the samples of the passes started before
it (see below), so an early pass gives the same result as a late one.

Settings and sample boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``FINE_DELAY`` write, a tap write and a ``RATIO`` or ``DRIFT_GAIN`` write apply
to every composite sample that arrives after its B response. A tap or
``FINE_DELAY`` write takes effect between two passes. Passes started before that
point keep the old value, and the B response is given once every sample whose
pass was started before it has been taken in. Once 17 core clock edges have
passed without a composite sample while such a write waits, the passes
computed ahead are computed again with the new value. A sample at the 17th
edge after the last one still comes first. A sample taken in the next 5 core cycles, or
until 2 cycles after the write completes in the core if that is later, uses the
echo computed before, so a burst that follows the gap takes at most 28 cycles a
sample. The one exception is the echo of a boundary sample whose LMS group the
write abandons (see Block LMS), which is computed again. Samples that arrive
while the write is in flight may use the old or the new value, so software
changes these settings in a gap of the composite input when the result must be
exact. ``FINE_DELAY`` takes bits 9:0 of the written word, and a value above 767
stores 767.

A tap or ``FINE_DELAY`` write also waits while an LMS commit is on its way to the
taps and while the centroid unit reads them. It waits in the core for at most 41
core cycles, or 122 when it meets both an LMS commit and a centroid read. The
interface description gives the access times at the pins.

Re-centring
~~~~~~~~~~~

A ``FINE_DELAY`` write moves the taps with the delay, so the echo that the
filter synthesizes stays at the same lag while it lies within the 32 taps. If
the stored delay changes from ``D`` to ``D' = D + s`` (``s`` signed), the taps in
force from the same sample as ``D'`` are

.. code-block:: text

   w'[k] = w[k + s]     for 0 <= k + s <= 31
   w'[k] = 0            otherwise

for I and Q alike. A write of the value already stored leaves the taps as they
are, and a change of 32 or more in either direction clears them. The shift acts
on the taps in force at that sample, whether they were written over AXI or by an
LMS commit, and ``TAP[k]`` reads the shifted values. The taps move one group of
four per core cycle while passes go on, and the B response of a write that
changes the delay comes after the last group. With the input idle that is 8 core
cycles later than for a write of the stored value.

Block LMS
~~~~~~~~~

When ``CTRL.LMS_EN`` is set, the engine runs blocks. A block starts with the
first sample ``n0`` taken in after the enable, after the end of the previous
block, or after a ``FINE_DELAY`` write has completed in the core, which is up to
12 core cycles before its B response. ``D0``, the value of ``D`` at ``n0``, is
held for the block, and after a ``FINE_DELAY`` write it is the new delay. The
engine writes ``e[n0]`` to ``e[n0 + 511]`` to the capture bank, then forms for
every tap

.. code-block:: text

   g[k] = sum over i = 0..511 of e[n0 + i] * conj(x[n0 + i - D0 - k])     (36-bit)
   w[k] = sat16( w[k] + ((g[k] + r) >>> mu) ),   r = 2^(mu - 1), or 0 for mu = 0

for I and Q, where ``mu`` is ``LMS_MU_SHIFT``. A group takes ``LMS_MU_SHIFT``
once, when its sums are complete (521 core cycles after it starts), so a write
applies to whole groups. The taps are processed in eight
groups of four, from the oldest (taps 28 to 31, group 0) to the newest (taps 0 to
3, group 7). The new taps of group ``g`` are in force for every sample
``n >= n0 + 512 + 80 (g + 1)``, and the update adds to the tap value in force just
before that boundary. The block ends at the boundary of group 7,
``n0 + 1152``, which is also the next block's ``n0`` while the enable stays set.

Within a group, four complex MACs share a four-sample shift register that takes
one new reference sample per cycle from one bank's port 0, so a group takes a
fixed time whatever the reference traffic does. The port-0 data is registered
beside its bank and again after the bank select, so ``x`` reaches the shift
register three cycles after its read, and ``e`` is read from the capture bank
five cycles behind ``x`` to meet it.

.. list-table::
   :header-rows: 1

   * - Part of a group
     - Core cycles
   * - reads of ``x`` (515) and ``e`` (512, starting 5 cycles behind)
     - 517
   * - last product through the MAC pipeline
     - 4
   * - rounding and clipping of the eight deltas
     - 11
   * - from the start of the group to its commit being ready
     - 532

At the highest rate, 8 cycles per sample, 532 cycles are 66.5 samples against
the 80 between boundaries, which leaves 13.5 samples of margin. A group starts
when the previous group's boundary sample is taken in (the first group when
``e[n0 + 511]`` is written), and its commit rides with the pass of the sample
before its boundary, which may run up to two samples ahead of the input. That
still leaves about 11 samples. ``TAP[k]`` can therefore read a group's new
value up to two samples before its boundary. The reads of ``x`` take place in
the same cycles as without the bank register, so at ``D = 767`` the oldest
sample that a group reads is still in the buffer when it is read.

Clearing ``CTRL.LMS_EN`` abandons the block in progress, and a ``FINE_DELAY``
write abandons it and starts a new one. Groups already committed stay. A group
with boundary ``b`` is committed when the pass of sample ``b - 1`` starts. If
``LMS_EN`` is cleared after that point, the group is in force from ``b``, and if
it is cleared before, the group is never written. If that pass is computed again
in an idle gap of the input, the new pass writes the group again, unless a
``FINE_DELAY`` write abandons it. A pass whose sample has been subtracted is
never computed again, so its group stays.

Centroid and drift
~~~~~~~~~~~~~~~~~~

Once group 7 is final, that is once sample ``n0 + 1152`` has been taken in and
its taps written, the centroid unit reads the taps and forms

.. code-block:: text

   P[k] = wi[k]^2 + wq[k]^2,   S = sum of P[k],   M = sum of k * P[k]
   C    = floor(M * 1024 / S)                       (taps, 10 fraction bits)
   pos  = D0 * 1024 + C

If ``S`` is zero, no division is made, ``C`` reads zero, ``CENTROID.VALID`` is
cleared, the drift is zero and the stored position is marked invalid. Otherwise
the drift is

.. code-block:: text

   DRIFT = clip( ((pos - pos_prev) * DRIFT_GAIN) >>> 6 , -2^23, 2^23 - 1 )

in units of 2^-24 input samples per output. ``DRIFT`` is zero for the first block
after a core reset, after ``CTRL.LMS_EN`` rises, after a ``FINE_DELAY`` write and
after a block whose position was invalid. Because the position includes ``D0``,
moving ``FINE_DELAY`` to re-centre the echo does not read as drift.

A tap write waits while the unit reads the taps, so a write counts in the
centroid only if it lands before group 7 is final. ``CENTROID``,
``CENTROID.VALID`` and ``DRIFT`` change together, in the cycle that forms the
residual of sample ``n0 + 1167``, and the new ``DRIFT`` is in force for every
output whose phase is updated on or after sample ``n0 + 1168``. Only this change
and a core reset alter ``DRIFT``, so it keeps its value while ``CTRL.LMS_EN`` is
clear, apart from the change of a block that ended before the clear.

To set ``DRIFT_GAIN`` for a step of ``R`` input samples per output, note that a
block spans 1,152 input samples, so a gain of ``R * 2^30 / (1024 * 1152)``,
about ``910 * R``, converts the change of position into a phase increment per
output.

Resampler
~~~~~~~~~

The resampler keeps the last 8 residuals, a phase register and a wait count. The
phase has 24 fraction bits, 9 integer bits and a sign. The step is

.. code-block:: text

   step = clip( RATIO + DRIFT, 2^24, 2^32 - 1 )    (1.0 to 256 - 2^-24)

and is summed into a register whenever either operand changes, outside the timing
loop. Every phase update that uses a clipped step sets the sticky
``STATUS.STEP_CLAMP``.

After a core reset the wait count, the phase and the 8 residuals of the
history are zero. On every residual
``e[n]``, after it has been shifted into the history:

- If the wait count is zero, an output is due. It uses phase ``p``, the top 7
  fraction bits, and is
  ``y = sat16( (sum over t = 0..7 of h[p][t] * e[n - t] + 2^14) >>> 15 )`` for I
  and Q, with ``h`` from the active coefficient bank. In the same cycle the
  accumulator forms ``a = frac + step + 256 * tc``, where ``tc`` is the held
  timing correction. If ``a`` is below 1.0 it is raised to 1.0 and
  ``STATUS.STEP_CLAMP`` is set. The new fraction is that of ``a`` and the new wait
  count is ``floor(a) - 1``.
- Otherwise the wait count falls by one.

When ``sat16`` clips the I or Q part of an output ``y``, the sticky
``STATUS.OUT_CLIP`` is set at the edge at which that output's ``out_valid``
rises. A sum that rounds to -32768 or 32767 exactly is not clipped.

The phase advance between outputs is therefore exactly ``step + 256 * tc``, and
at most one output falls on an input sample. The timing correction is taken on
``tc_valid``, held, and used from the next phase update. One least significant bit
of ``tc_value`` is 2^-16 input samples, so the correction reaches half a sample
either way.

Each coefficient bank holds 128 phases x 8 taps of 16 bits (15 fraction bits).
Word ``4p + c`` holds ``h[p][2c]`` in bits 15:0 and ``h[p][2c + 1]`` in bits
31:16. An output takes two taps a cycle with four 16 x 16 multipliers, so it takes
4 cycles against the 5 cycles or more between two subtractions.

One bank is active, and AXI accesses to the coefficient window go to the other.
A ``CTRL.BANK_SWAP`` write takes effect between two outputs, at once when no
output is being computed, and its B response is held until then. Outputs
computed after the B response use the new bank. ``STATUS.ACTIVE_BANK`` shows
the active bank.

Latency
~~~~~~~

Composite input to narrow output takes at most 32 core cycles, because that path
lies inside the demodulator's timing loop. With the echo ready, the budget is
input register 1, subtraction 2, resampler decision 1, MAC 4, multiplier pipeline
2, accumulation and rounding 2 and output register 1, which is 13 cycles. A
sample held for its own late pass adds at most 14, and the bank-side read
register at most 1, which gives 28.

A sample that also waits behind the starved passes of earlier samples is over
that budget. In a burst of 4 at a spacing of 6 with the reference starved, the
passes follow each other every 8 cycles, so the third sample of the burst takes
30 cycles and the fourth 32. It is within the 32-cycle bound, and no sample of
the burst is lost. The 32 cycles hold for input within the sustained rate and
the burst above. With faster input a counted sample can take up to 37 cycles.

The testbench counts from the edge that takes the sample to the edge at which
``out_valid`` rises. It measures 11 cycles with the echo ready, 16 in the overrun
run, 15 for two samples 1 to 4 cycles apart and 26 with the reference starved,
because a starved pass starts in the cycle its sample is taken and its echo goes
straight to the subtractor. It measures 30 and 32 for the third and fourth
samples of a starved burst, and at most 28 for a burst that follows a setting
write which waited through the idle gap before it.

Sticky status flags
~~~~~~~~~~~~~~~~~~~

``STATUS`` bits 4:0 hold sticky events: ``REF_UNDERRUN``, ``OVERRUN`` and
``STEP_CLAMP`` in bits 2:0, and from release 1.2 ``CMP_FULL_SCALE`` in bit 3 and
``OUT_CLIP`` in bit 4. Each is set by its event as given above and cleared by a
write of 1 to it. An event in the same cycle as the clear wins, so no event is
lost. ``core_rst_n`` clears all five. Composite samples ignored during a core
reset or a clock-switch pause set nothing, and outputs given in a drain window
set ``OUT_CLIP`` as any other output does.

Release 1.1 has no bits 4:3. It reads 0 there and ignores writes to them.
Software that wrote 1s to bits 4:3 for release 1.1 now clears the new flags,
which does no harm.

The two new flops sit in the core register file beside bits 2:0, on the core
clock and reset by ``core_rst_n``. Their set terms are combinational from
registers that exist already. ``CMP_FULL_SCALE`` is set from the composite
input register, its valid, and the queue logic that decides that a sample is
taken. ``OUT_CLIP`` is set from the top bits of the resampler's accumulator and
its done strobe. No event flop is added, so the change adds two flops.

Control and crossings
---------------------

AXI4-Lite runs on ``aclk`` with 12-bit addresses and 32-bit data. Every setting
that the core uses, ``CTRL.CLK_SEL`` and the active bank included, is held in the
core domain and reset only by ``core_rst_n``. The ``aclk`` side keeps no copy.
Register writes, coefficient writes and reads all travel in order over one
toggle handshake, which carries a held address and data word, and the response
waits for the acknowledgment. A write and a read that arrive together are taken
write first. The one exception is the identity register, which is answered on
the ``aclk`` side as described below.

Every input is registered before any logic, with one exception. The AXI
``s_axi_bready`` and ``s_axi_rready`` inputs act on the response valid flops
directly, because a valid must fall in the cycle after its handshake edge, and
a registered ready would show a response twice to a master that holds ready
high.

Every crossing between ``aclk`` and the core goes through a two-flop
synchronizer on the toggle, with the address, data and read word held stable
while it is in flight. The clear of a sticky ``STATUS`` bit reads the write
data in the handshake's core-side request registers, which take the held data
over the qualified crossing. The flops of bits 4:3 sit behind those registers
in the core domain, as the flops of bits 2:0 do, so the change adds no
crossing and no constraint.

Identity register
~~~~~~~~~~~~~~~~~

From release 2.1, ``ID`` at offset 0x028 tells software which block and which
revision it is talking to. It is read-only and reads 0x5043_0500 in release 5.0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Release 5.0
     - Changed by
   * - 31:16
     - ``BLOCK``, the block's code
     - 0x5043
     - never (constants in the logic)
   * - 15:8
     - ``MAJOR``, the base-layer revision
     - 0x05
     - a new set of base layers
   * - 7:0
     - ``MINOR``, the revision within a base
     - 0x00
     - a metal-only change

``ID`` is answered by the AXI slave on the ``aclk`` side and never starts a
handshake transfer. A driver probes it at boot, often while ``core_rst_n`` is
still low, so it answers OKAY with its value in every state of the core: in core
reset, in the ``aclk`` edges after ``core_rst_n`` rises in which other accesses
still get SLVERR, during a clock-switch pause and in normal traffic. Its value
is constant, so no crossing is added. It still waits its turn behind an access
in progress, and a write that arrives with a read is still taken first. A write
with all four strobes answers OKAY and changes nothing, and a write with any
other strobe answers SLVERR, as for every register. The answer passes once
through the same response registers as a core-reset SLVERR, so a read of ``ID``
takes as many ``aclk`` cycles as such an answer.

Each of the 16 revision bits is driven by its own kit tie cell (``conb_1``) in
the revision wrapper, from the high or the low output as the wrapper's
``MAJOR`` and ``MINOR`` parameters choose, with the other output left open.
Both choices give the cell the same instance name, so the 16 cells match
``*revision*bits*tie*`` in every revision. A metal-only change moves a bit's
net to the other output of the same cell in the metal and via layers, and adds, moves
or removes no cell.

Up to release 2.0, offset 0x028 is unmapped and answers SLVERR with data 0 in
every state. From release 2.1 the unmapped offsets are 0x02C to 0x03C and
0x0C0 to 0x7FF.

Resets
------

``core_rst_n`` resets the core and the clock switch. It is asserted
asynchronously in the core clock domain and in the switch's ``clk_a`` and
``clk_b`` logic, and released through a three-flop synchronizer in each of these
clocks. ``axi_aresetn`` is asserted asynchronously on the ``aclk`` side and
released through a three-flop synchronizer in ``aclk``. Each reset reaches the
other clock domain through a two-flop synchronizer in that domain, so there it
is asserted and released at that domain's edges.

``core_rst_n`` returns every setting to its reset value, which selects mode A
and bank 0. While the core is in reset, ``ref_ready`` is low, composite samples
are ignored, and AXI accesses other than ``ID`` complete with SLVERR and have no
effect. The first composite sample
taken after a core reset is the one on the pins at the edge at which
``ref_ready`` first rises, and earlier ones are ignored. A transfer cut by
``core_rst_n`` alone is answered SLVERR, or OKAY if the core completed it
first, and the core reset clears its effect. An access that the AXI side has
passed to the core when ``core_rst_n`` falls has its SLVERR response valid at the
fifth ``aclk`` edge after the fall, or at the sixth as the synchronizer
settles.

``axi_aresetn`` resets the AXI side only. While it is low, no AXI channel
accepts a transfer and no response is valid. It changes nothing that the core
uses, so a write in flight when it falls takes effect whole or not at all. A
transfer cut by ``axi_aresetn`` gets no response.

Each reset must stay low for at least 300 ns at both grades, a little over 11
periods of ``aclk`` at 75 MHz and 12 at 80 MHz. The two-flop synchronizer that
takes a reset into the other domain must see it at two edges, so that one of
them is clean. For ``core_rst_n`` that is two ``aclk`` periods (53 ns at
75 MHz). For ``axi_aresetn`` it is two core periods (33 ns in mode B) after a
clock switch that gives the core no edge for up to 5 periods of the new clock
(83 ns to ``clk_b``). The clock switch's return to ``clk_a`` takes two flops in
each source clock (67 ns in mode B). 300 ns covers each of these with margin,
and at 80 MHz each takes less time. The first access may follow one ``aclk``
period after ``axi_aresetn`` rises. While ``core_rst_n`` is low both gated
clocks are stopped, which the gate latches do without a short phase, and the
core clock restarts on ``clk_a`` after the release. This holds when ``clk_b``
has stopped, because the reset clears the switch's ``clk_b`` logic without a
``clk_b`` edge.

After ``core_rst_n`` rises, an access other than ``ID`` is judged by its last
handshake (``AR``, or the later of ``AW`` and ``W``), counted in ``aclk`` edges
from the rise. At an edge before the rise it is answered SLVERR. At the first
edge after the rise it may get either answer, as the synchronizer settles. From
the second edge on it waits in the handshake until the core has left reset, and
completes normally.

In scan mode, ``scan_mode`` holds every internal reset released.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period at 75 MHz
     - Period at 80 MHz
     - Source
     - Reaches
   * - ``clk_a``
     - 13.333 ns
     - 12.5 ns
     - sampling PLL output A
     - core tree in mode A, switch synchronizers
   * - ``clk_b``
     - 16.667 ns
     - 16.667 ns
     - PLL output B, asynchronous to ``clk_a``
     - core tree in mode B, switch synchronizers
   * - ``aclk``
     - 26.667 ns
     - 25.0 ns
     - ``clk_a`` divided by 2 in the chip clock unit
     - AXI4-Lite slave and handshake senders
   * - ``scan_clk``
     - 40 ns
     - 40 ns
     - test controller
     - core and ``aclk`` trees in scan shift

Both grades have one function and one layout. Every count of cycles in this
document holds at both of them, among them the 8 core cycles of a wide sample,
the bound of 32 core cycles from composite input to narrow output, the
one-cycle phase update and the 32-cycle drain window. The clock-tree targets,
the uncertainties and the derates do not depend on the period either. What
changes with the grade is given in nanoseconds where it matters: the port
budgets, the margin of the clock-switch pause, and the shortest core clock
phase that the clock-switching run allows, which is half a ``clk_a`` period
(6.667 ns at 75 MHz, 6.25 ns at 80 MHz).

The clock switch selects ``clk_a`` or ``clk_b`` from ``CTRL.CLK_SEL``. The select
is synchronized in each source domain with cross-coupled enables, and each source
is gated by a latch-based clock gate, so that both gated clocks are low while the
select changes and the core clock never shows a phase shorter than the shorter
source phase. A static test mux after the switch selects ``scan_clk`` when
``scan_mode`` is high, and a second one gives the ``aclk`` domain ``scan_clk``.

Clock switch pause
~~~~~~~~~~~~~~~~~~

A ``CTRL`` write that changes ``CLK_SEL`` raises ``switch_pause`` at the edge at
which it lands. A ``CTRL`` write that leaves ``CLK_SEL`` as it is, such as a
``BANK_SWAP`` write, starts no pause. The pause runs as follows, with ``E`` the
edge at which ``switch_pause`` rises.

.. list-table::
   :header-rows: 1

   * - Phase
     - Length
     - What happens
   * - Drain
     - 32 cycles of the old clock, to edge ``E + 32``
     - The core keeps the old clock. ``ref_ready`` falls with ``switch_pause``.
       A composite sample or ``tc_valid`` on the pins at ``E + 1`` is still
       taken. From ``E + 2`` to the edge at which ``switch_pause`` falls both
       are ignored. Every output already in the pipeline is given normally.
   * - Switch
     - 3 cycles of the old clock, then 3 of the new one
     - The select changes at ``E + 32``. Edges ``E + 33`` to ``E + 35`` still
       reach the core while the old source's two-flop select synchronizer and
       enable flop take the select. The new source's two-flop synchronizer
       first sees the old enable low at the first new edge after ``E + 35``, or
       at the next one when the two edges nearly coincide. The third new edge
       after that one is the first to reach the core.
   * - Settle
     - N = 18 cycles of the new clock
     - No ``out_valid`` is given. ``switch_pause`` falls at the 18th new edge
       after the first one at the core, 24 to 27 new edges after ``E + 32``
       at the pins as the interface description gives for each grade and
       direction.

The drain window holds the 32-cycle latency bound. The last sample that can be
taken is the one on the pins at ``E + 1``, and its output comes at most 28
cycles later, at ``E + 29``, so the pipeline is empty before the old clock
stops. The exception is the fourth sample of a burst with the reference
starved (see Latency). If it is the sample at ``E + 1``, its output comes 32
cycles later, at ``E + 33``, one edge after the drain window and still on the old
clock. No output is held, dropped or repeated.

N is made of two parts. The first 2 cycles are the core's own two-flop
synchronizers of the two enables, which must show the new source running and
the old one stopped before ``STATUS.CLK_ACTIVE`` and the B response can be given.
The other 16 cycles are the neighbours' window. Their switches are built like
this one and need the same 3 + 3 source cycles, and each may start only after
the drain window, which it sees one edge late from its own register. A
neighbour that starts within 8 cycles of its old clock after the drain window
reaches its new clock at most those 8 old cycles, counted in cycles of the new
clock, after this block. The worst case is a switch from ``clk_b`` to
``clk_a``, because there the old clock is the slower one. With 2 more cycles
for the neighbour's own input register of ``switch_pause``, the window is used
as follows.

.. list-table::
   :header-rows: 1

   * - Part of the window
     - 75 MHz
     - 80 MHz
   * - 8 cycles of ``clk_b`` (133.3 ns) in cycles of ``clk_a``
     - 133.3 / 13.333 = 10
     - 133.3 / 12.5 = 10.7, so 11
   * - Neighbour's input register of ``switch_pause``
     - 2
     - 2
   * - Cycles used of 16
     - 12
     - 13
   * - Margin
     - 4
     - 3

N is 18 at both grades, so the pause has the same length in cycles, and the
80 MHz grade keeps 3 cycles of margin instead of 4. From ``clk_a`` to
``clk_b`` the 8 old cycles are 107 ns at 75 MHz and 100 ns at 80 MHz, at most
7 cycles of ``clk_b``, which leaves more margin at both grades. The AXI
handshake needs nothing from N, because the ``CLK_SEL`` write holds it until
the pause ends, and its core-side synchronizer stops with the core clock while
the toggle it samples is stable.

While ``switch_pause`` is high, ``tc_valid`` is ignored and the last timing
correction stays in force. The B response of the ``CLK_SEL`` write is held until
``switch_pause`` falls, so a second switch cannot land inside a pause, and every
other access waits behind it in the handshake. A core reset ends a pause at
once and returns the switch to ``clk_a``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks timed
   * - ``func_a``
     - ``scan_mode`` 0, ``scan_en`` 0, switch passes ``clk_a``
     - ``clk_a``, ``clk_b``, ``aclk``
   * - ``func_b``
     - ``scan_mode`` 0, ``scan_en`` 0, switch passes ``clk_b``
     - ``clk_a``, ``clk_b``, ``aclk``
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_clk``, and the others where they still reach a register

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in every mode. On-chip
variation is 5% early and late on cells and nets, and 10% on the SRAMs, whose
only timing view is typical. Crossings between ``aclk`` and the core are bounded
by ``set_max_delay -ignore_clock_latency`` of 10 ns with ``set_false_path -hold``,
written between the registers involved.

Port budgets
~~~~~~~~~~~~

The budgets are shares of the period of the clock that the port is timed
against, the same shares at both grades, and count from the mean clock
arrival at the registers. Only mode A and the AXI4-Lite ports change with the
grade, because ``clk_b`` keeps its period. The neighbours are modelled as
``sky130_fd_sc_hd__buf_2`` drivers and 20 fF loads.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share of period
     - Mode A, 75 MHz
     - Mode A, 80 MHz
     - Mode B, 75 MHz
     - Mode B, 80 MHz
   * - ``cmp_*`` in
     - 45%
     - 6.000 ns
     - 5.625 ns
     - 7.500 ns
     - 7.500 ns
   * - ``ref_*`` in
     - 50%
     - 6.667 ns
     - 6.250 ns
     - 8.333 ns
     - 8.333 ns
   * - ``tc_*`` in
     - 55%
     - 7.333 ns
     - 6.875 ns
     - 9.167 ns
     - 9.167 ns
   * - ``out_*``, ``ref_ready``, ``switch_pause`` out
     - 40%
     - 5.333 ns
     - 5.000 ns
     - 6.667 ns
     - 6.667 ns
   * - ``s_axi_*`` in and out
     - 40% of ``aclk``
     - 10.667 ns
     - 10.000 ns
     - 10.667 ns
     - 10.000 ns

The budget of ``ref_ready`` is set equal to that of the narrow output, because
the delay-memory reader samples it on the same core clock as the demodulator.

Clock tree
~~~~~~~~~~

One tree carries the core clock from the switch to every flop and to both clock
pins of every SRAM. The targets at the slow corner are a mean insertion delay of
3.5 ns +/- 0.4 ns from the clock port in ``func_a`` and ``func_b``, and a skew of
at most 0.6 ns over all sinks in every mode. At the slow corner a clock buffer
stage takes about 0.4 ns, so the budget is about 1.2 ns through the switch and
test mux and at most six stages (2.4 ns) below them, 3.6 ns in all. The fine
setting is made by delay cells in the trunk after the switch, so that all three
sources share every stage below it.

The tree is built by the project's own script before the tree builder runs,
which then only makes the small ``aclk`` tree. Its levels are:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Reach
   * - Port buffers
     - ``buf_8`` at ``clk_a`` and ``clk_b``, with a ``clkbuf_4`` for the
       switch's synchronizers
     - the switch, beside the pins
   * - Trunk
     - two ``clkinv_16``
     - from the switch to the core centre, about 2.1 mm
   * - Spine
     - one ``clkbuf_16`` for each of the twelve columns, and one more for the
       south ribs of each of the four outer columns; ``buf_16`` where the
       routed layout's latest sink below it comes within 0.1 ns of the band's
       top
     - along the centre line to its column
   * - Ribs
     - ``clkbuf_16`` at the spine, ``buf_16`` for a rib that reaches a far leaf
     - north or south along a column, to leaves of at most 0.22 pF of estimated
       load in all
   * - Leaves
     - ``buf_16``
     - at most 20 sinks within 130 um of half-perimeter

The trunk is made of inverters in pairs because an inverter on a long wire is
about 0.25 ns faster than a clock buffer at the slow corner. The switch's output
mux, a ``mux2_4`` in the RTL, is sized up to ``mux2_8`` by the flow, which takes
0.1 ns off every sink. Each column has its own spine driver, since a driver for
two columns gave 0.6 ns edges at the ribs and one for a whole side gave 1 ns. A
rib whose straight path would cross a macro runs beside the macro instead, so
that its leaves are estimated with the wire that routing will give them, and it
takes the side of the macro that needs the least wire from the core centre to
its leaf. Taking the side nearest the leaf, as before, stretched the far spines
to the core edge, and the read registers between the SRAMs and the core edge
became the latest sinks. The port buffers and the leaves are the kit's ``buf_8``
and ``buf_16``, which take about 50 ps less than ``clkbuf_8`` and ``clkbuf_16``
under these loads at the slow corner, with edges as sharp or sharper. Leaves
that come more than 0.10 ns before the 97th percentile of the leaf arrivals get a delay cell
ahead of them. The few leaves later than that level, between the SRAMs and the
core edge, are left as they are, because padding every other leaf up to them
cost about 0.15 ns of insertion delay to save about 0.18 ns of skew (placement
estimates on route-f's database).

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - SRAM
     - 683.1 x 416.54 um, 0.2845 mm2
     - kit abstract
   * - Macro area
     - 1.992 mm2
     - 7 macros
   * - Standard cells
     - 0.639 mm2
     - 98,178 cells from the first synthesis with Booth multipliers, every flop
       counted as its scan version
   * - Core less keep-out
     - 5.85 mm2
     - (1.992 + 0.639) / 0.45
   * - Core
     - 3083.84 x 1917.60 um
     - 5.85 + 0.0625 mm2 at a ratio of 1.6
   * - Die
     - 3103.16 x 1939.36 um
     - core plus a margin of about 10 um for pins and strap ends

The plan's estimate of 35,000 cells is corrected to about 98,000. The 36 real
multipliers that the lane count and the LMS fix (16 of 10 x 16 bits in the
filter, 16 of 16 x 10 bits in the LMS, four of 16 x 16 bits in the resampler)
and the centroid's two squarers take about two thirds of the cells. The table
gives the cells of each unit in the synthesis of the frozen RTL (run route-g,
from ``scripts/unit_cells.py`` on the synthesized netlist), every flop counted
as its scan version.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Filter (``canceller/filter``)
     - 47,928
   * - LMS (``canceller/lms``)
     - 29,588
   * - Resampler
     - 11,757
   * - Centroid (``canceller/centroid_unit``)
     - 7,514
   * - Fine-delay buffer (``canceller/delay_buffer``)
     - 1,541
   * - Core registers
     - 1,422
   * - AXI4-Lite slave
     - 964
   * - Clock-crossing handshake
     - 753
   * - Reference ingest
     - 543
   * - Composite input
     - 282
   * - Clock switch, reset synchronizers and top level
     - 81
   * - Total
     - 102,373

The 250 x 250 um keep-out at the north-east corner takes no cells, routing or
straps. The data flow runs west to east. The four fine-delay banks form a 2 x 2
array in the west half, the lower row unflipped and the upper row mirrored, so
that both rows face their port-1 edges into a central channel that holds the
reference ingest, the taps and the filter lanes. The capture bank, the LMS MACs,
the centroid and the subtractor sit in the middle third. The two coefficient
banks are stacked on the east side below the keep-out, with the resampler
between them and the east pins. The AXI slave and the handshake sit along the
south edge, and the clock switch at the north edge beside the keep-out.

Macros are placed flush with the core edge or with channels of at least 60 um,
and halos keep standard cells clear of the SRAM pin edges. Signals route on met1
to met4. The power grid uses met4 vertical and met5 horizontal straps without a
ring, which would cross the keep-out. The straps stop at the keep-out and end in
supply pins on the block edge outside it, where the chip grid joins. Static IR
drop is at most 3% of the supply on each rail, with 3 mW for each SRAM. The
limit counts from the chip's supply pads, so the chip's grid shares it. The
block takes 0.5% (9 mV at 1.80 V) at both grades and is held to it with the
80 MHz workload, which draws the most current. The Power section of the
integration guide gives the rest of the split.

Release 1.2 ECO
---------------

The clip flags are now part of the RTL, model and testbench sources, because
release 2.0 is a new implementation. Their function is the one given under
Sticky status flags, and the function of the sources is release 1.2's bit
for bit. The ECO's patch, script and sign-off configuration are no
longer in the sources. Release 1.2 rebuilds from its own commit with
``make signoff``, as this section describes.

The clip flags of release 1.2 are made as an ECO on the signed-off routed
database of release 1.1, because the block is closed and its layout must not
move. At that commit the RTL and flow scripts of release 1.1 stay frozen, so
``make`` still rebuilds release 1.1. The RTL, model and testbench change is a
patch under ``eco/`` that the build applies to a copy of the sources, and the
ECO script works on a copy of the routed database. It is separate from the ECO
stage inside the flow, which belongs to the build of release 1.1.

The ECO adds the two sticky flops, as scan flops stitched into an existing
chain, and their logic in free sites near their connections, and it moves no
existing cell. Each flop joins the core-tree leaf whose slow-corner arrival
lies in the middle of the sink window, not simply the nearest leaf. Release
1.1's skew at the slow corner is 0.591 ns against the 0.6 ns limit, and a sink
added to a late leaf delays every other sink on it. The clock report runs on
the placed ECO before it is routed, and routing is then incremental.

The ECO has its own sign-off configuration with the same limits. It takes the
synthesis of the patched RTL for equivalence, and its frozen table keeps the
pins, the outline, the placement and the clock tree as they are in release
1.1's database, except for the two new sinks. Its targets are:

- at most 60 cells added and no existing cell moved,
- every mode and corner of release 1.1's closure kept (setup, hold, slew, skew
  of at most 0.6 ns and mean insertion delay of 3.5 ns +/- 0.4 ns),
- SIGNOFF PASS.

Release 2.0 at 80 MHz
---------------------

Release 2.0 adds the 80 MHz grade, which a hub carrier plan with a 10.0 Msps
wide carrier needs. It is one new layout, closed at 80 MHz and signed off twice
on one GDS, once with the 80 MHz limits and once with the 75 MHz limits, so
that it can replace release 1.2 in a chip at either clock. That it passes at
75 MHz is checked and not assumed, because each grade has its own constraints
and its own netlist runs. The function and every cycle count are release
1.2's. The footprint is release 1.2's as well, that is the outline, the
keep-out, the signal pins (edge, layer and position) and the supply pins, and
the chip's floorplan and top-level routing stay as they are. Synthesis targets
the 80 MHz period.

Setup at 80 MHz
~~~~~~~~~~~~~~~

Timed at the slow corner with the 80 MHz constraints, release 1.2's routed
database fails setup at 6 endpoints, all in ``func_a`` and all behind the
sample strobe that the filter and the composite input derive from the LMS
state (``runs/grade_r12.rst``).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
   * - LMS to ``SAMPLE_COUNT``
     - 4
     - -0.272
   * - Filter pass index
     - 1
     - -0.010
   * - Filter tap update
     - 1
     - -0.009

The SRAM read does not fail there. The full-cycle stage after the bank-side
read registers keeps +0.494 ns and the half-cycle stage into them +3.650 ns,
on the typical-only SRAM view. Both stages are still reported for every run,
and the half-cycle stage must keep at least 0.5 ns of setup slack. That
margin stands in for the SRAM's missing slow view. Its typical
clock-to-output delay is 0.38 to 0.53 ns, and a kit flop is about twice as
slow at the slow corner as at typical (``dfxtp_1`` at its lightest load takes
0.27 ns and 0.57 ns), so a slow SRAM may give its data about 0.5 ns later than
the view with its 10% derate.

Synthesis at 12.5 ns gives the same netlist as at 13.333 ns, because the flow
maps with ABC's area script, which does not read the period. The layout is
closed by placement, sizing and buffering at 12.5 ns. RTL is changed only
where a class needs more than the flow can give, and then keeps every cycle
count. None needed it. On the 80 MHz layout (runs grade-b and rel-20, release
2.0's closing run, which rebuilt it exactly) the worst setup
slack at the slow corner in ``func_a`` is +0.343 ns at 80 MHz and +1.176 ns
at 75 MHz, on the sample counter, and the half-cycle stage into the read
registers keeps +1.329 ns.

Clock tree and netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps its structure and its targets. Its closure aim at the
slow corner is a skew of at most 0.55 ns in every mode, because release 1.2
meets 0.6 ns by 7 ps, and a mean insertion delay of 3.3 to 3.7 ns in
``func_a`` and ``func_b``. If the SRAM clock pins make 0.55 ns unreachable,
the clock report says why, and 0.6 ns stays the limit. The report names the
earliest and latest sinks at the slow corner. Each early leaf takes the delay
pad nearest its shortfall below the 0.94 quantile of the leaf arrivals, and
a pad that lifts its leaf above that level is stepped down. On release 2.0
(run rel-20) the mean is 3.687 ns and the skew 0.553 ns, 3 ps over the aim.
The SRAM clock pins do not set it, since they arrive by 3.999 ns: seven port-0
read registers of the SRAM by the south-west core corner, on one leaf at the
end of a long rib, arrive at 4.027 ns. Lifting the earliest sinks further
lifts the mean over 3.7 ns.

The clock-switching, four-state and scan shift runs on the routed netlist are
made at each grade's periods. The ``clk_a`` period is a parameter that
``make`` sets for each grade, and each run prints the period and the phase
bound that it used. The self-checking testbench takes the ``clk_a`` period
from ``+period_ns`` and makes ``aclk`` by dividing ``clk_a`` by two.

Power
~~~~~

Power rises with the clock. Sign-off at 80 MHz therefore measures the power
and the block's IR drop with the 80 MHz workload, and the block is held to its
0.5% share of the limit. The integration guide gives each grade's current and
the allowance of the chip's grid, which the 80 MHz grade sets for both.
