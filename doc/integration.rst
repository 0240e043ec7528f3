Integration
===========

``pcc`` is delivered as one hardened block in sky130hd: a rectangle with its
signal pins on all four edges, a power grid on met4 and met5 that ends in
supply pins on the edges, and a 250 x 250 um keep-out at the north-east corner
for the sampling PLL. This page gives what you need to place, power, clock and
time it in the chip. The function of the ports is given in the interface
description, and the behaviour behind them in the specification.

This page describes release 2.1: one layout, closed at 80 MHz and signed off
at 80 MHz and at 75 MHz on one GDS, with release 1.2's footprint and
function, the identity register ``ID`` and spare cell groups for metal-only
changes. Figures marked rel-21b come from release 2.1's closing run, in
which ``make signoff`` built every result in a fresh build folder (its ECO
stage ran three times; the project's run record gives why). Figures marked
rel-20 are release 2.0's and hold for release 2.1 where this page says so.
Where the two grades differ, this page gives both.

Release 3.0 (run rel-30) is a new layout with the same footprint, grades,
port budgets and integration rules, so it replaces release 2.1 without a
change to the floorplan, the top-level routing or the constraints. Its
function differs in the access times of ``TAP`` and ``FINE_DELAY`` writes and
in the reset answers, which the interface description gives, and ``ID`` reads
0x5043_0300. The layout figures on this page are release 2.1's as marked; the
project's README gives rel-30's. Release 3.0 is not signed off.

Release 4.0 keeps release 3.0's footprint and integration rules and differs
in the filter alone: a setting write that waits through an idle gap of the
composite input no longer delays the burst after it. ``ID`` reads
0x5043_0400. Its layout (run rel-42) is signed off at 75 MHz alone.

Release 5.0 keeps the same footprint, grades, port budgets and integration
rules, and replaces release 4.0 without a change at the top. A tap write
that waits through an idle gap at an LMS group boundary no longer delays the
burst after it, and the block's LMS control paths are shorter. ``ID`` reads
0x5043_0500. Its layout (run rel-50) is signed off at 80 and at 75 MHz, with
every flop inside the insertion-delay band. The layout figures on this page
are not release 5.0's; the project's README gives rel-50's.

Changes from release 2.0
------------------------

Release 2.1 is a new layout with release 2.0's footprint, function (``ID``
aside), grades and port budgets, so it replaces release 2.0 in your chip
without a change to the floorplan, the top-level routing or the
constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1 (rel-21b)
   * - Footprint
     - unchanged: 1,642 of 1,642 items equal to release 1.2's
   * - Registers
     - ``ID`` at 0x028, read-only, answered in every core state (section
       Identity register and revision ties)
   * - Spare cells
     - 239 groups of 16 cells, and 16 revision tie cells, listed in
       ``doc/spares.csv`` (section Spare cells)
   * - Layout inside the block
     - new clock tree and routing. The mean insertion delay at the slow
       corner is 3.688 ns in ``func_a`` (release 2.0: 3.687 ns) with 0.510 ns
       of skew (release 2.0: 0.553 ns); the ``aclk`` side arrives at
       3.672 ns (release 2.0: 3.308 ns), as the Clocks section gives
   * - Scan chains
     - 931, 928, 928, 930, 930, 928, 923 and 344 flops (release 2.0: 933,
       930, 928, 928, 928, 928, 923 and 344); no spare flop is on a chain
   * - Current per rail
     - 73.1 mA at 75 MHz and 77.2 mA at 80 MHz (rel-21b, estimates; release
       2.0: 72.0 and 76.0 mA)
   * - IR-drop allowance of your grid
     - at most 0.58 ohm from the pads to the block's pins on each rail
       (release 2.0: 0.59 ohm), set by the 80 MHz grade (below)

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

The IR-drop split stays as the Power section gives it: of the 3% of 1.80 V on
each rail the block takes 0.5% (9 mV) and your grid 2.5% (45 mV). The figures
below are sign-off's on rel-21b, each with its grade's workload, and rest on
the SRAMs' typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 80 MHz
   * - Power in the workload, typical corner, mode A
     - 131.6 mW
     - 138.9 mW
   * - Current per rail at 1.80 V
     - 73.1 mA
     - 77.2 mA
   * - Block's own drop, ``VDD`` / ``VSS``
     - 7.66 / 7.54 mV (0.43% / 0.42%)
     - 8.13 / 8.01 mV (0.45% / 0.45%), within the block's 9 mV
   * - Drop in a grid of 0.59 ohm, release 2.0's allowance
     - 43.1 mV
     - 45.5 mV, 0.5 mV over the grid's 45 mV
   * - Grid allowance (45 mV over the current)
     - 0.62 ohm
     - 0.58 ohm

Size your grid for at most 0.58 ohm on each rail, whichever grade your chip
runs. A grid sized for release 2.0 at 0.59 ohm drops 0.5 mV more than its
share at 80 MHz, which the block's own drop (8.13 mV against its 9 mV) still
covers within the 3% limit, but not within the split.

Changes from release 1.2
------------------------

Release 2.0 is one new layout, closed at 80 MHz and signed off at both grades
on one GDS, so that it replaces release 1.2 in your chip at either clock. Its
function is release 1.2's bit for bit, with the clip flags in ``STATUS`` bits
3 and 4, and every cycle count is the same.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_a``
     - ``aclk``
     - ``clk_b``
     - ``scan_clk``
   * - 75 MHz
     - 13.333 ns
     - 26.667 ns
     - 16.667 ns
     - 40 ns
   * - 80 MHz
     - 12.5 ns
     - 25.0 ns
     - 16.667 ns
     - 40 ns

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
   * - Footprint
     - unchanged. The abstract is release 1.2's in outline, keep-out, signal
       pins (edge, layer and position) and supply pins, so your floorplan and
       top-level routing stay as they are.
   * - Layout inside the block
     - new placement, clock tree and routing. The mean insertion delay at
       the slow corner is 3.687 ns in ``func_a`` (release 1.2: 3.628 ns)
       with 0.553 ns of skew (release 1.2: 0.593 ns), as the Clocks section
       gives, and the scan chains hold 933, 930, 928, 928, 928, 928, 923 and
       344 flops (release 1.2: 932, 929, 929, 927, 927, 927, 927 and 344)
   * - GDS, abstract, netlists and parasitics
     - one set for both grades
   * - Constraints
     - one file per mode at 80 MHz, new, beside the 75 MHz set. Only the
       ``clk_a`` and ``aclk`` periods and the port delays that follow from
       them differ, at the same shares of the period.
   * - Timing models
     - one set per grade, for every mode and corner, because each model is
       written with its grade's constraints and ``clk_a`` and ``aclk`` differ
       in every mode (in ``shift`` only where they reach the switch's
       synchronizers)
   * - Current per rail
     - 72 mA at 75 MHz and 76 mA at 80 MHz (rel-20, estimates), as below
   * - IR-drop allowance of your grid
     - about 0.59 ohm from the pads to the block's pins on each rail, set by
       the 80 MHz grade and binding at both (below)

Take the constraints and timing models of the grade at which your chip runs
``clk_a``. A chip that may run at either clock is timed with both sets, on the
same netlist and parasitics.

Power at each grade
~~~~~~~~~~~~~~~~~~~

The IR-drop split stays as the Power section gives it. Of the 3% of 1.80 V on
each rail the block takes 0.5% (9 mV) and your grid 2.5% (45 mV). The 80 MHz
grade draws more current, so the grid allowance shrinks. The figures below
are sign-off's on rel-20, each with its grade's workload, and rest on the
SRAMs' typical view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 80 MHz
   * - Power in the workload, typical corner, mode A
     - 129.6 mW
     - 136.8 mW
   * - Current per rail at 1.80 V
     - 72.0 mA
     - 76.0 mA
   * - Block's own drop, ``VDD`` / ``VSS``
     - 7.80 / 7.68 mV (0.43%)
     - 8.29 / 8.16 mV (0.46% / 0.45%), within the block's 9 mV
   * - Drop in a grid of 0.63 ohm, release 1.2's allowance
     - 45.4 mV
     - 47.9 mV, so 56.2 mV with the block's, 3.1%
   * - Grid allowance (45 mV over the current)
     - 0.62 ohm
     - 0.59 ohm

A grid sized for release 1.2 at 0.63 ohm is therefore not enough at 80 MHz.
Size your grid for at most 0.59 ohm on each rail, whichever grade your chip
runs, since the same block serves both. At 75 MHz that grid drops 42.5 mV
(0.59 ohm x 72.0 mA), within its 45 mV. Sign-off holds the block's own drop
to its 0.5% share at both grades, so your grid keeps its 2.5% at both.

Changes from release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Registers
     - ``STATUS`` bit 3 ``CMP_FULL_SCALE`` and bit 4 ``OUT_CLIP``, sticky and
       write-1-to-clear (the interface description gives them). Release 1.1
       reads 0 there.
   * - Ports, pins and outline
     - unchanged: sign-off's frozen check finds no change of pin shape, pin
       order, die or core against release 1.1's database
   * - Placement and clock tree
     - no cell of release 1.1 moved or removed; 53 cells added, and the two
       new flops are the only new sinks of the core tree
   * - Scan
     - chain 1 holds 929 flops, two more than in release 1.1
   * - Views
     - every view rebuilt from the ECO's database and sign-off's parasitics,
       with the same file names. The abstract is byte for byte release 1.1's.
       The constraints keep every value and name another register of mean
       clock arrival as their reference. The timing models have the same
       arcs. The composite inputs' setup and hold arcs moved most, by up to
       38 ps at slow (``cmp_q[10]``), near the registers that the ECO taps.
       Every port budget is still met in sign-off.

Views
-----

``make views`` writes every view from the routed database and sign-off's
parasitics, then reads each one back in a fresh session (``make check-views``
repeats the second part alone). Both targets stop on any error. The read-back
also fails when a view of either grade is missing, or when a constraints
file's clock periods are not its grade's.

The GDS, abstract, netlists and parasitics serve both grades and lie in
``build/flow/views`` itself. The constraints and timing models of each grade
lie in a folder of their own, ``75mhz`` or ``80mhz``, under release 1.2's
file names. If your chip used release 1.2, take the files in ``75mhz`` in
place of the old ones. The models' library names end in the grade
(``pcc_func_a_slow_80mhz``), so both grades can be loaded in one session.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pcc.gds``
     - layout, with the SRAMs' own cells included
   * - ``pcc.lef``
     - abstract: outline, pins on the edges, ``VDD`` and ``VSS`` pins, obstructions
   * - ``<grade>/pcc_<mode>_<corner>.lib``
     - timing model for each grade (``75mhz``, ``80mhz``), mode (``func_a``,
       ``func_b``, ``shift``) and corner (``slow``, ``typical``, ``fast``)
   * - ``pcc.v``
     - netlist for timing, without supply connections or supply-only cells
   * - ``pcc_pg.v``
     - netlist for LVS, with ``VDD`` and ``VSS`` and every cell
   * - ``pcc_<corner>.spef``
     - parasitics for each corner, as sign-off extracted them
   * - ``<grade>/pcc_<mode>.sdc``
     - constraints for each grade and mode, which read on their own

Each timing model comes from a session with one corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output delays and
hides hold misses in the chip. The models were written without the boundary
driving cells, so no arc includes the neighbour's buffer. The constraints put
those drivers back (``sky130_fd_sc_hd__buf_2``, with 20 fF loads), and need
nothing but the kit's Liberty and ``pcc.v``. They time the block alone, and
their port delays refer to the clock pin of a register inside it that sees the
mean clock arrival at the slow corner. The netlist's instance names contain
``/``, so the parasitics use ``|`` as their divider.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell library
     - Supply
   * - ``slow``
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - 1.60 V
   * - ``typical``
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - 1.80 V
   * - ``fast``
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - 1.95 V

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - rel-20 (release 1.2's footprint)
   * - Outline
     - 3103.16 x 1939.36 um, origin at the south-west corner
   * - Core
     - (9.66, 10.88) to (3093.50, 1928.48) um
   * - Keep-out
     - (2853.16, 1689.36) to (3103.16, 1939.36) um

Every signal pin is an edge pin of the layer and size below, and pins on one
edge are at least the pitch given apart. They lie in a window near the middle of the edge,
beside the logic that they serve.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer and size
     - Pitch
     - Window (rel-20)
   * - west
     - composite, reference, ``switch_pause``
     - 48
     - met3, 0.8 x 0.3 um
     - 1.36 um
     - y = 937.4 to 1001.3 um
   * - east
     - narrow output, timing correction
     - 50
     - met3, 0.8 x 0.3 um
     - 1.36 um
     - y = 964.6 to 1066.6 um
   * - south
     - AXI4-Lite, ``axi_aresetn``, scan
     - 125
     - met2, 0.14 x 0.485 um
     - 0.92 um
     - x = 1614.8 to 1728.9 um
   * - north
     - ``clk_a``, ``clk_b``, ``core_rst_n``, ``scan_clk``, ``aclk``
     - 5
     - met2, 0.14 x 0.485 um
     - 0.92 um
     - x = 2733.6 to 2737.2 um

The clock pins sit about 116 um west of the keep-out. The outline, keep-out
and every pin are release 1.2's: the project's footprint check compared the
placed design of rel-20 with release 1.2's list of 1,642 items (outline,
keep-out, each signal pin's edge, layer and position, and the supply pins)
and found no difference.

Signals inside the block route on met1 to met4, and the power grid adds met4
and met5 straps over the whole core. The abstract therefore obstructs li1 to
met5 over the whole outline, and no layer is left free above the block. Route
your signals around it. The keep-out carries no cells, wires or straps, and the
abstract repeats it as an obstruction on every routing layer, so your router
never enters it. The abstract is a plain rectangle, so placing the PLL in the
keep-out needs your floorplan to allow that overlap, and the PLL's connections
must come from beyond the block's north or east edge.

Power
-----

The block has no ring, since a ring would cross the keep-out. Its met4 straps
run north to south and its met5 straps west to east, and each strap ends in a
supply pin where it meets the edge. Your grid joins the block only at these
pins, because the block's grid is fed nowhere else.

.. list-table::
   :header-rows: 1

   * - Pins
     - Layer
     - Edges
     - Size
     - Pitch of one net
   * - ``VDD``, ``VSS``
     - met4
     - north and south (north only up to the keep-out)
     - 1.6 um wide, 2 um deep
     - 27.14 um
   * - ``VDD``, ``VSS``
     - met5
     - west and east (east only below the keep-out)
     - 1.6 um wide, 2 um deep
     - 27.2 um

The static IR-drop limit is 3% of the supply on each rail, counted from the
chip's supply pads to the worst cell, so the block and your grid share it. The
block takes 0.5% and your grid up to the block's pins the remaining 2.5%.
Sign-off measured the block's own drop with ideal supplies at its met5 pins,
with each grade's workload. The block's current and drop at each grade, and
the grid allowance of at most 0.58 ohm on each rail that follows from them,
are in the section Power of release 2.1 above (release 2.0's, 0.59 ohm, in
Power at each grade).

Clocks
------

Each clock enters on its own pin. ``clk_a`` and ``clk_b`` come from the
sampling PLL, ``aclk`` is ``clk_a`` divided by 2 in your clock unit, and
``scan_clk`` comes from the test controller. Inside the block a glitch-free
switch selects ``clk_a`` or ``clk_b`` for the core tree, and test muxes give
the core and the ``aclk`` flops ``scan_clk`` in scan mode. The port budgets in
the specification count from the mean clock arrival at the registers, so the
insertion delays below are what your tree must allow for when you time the
paths to and from the block.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock, sinks
     - Slow mean (min to max)
     - Typical mean
     - Fast mean
   * - ``func_a``
     - ``clk_a``, core tree
     - 3.688 (3.509 to 4.019) ns
     - 2.046 ns
     - 1.361 ns
   * - ``func_b``
     - ``clk_b``, core tree
     - 3.684 (3.505 to 4.015) ns
     - 2.043 ns
     - 1.359 ns
   * - ``func_a``, ``func_b``
     - ``aclk``, AXI side
     - 3.672 (3.564 to 3.699) ns
     - 2.026 ns
     - 1.349 ns
   * - ``func_a``, ``func_b``
     - ``clk_a`` and ``clk_b``, switch synchronizers
     - 0.79 to 0.80 ns
     - 0.44 ns
     - 0.29 to 0.30 ns
   * - ``shift``
     - ``scan_clk``, core tree
     - 3.766 (3.588 to 4.098) ns
     - 2.111 ns
     - 1.407 ns
   * - ``shift``
     - ``scan_clk``, AXI side
     - 4.434 (4.326 to 4.460) ns
     - 2.433 ns
     - 1.612 ns

These are rel-21b's figures from ``make clock-report``, with sign-off's
parasitics and the 80 MHz constraints. Insertion delay does not depend on the
clock periods, so they hold at both grades. Against release 2.0 the core
tree's mean at the slow corner is 1 ps later in ``func_a`` and 2 ps earlier
in ``func_b``, with the skew down from 0.553 to 0.510 ns. The ``aclk`` side
is 0.364 ns later (3.672 against 3.308 ns), because the flow's last stage now
drives the ``aclk`` leaves from a repeater at their centre, for their slew,
which puts it 16 ps before the core tree's mean. In ``shift`` the core tree
is 0.25 ns earlier and the AXI side 0.12 ns later than release 2.0's. The specification's target is a mean of
3.5 ns +/- 0.4 ns at the slow corner in ``func_a`` and ``func_b``, to match
the down-converter and the demodulator behind identical muxes. The timing
models also carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on
each clock pin.

Switching between the sources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software switches the core between ``clk_a`` and ``clk_b`` by writing
``CTRL.CLK_SEL``. Both sources must run while they are switched. A write that
leaves the select unchanged does nothing. A write that changes it raises
``switch_pause`` at once, and the blocks around this one must then follow the
steps below.

#. Drain window, the first 32 cycles of the old clock. The block keeps its
   clock and gives every output already in its pipeline normally, and
   ``ref_ready`` is low. The down-converter sends no composite sample and the
   demodulator no timing correction after the first old-clock edge (a sample
   or correction on the pins at that edge is still taken).
#. After the drain window the block switches to the new source. The
   neighbours may change their own clocks from this point on.
#. ``switch_pause`` falls 24 to 27 cycles of the new source after the drain
   window, as the interface description gives for each grade and direction.
   The neighbours must have changed their clocks by then, and resume sending
   after it falls.

While ``switch_pause`` is high, ``tc_valid`` is ignored and the last correction
is kept, and no ``out_valid`` is given after the drain window, with one
exception. If the last sample of a burst of 4 with the reference starved is the
one taken at the first old-clock edge, its output comes one old-clock edge after
the drain window (interface description, section "Clock switch"). The B response
of the ``CLK_SEL`` write comes only after ``switch_pause`` falls, so a second
switch cannot start inside a pause. A core reset ends a pause and returns the
switch to ``clk_a``.

Resets
------

``core_rst_n`` resets the core and the clock switch, and ``axi_aresetn`` resets
the AXI side alone. Both are asserted asynchronously and released through
synchronizers inside the block, and each reaches the other clock domain through
a two-flop synchronizer there, so you need no synchronizer of your own.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``core_rst_n``
     - 300 ns
     - Returns every core setting to its reset value (mode A, bank 0) and the
       switch to ``clk_a``. ``ref_ready`` is low and composite samples are
       ignored. AXI accesses that need the core complete with SLVERR and have
       no effect. The AXI side keeps running.
   * - ``axi_aresetn``
     - 300 ns
     - No AXI channel accepts a transfer and no response is valid. Nothing
       that the core uses changes, and the core keeps running.

The minimum length covers the synchronizer that takes each reset into the
other clock domain, a clock switch in progress and the switch's return to
``clk_a``, so ``clk_a``, ``clk_b`` and ``aclk`` must run while a reset is held.
The resets need no order. The first AXI access may follow one ``aclk`` period
after ``axi_aresetn`` rises. After ``core_rst_n`` rises, an access whose last
handshake comes at an ``aclk`` edge before the rise is answered SLVERR, one at
the first edge after it may get either answer, and a later one waits until the
core has left reset. The resets are timed as crossings, bounded to 10 ns from
the pin and with no removal check. In scan mode ``scan_mode`` holds every internal
reset released.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain (rel-21b)
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - core tree, on ``scan_clk``
     - 931, 928, 928, 930, 930, 928, 923
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``aclk`` flops, on ``scan_clk``
     - 344

The 16 flops of the clock switch's own synchronizers are on no chain. Shift
runs at the ``scan_clk`` period of 40 ns. Each ``scan_out`` is gated by
``scan_mode``, so it stays low in functional operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``scan_mode``
     - ``scan_en``
   * - Functional (``func_a``, ``func_b``)
     - 0, held
     - 0, held
   * - Shift
     - 1
     - 1

Both inputs are static in functional operation and are timed there only as
constants. No capture mode is constrained, so the views time shift only.

Identity register and revision ties
-----------------------------------

Read ``ID`` at offset 0x028 to tell which release a chip carries. Release 5.0
reads 0x5043_0500, and releases up to 2.0 answer SLVERR with 0 (interface
description, section "Identity and release"). The 16 revision bits each come
from their own ``conb_1`` tie cell, held in place by the AXI read registers.
``MINOR`` (bits 7:0) is changed in metal alone by moving a bit's net to the
other output of its cell. ``MAJOR`` (bits 15:8) changes with a new set of
base layers.

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
     - Place (rel-21b)
   * - ``axi_regs/revision/bits[0..15].level.tie``
     - ``sky130_fd_sc_hd__conb_1``
     - x 1808.7 to 1830.3 um, y 84.3 to 92.5 um, by the AXI read registers near the south edge

Spare cells
-----------

The base layers hold 239 spare groups of 16 cells each, 40,968 um2
or 4.8% of the other standard cells' area (rel-21b, routed). A fix found after
the base layers are made can then be done in metal. Every group holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv``
     - ``sky130_fd_sc_hd__inv_2``
     - 2
   * - ``nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - 2
   * - ``nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - 2
   * - ``aoi21``
     - ``sky130_fd_sc_hd__a21oi_2``
     - 1
   * - ``oai21``
     - ``sky130_fd_sc_hd__o21ai_2``
     - 1
   * - ``mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - 1
   * - ``xor2``
     - ``sky130_fd_sc_hd__xor2_2``
     - 1
   * - ``buf``
     - ``sky130_fd_sc_hd__buf_8``
     - 1
   * - ``flop``
     - ``sky130_fd_sc_hd__sdfrbp_1``, the design's scan flop with asynchronous reset
     - 2
   * - ``diode``
     - ``sky130_fd_sc_hd__diode_2``, unconnected
     - 2
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - 1

Instances are named ``spare_g<group>_<kind>_<copy>`` and ``spare_g<group>_tie``.
Every input of a group, flop clocks and resets included, is held low by the
group's own tie on net ``spare_g<group>_tie_lo``, so the flops sit in reset
with their clock stopped and are on no scan chain and no clock tree. Outputs
are open. The groups stand where every standard cell has one within 100 um if
its slack at 80 MHz is under 1 ns, and within 200 um elsewhere, the strips by
the macros and the channels between them included. ``doc/spares.csv`` lists each
spare and revision tie with its cell, place and orientation; it is written by
``make spare-list`` from the routed database.

Making a metal-only change
--------------------------

A metal-only change starts from the release's routed database and a small
RTL change, and gives a database that differs only in metal and vias.

1. Write the RTL change as a patch. To step ``MINOR``, change its default in
   the revision wrapper.
2. Write a change script for the logic. ``eco/metal_only.tcl`` gives it
   ``nearest_group``, ``free_spares``, ``take_spare`` and ``tie_off``: take
   gates and flops of the same function from the nearest group, and tie off
   every cell that the change takes out of use, inputs and clock included.
3. Run the stage on a copy of ``6_final.odb`` with the patched sources. It
   moves each revision bit to the tie output that the patch asks for, runs
   the change script, reroutes the touched nets, meets antennas with the
   groups' diodes, and refuses to write its result if any cell was added,
   removed, moved or resized.
4. Stream out the GDS as a flow variant of its own, and sign it off at both
   grades with a configuration that takes the patched RTL's synthesis for
   equivalence, the patched design file for the testbench, and a
   ``[frozen]`` table against the release's database that keeps
   ``base_layers``, ``pins`` and ``outline``.

5. List the layers that the change touched with
   ``scripts/gds_layer_diff.py`` on the release's GDS and the changed one:
   it compares the top cell's shapes layer by layer, its instances (the
   standard cells and the vias) and the cells below it.

A register that the change takes out of use and replaces by a spare flop is
renamed by the change script (``rename_cell``), since sign-off's equivalence
pairs a register with the instance of its name first. Sign-off's ``frozen``
then counts the rename as one cell added and one removed, while its
``base_layers`` item still finds the same cells in the same places; the
stage's own comparison, under the cells' start names, is the one that finds
no cell added, removed, moved or resized.

``make trial`` runs these steps for the project's trial change after
``make signoff``, with ``signoff/pcc_trial.toml`` and
``signoff/pcc_trial_80mhz.toml``. On rel-21b the trial changed met1, met2 and
met3 and the mcon, via and via2 cells in the top cell, and no standard cell.
The trial is a test of the stage, not a release.

What the block leaves to you
----------------------------

* The layout has no metal fill, so density fill is added in the chip.
* The SRAMs are black boxes in the block's LVS. They are compared at their
  pins only, and their inside is the kit's.
* The abstract carries no antenna figures for its pins. Check your wires into
  the block against the gate area of the cells that each pin drives in
  ``pcc.v``.
* The SRAMs have only a typical timing view, which is used at every corner
  with 10% on-chip variation. The SRAM arcs in every timing model are
  therefore estimates, as are the slack of the SRAM read paths, the power and current figures and the IR drop, in which each
  SRAM counts as 3 mW.

Checking the views
------------------

The read-back in ``make views`` and ``make check-views`` uses only the kit's
Liberty and these views. It reads each mode's constraints alone on ``pcc.v``
in a fresh ``sta`` session and fails on any warning or error there, times
``pcc.v`` with each corner's parasitics and one mode's constraints and fails
when a loaded driver has no parasitics, reads every timing model and checks
its supply pins and pin names against the abstract, and compares the abstract
with the layout: outline, every pin shape and label, and the keep-out.
