rel-50: release 5.0, the kept commit at the idle-gap recompute and the 80 MHz control paths
===========================================================================================

Release 5.0 carries two RTL changes on release 4.0 and one new layout:

- The filter mend (bc8ff32). A ``TAP`` write that waited through the idle gap
  after the sample before an LMS group boundary made the recompute put the
  group's commit back, although its carrying pass had been subtracted. A
  commit-only read then made it again and held the first new pass 5 cycles
  after the recompute, the cycle at which the old echoes closed, so a burst
  there ran as a starved one (25, 27, 29 and 31 cycles by place). Such a
  commit now stays, and a tap write of its group applied at the recompute
  takes the commit's delta, which is the value the commit made after the
  write gave. The new passes start 2 cycles after the recompute, as without
  a commit.
- Shorter control paths for 80 MHz (2e9bfa0), with the same behaviour at the
  ports: ``commit_pending`` in a flop of its own beside the LMS state, a
  delay write that overrides only the LMS state and commit flags, and the
  filter's starved-pass test reading an arriving sample that fits the
  composite queue, without the subtraction. Release 4.0's layout (rel-42)
  missed 80 MHz by 0.157 ns on paths from the LMS state through the filter
  and the composite input back into the LMS enables.
- ``ID`` 0x5043_0500 (d9d3732), since the layout has new base layers.

The bench test ``group_gap_burst`` (ed3d047) fails on release 4.0's RTL (30
and 34 of 154 trials in modes A and B at 75 MHz, 25, 27, 29 and 31 cycles at
worst) and passes on release 5.0's at both grades (580 trials a grade, worst
22, 24, 26 and 28 by place).

Synthesized netlist before layout
---------------------------------

OpenSTA on the synthesized netlist with ideal clocks, no wires and the slow
corner at 12.5 ns, in a scratch session outside the repository:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Worst LMS control endpoint
     - Worst endpoint
   * - release 4.0 (rel-42's)
     - -0.99 ns (``read_step``)
     - the same
   * - release 5.0
     - +1.18 ns (``state``)
     - -0.25 ns (the echo queue's ``old`` flags)

Negative figures here are usual before sizing and buffering.

ECO stage extraction
--------------------

The ECO stage now extracts with the kit's slow-corner rules and the kit's
nominal contact and via resistances for its timing repair (b052808). On
rel-42's final database this extraction gave -0.16 ns of setup slack at
80 MHz, where sign-off gave -0.157 ns; the flow's own rules had given
+0.26 ns.

How it ran
~~~~~~~~~~

A worktree at d9d3732 ran ``make signoff NUM_CORES=8`` on an empty
``build/`` from 05:29. The bench commit ed3d047 was checked out in it during
detailed routing; it changes no flow input. Stage times with 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at 80 MHz after the stage's repair
   * - synthesis, floorplan
     - 1 min
     - 
   * - placement
     - 31 min
     - 
   * - clock tree
     - 3 min
     - +0.02 ns (repair stops at 0; estimates)
   * - global route
     - 47 min
     - -0.227 ns on 4 endpoints, a resampler multiplier register (rel-42:
       -0.300 ns on 46 LMS endpoints)
   * - detailed route
     - 76 min
     - 0 violations
   * - ECO stage
     - 15 min
     - -0.01 ns before, +0.28 ns after (slow-corner extraction)

The ECO stage repaired 15 slew misses (4 cells resized, 2 buffers), found no
setup miss left within its 0.1 ns margin, and drove the ``aclk`` leaves from
a repeater, since their slew came to 0.623 ns at the slow corner's
extraction, over its 0.600 ns trigger.

First pass: a diode beside a held tie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first pass, the routed floorplan check failed on one item: the route
stage's antenna repair had put ``ANTENNA_7261`` beside ``spare_g079_tie``
(``conb_1`` beside some cells breaks npc.2, so every held tie keeps a free
site on each side). Its 80 MHz sign-off was stopped after 50 minutes. Every
check that had finished passed, DRC included, with setup +0.186 ns at the
slow corner and hold +0.124 ns at the fast corner, and all 96 gatesim runs
had printed BENCH PASS. The netlist runs passed at both periods. The ECO
stage now moves any cell that stands within a site of a held tie and
reroutes its nets (f039e4f). The worktree ran the ECO stage and the GDS
again at f039e4f from 08:57, and ``make signoff NUM_CORES=8`` from 09:31. The ECO stage
repeated its first pass's changes and moved the diode.

Results
~~~~~~~

Sign-off of the second pass:

.. code-block:: text

   SIGNOFF PASS pcc_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-42 (release 4.0)
     - rel-50 (release 5.0)
   * - setup, slow, ``func_a``, 80 MHz
     - -0.157 ns (19 endpoints)
     - +0.186 ns (``centroid_unit/square_imag`` product)
   * - setup, slow, ``func_a``, 75 MHz
     - +0.676 ns
     - +1.019 ns
   * - hold, fast
     - +0.116 ns
     - +0.124 ns
   * - cells at synthesis
     - 100,392
     - 101,364 (+3.4% on the plan)
   * - utilization
     - 49.8%
     - 50.1%
   * - IR drop, 80 MHz
     - 0.465%
     - 0.462%
   * - power, 80 MHz (estimate)
     - 135.8 mW
     - 137.1 mW
   * - clock-pin slew, typical
     - 134.73 ps
     - 135.23 ps
   * - mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - coverage, lines and branches
     - 99.1%, 98.9%
     - 99.0%, 98.9%

Every other step of ``make signoff`` passed but the clock report: the
netlist runs at both periods (clock switch in 828 and 901 s, 753 outputs, 0
wrong, drain windows 11 to 16 cycles; four-state; scan shift over 8 chains),
the cell count, the floorplan checks on the placed and routed design (245
held ties, each with a free site on both sides), the spare fault, the
footprint (1,642 items equal), the picture, the spare list, and the views of
both grades with their fault. IR drop at 75 MHz was 0.435% and power 129.9 mW
(estimates).

The clock report failed:

.. code-block:: text

   func_a  slow     clk_a     core      6626   3.630   3.383   3.904   0.521  FAIL (7 flops outside the band)
   func_b  slow     clk_b     core      6626   3.623   3.376   3.897   0.521  PASS
   outside func_a  slow     resampler/bank0_coef_word[25]$_DFF_P_/CLK at 3.902 ns
   edge    func_a  slow     latest   resampler/bank0_coef_word[31]$_DFF_P_/CLK at 3.904 ns

Seven flops of the resampler's coefficient word, ``bank0_coef_word[25]`` to
``[31]``, lie 2 to 4 ps over the band's 3.9 ns in ``func_a`` (rel-42's
latest flop was at 3.835 ns). Skew (0.521 ns, aim 0.55) and the means are
within their targets. All seven, and nothing else, hang on leaf
``clock_leaf_10_south_92`` (``buf_16``), which stands at x = 2452.7 um on the
south edge under ``resampler/bank0``, 260 um west of its sinks at
x = 2712.6 um, and is fed by ``clock_rib_10_south_92`` about 900 um to the
north (read from the final database in a scratch session). The third pass
below mends it.

Not run or not checked: ``make release`` (the ``--release`` bars) and a
rebuild from an empty ``build/`` by one command at f039e4f, since this run
took the ECO stage onward at f039e4f on a build folder whose earlier stages
ran at d9d3732 (no input of those stages changed). The first pass's 80 MHz
sign-off is not a result; it was stopped.

Third pass: two spine drivers
-----------------------------

The seven late flops were read in a scratch session on the second pass's
final database with sign-off's slow-corner parasitics and the 80 MHz
``func_a`` constraints. Their clock path runs through
``clock_spine_east_4_south`` (``clkbuf_16``, 11 ribs, 0.629 ns),
``clock_rib_10_south_92`` (``buf_16``, 0.524 ns into 1,123 um of wire) and
the leaf (``buf_16``, 0.402 ns with a 0.335 ns edge at its input). Trials
that changed one cell at a time, with the same parasitics:

.. list-table::
   :header-rows: 1

   * - Change
     - Latest flop below the leaf
   * - none
     - 3.904 ns
   * - leaf ``buf_12``, ``buf_8`` or ``clkbuf_16``
     - 3.910, 3.933, 3.982 ns
   * - rib ``clkbuf_16`` or ``buf_12``
     - 3.979, 3.980 ns
   * - spine driver ``buf_16``
     - 3.861 ns (latest of all, 3.841 ns with ``clock_spine_east_3`` swapped too)

A leaf moved to its sinks, or towards its rib, was estimated by hand from
these delays to gain nothing, since the rib and the leaf then share the same
wire the other way round. It was not tried.

The ECO stage now gives a spine driver ``buf_16`` when the latest clock pin
below it comes within 0.1 ns of the band's 3.9 ns in its own extraction
(8ee16fa). On rel-50's routed database it swapped
``clock_spine_east_4_south`` (latest pin 3.911 ns there) and
``clock_spine_east_3`` (3.853 ns), and reran its other repairs as in the
second pass. Routing the changed nets took two antenna rounds, with 10 router
violations left for a while in the last, ending at 0. The worktree at
8ee16fa ran the ECO stage and the GDS from 15:01 (22 min), and
``make signoff NUM_CORES=8`` from 15:29 to 16:54, with every step passed:

.. code-block:: text

   SIGNOFF PASS pcc_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   func_a  slow     clk_a     core      6626   3.654   3.415   3.851   0.436  PASS
   func_b  slow     clk_b     core      6626   3.647   3.408   3.844   0.436  PASS
   clock_tree_report: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - second pass
     - third pass
   * - setup, slow, ``func_a``, 80 MHz
     - +0.186 ns
     - +0.274 ns
   * - setup, slow, ``func_a``, 75 MHz
     - +1.019 ns
     - +1.107 ns
   * - hold, fast
     - +0.124 ns
     - +0.124 ns
   * - core tree at slow, ``func_a``
     - 3.383 to 3.904 ns, mean 3.630 ns
     - 3.415 to 3.851 ns, mean 3.654 ns
   * - skew at slow
     - 0.521 ns
     - 0.436 ns
   * - IR drop, 80 and 75 MHz
     - 0.462%, 0.435%
     - 0.462%, 0.435%
   * - power, 80 and 75 MHz (estimates)
     - 137.1, 129.9 mW
     - 137.1, 129.9 mW
   * - clock-pin slew, typical
     - 135.23 ps
     - 135.23 ps

The netlist runs gave the second pass's figures at both periods (1,600
samples, 753 outputs, 0 wrong, drain windows 11 to 16 cycles, 8 scan chains
with 0 wrong bits). The lock check was not applicable in that run, and
``signoff lock`` passes in the project.


Release bars
------------

``make release NUM_CORES=8`` ran in the same worktree on the third pass's
database, first at 6afc28d and again at 1189719, whose bench shows the
``LMS_EN`` clear ahead of the ``TAP`` write in ``group_gap_burst`` (no flow
input changed). The lock check passed in both.

.. code-block:: text

   6afc28d   SIGNOFF PASS pcc_80mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   6afc28d   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   1189719   SIGNOFF PASS pcc_80mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   1189719   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each run took about 80 minutes with 8 threads. No project fault is listed
for these configurations, so the faults check was not applicable.
