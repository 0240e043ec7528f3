rel-40 to rel-42: release 4.0, the idle-gap recompute that keeps its old echoes
================================================================================

Release 4.0 carries the filter change of commit 605bf4c and its two follow-ups
(1bb7e9d, 896cc9c): the recompute that a waiting ``TAP`` or ``FINE_DELAY``
write makes after 16 idle cycles keeps the echoes computed ahead as old
echoes for a few cycles, so that a burst which arrives while the write is in
flight does not wait for passes computed one per 8 cycles. ``ID`` reads
0x5043_0400. The function changed, so the layout is new, built by the flow
from synthesis with release 3.0's floorplan, clock tree and footprint.

rel-40: the first layout
------------------------

A worktree at 605bf4c ran ``make signoff NUM_CORES=8`` on an empty
``build/`` at 16:41, and was moved to 600022f (bench and pending rows) during
global routing; no flow input changed. Stage times with 8 threads and little
else on the machine: synthesis and floorplan 2 min, placement 24 min, tree
2 min, global route 23 min, detailed route 41 min, ECO stage 8 min, GDS
3 min; the whole ``make signoff`` took 2 h 54 min.

.. code-block:: text

   SIGNOFF FAIL pcc_80mhz (not signed off): 27 passed; failed: gatesim
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=commits: fails from seed1, seed2, seed3: BENCH FAIL at
           1407606.750 ns: case commits: output 765 expected q 50f7 i 8000, got q 50fa
   PASS  slack 69 of 69, drc 3 of 3, lvs 10 of 10, routing 6 of 6, equiv 6 of 6,
         mutants 2 of 2, coverage 3 of 3, bench 18 of 18
   SIGNOFF FAIL pcc (not signed off): 27 passed; failed: gatesim (the same run)

Every other step of ``make signoff`` passed: the netlist runs at both periods
(clock switch in 494 and 524 s, four-state, scan shift), the clock report
(flops 3.41 to 3.80 ns at slow in ``func_a``, skew 0.372 ns), the cell count
(100,096 at synthesis), the floorplan and footprint checks, the picture, the
spare list, the hand-off views and their fault. Setup at the slow corner was
+0.411 ns at 80 MHz and +1.244 ns at 75 MHz, hold +0.080 ns at the fast
corner, IR drop 0.460% and power 135.7 mW (estimates).

The ``commits`` run failed only from gatesim's random starts, which also set
the bench's own unset variables, and failed the same way on the RTL in a
Verilator build with ``+verilator+rand+reset+2``; release 3.0's RTL passed it.
A trace of the filter showed the cause. In run 2 the reference stops one
sample past each group boundary. After an idle-gap recompute the boundary
sample took its old echo and its pass was skipped, and the next pass started
in the following cycle on ``written_ok``, which still held the check of the
skipped index. That pass read a reference word not yet written, and residual
3057 came out wrong. The skipped pass now holds the next pass start for one
cycle (896cc9c; a first version, 1bb7e9d, held every start, which cost a
commit-only read a cycle).

A bench test written beside the run, ``abandon_gap_burst``, found the second
fault: a ``FINE_DELAY`` write that waited through a gap ending at sample
``b - 1`` of a group boundary put back and abandoned the group although the
pass of ``b - 1`` had been subtracted, dropped the old echoes of ``b`` and
``b + 1``, and the burst after the gap took 27, 29, 31 and 33 cycles, over
the requirements' 32. Such a group is committed by the specification's own
rule (Block LMS), so it now stays and moves with the delay (1bb7e9d), and
the ``commits`` run's delay move expects the committed group.

Both faults change the RTL, so rel-40 is not a release; its database was
left in the run's build folder and not used further.

rel-41 and the adder-tree pass
------------------------------

A worktree at 54fb759 (flow inputs of 896cc9c) ran ``make signoff
NUM_CORES=8`` on an empty ``build/`` at 19:39 and reached detailed routing.
Meanwhile bench tests for the two mutants that survived on 605bf4c were
added (late_pass_burst, commit_gap_burst). late_pass_burst showed a third
path that drops a pass computed ahead: the recompute killed a pass that had
left the multiply stage but was still in the adder tree. With the reference
word of the next sample released late in the gap, that pass was the next
sample's echo, and the burst after the gap took 27, 29 and 31 cycles, within
the requirements' 32 but over the 28, 28 and 30 that the specification gives
a starved burst by place. The tree now finishes such a pass and its echo
lands as an old one (0a351e6); late_pass_burst bounds each sample by place
and fails on 896cc9c, and its worst is 25 cycles on 0a351e6. rel-41 was
stopped at 21:07, since its RTL was no longer the release's.

Bench at 0a351e6 (Verilator build with sign-off's flags, all 12 runs at
13.333 and 12.5 ns, and from three random starts at 12.5 ns):

.. list-table::
   :header-rows: 1

   * - Test
     - Release 3.0 (d0e2bad)
     - 0a351e6
   * - gap_setting_burst, burst by place
     - 27, 29, 31, 33 (fails)
     - 11, 22, 24, 26 (``TAP``), 11, 11, 21, 23 (``FINE_DELAY``)
   * - starved_burst, by place (bounds 28, 28, 30, 32)
     - 26, 28, 30, 32
     - 26, 28, 30, 32
   * - late_pass_burst, worst
     - not run
     - 25 (896cc9c: 27, 29, 31, fails)
   * - commit_gap_burst, worst
     - not run
     - 28
   * - abandon_gap_burst, worst
     - not run
     - 23 (605bf4c: 27, 29, 31, 33)

rel-42: release 4.0's layout
----------------------------

How it ran
~~~~~~~~~~

A worktree at 0a351e6 ran ``make signoff NUM_CORES=8`` on an empty
``build/`` from 21:07. Synthesis (100,392 cells, +2.4% on the plan),
floorplan, placement and the clock tree finished before the session's work
stopped at 21:56, in global routing's repair. The next session ran ``make
signoff NUM_CORES=8`` again in the same worktree and build folder at 22:52:
the content stamps took synthesis to the tree as up to date, and the run
started at global routing. Global route took 45 min (rel-40: 23 min); its
setup repair at 80 MHz left -0.30 ns on 46 endpoints (rel-40: -0.62 ns on 2).
Detailed route took 59 min, to 0 violations.

The ECO stage stopped twice before it ran through:

- With the stage's own extraction the routed design had -0.49 ns of setup
  slack at 80 MHz, on 61 endpoints, all of them LMS control registers
  (``x_index``, ``group_base``, ``commit_boundary``, ``read_step``,
  ``e_address``, ``group``, ``block_delay``). rel-40 had +0.55 ns at this
  point, so its repair never moved. The paths run from the LMS state through
  the filter's old-echo logic and the composite input back into the LMS,
  about 60 stages, 13 of them buffers on long wires: the composite input
  stands at the west edge and the LMS north of the filter (picture). The
  capture registers' clock arrives 0.27 ns before the launching state
  register's.
- The stage's setup repair stopped at its first move with RSZ-0074 ("Failed
  to build tree from global routes ... found route to 1 pins, expected 2",
  net ``canceller/filter/_11482_``). Leaving out buffer insertion (a22431e)
  did not help, since buffer removal builds the same tree. Trials on the
  routed database, in scratch scripts outside the repository and with the
  stage's extraction: sizing, pin swaps and cloning alone reached -0.03 ns;
  with no global routes loaded the repair crashed; a dont-touch on that net
  did not stop the error. The stage now leaves out removal too (c84a7d7).
- That repair sized 10 cells and left drive-1 buffers, NAND4 and AOI21 gates
  on the worst path. The stage now gives every drive-1 and drive-2 logic
  cell on a path within 0.3 ns of failing the next drive, and repairs again
  aiming at 0.3 ns (f1aa8b0). In the trial that was 78 cells and +0.26 ns; a
  second round gained nothing. The run with c84a7d7's stage was stopped in
  its GDS step, and the one with f1aa8b0's stage, started at 01:51, ran through (ECO
  stage 10 min: 78 cells given the next drive, 19 resized and 7 pin swaps by
  the repair, +0.26 ns and hold +0.12 ns by its own measure, 125 cells
  changed, 0 routing violations and 0 antenna violations after the reroute).

The flow inputs are those of f1aa8b0 (0a351e6's RTL, bench and constraints,
with the ECO stage of f1aa8b0), so ``make signoff`` from an empty ``build/``
at that commit rebuilds this layout; that was not run as one command.

Results
~~~~~~~

.. code-block:: text

   SIGNOFF FAIL pcc_80mhz (not signed off): 27 passed; failed: slack
   FAIL  slack        68 of 69 items passed
           fail setup/func_a/ss_100C_1v60: -0.15701 ns (at least 0),
           canceller/lms/state[1]$_DFFE_PN0P_/Q to
           canceller/lms/x_index[7]$_DFFE_PN0P_/D; 19 of 15838 endpoints
           miss, by 1.342 ns in all
   PASS  bench 18 of 18, gatesim 24 of 24, coverage 3 of 3, mutants 2 of 2,
         drc 3 of 3, lvs 10 of 10, antenna, routing 6 of 6, equiv 6 of 6,
         rtl 7 of 7, crossings 8 of 8, ir 2 of 2, electrical 28 of 28
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt,
     levels, faults, record

The lock check is not applicable in the worktree, which has no locked
limits beside it; ``signoff lock`` passes in the project's checkout (0 of 2
locked files changed). Sign-off's extraction took 0.42 ns from the ECO stage's own figure (+0.26 ns),
against 0.14 ns on rel-40. A scratch STA of the routed database with the
80 MHz run's slow parasitics gave the same -0.16 ns (total -1.34 ns); sizing
and pin swaps on those parasitics reached -0.00 ns, and the weak-cell step
and a repair aiming at 0.45 ns then -0.01 ns, so sizing alone does not close
the grade on this placement.

Worst slack at 80 MHz, ns, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - rel-42
     - rel-40
   * - Setup
     - ``func_a``
     - -0.157 / +3.290 / +4.175
     - +0.411 / +3.446 / +4.259
   * - Setup
     - ``func_b``
     - +3.232 / +5.373 / +6.192
     - +3.456 / +5.531 / +6.204
   * - Setup
     - ``shift``
     - +5.595 / +7.740 / +8.552
     - +5.577 / +7.678 / +8.495
   * - Hold, with removal
     - ``func_a``, ``func_b``
     - +0.398 / +0.198 / +0.116
     - +0.354 / +0.145 / +0.080
   * - Hold
     - ``shift``
     - +0.521 / +0.231 / +0.139
     - +0.588 / +0.259 / +0.139

Other figures at 80 MHz: IR drop 0.465% (8.38 mV) and power 135.8 mW, both
estimates on the SRAMs' typical-only views; 100,385 cells at synthesis by
sign-off's count (100,392 by ``make cell-count``) and 97,021 logic cells
routed; utilization 49.8%; flop clock-pin slew at typical 134.73 ps (bar
150); mutants 28 of 30 and 17 of 20 in control logic, coverage 99.1% of
lines and 98.9% of branches; DRC 0 and router violations 0.
The 75 MHz run's other modes and its hold figures equal the 80 MHz run's;
its ``func_a`` setup is +0.676 / +3.706 / +4.591 ns, IR drop 0.438%
(7.89 mV) and power 128.6 mW (estimates).

Clock tree (``make clock-report`` in ``make signoff``, PASS), core sinks at
the slow corner: ``func_a`` mean 3.631 ns, flops 3.397 to 3.825 ns, SRAM
clock pins 3.475 to 3.775 ns; ``func_b`` mean 3.640 ns, flops 3.406 to
3.835 ns; ``shift`` mean 4.172 ns; skew 0.428 ns in every mode (0.227 ns
typical, 0.139 ns fast). The earliest sinks are the first lane's multiplier
product registers, the latest the read registers of delay bank 2.

``make signoff`` ended with ``signoff: FAILED`` on the 80 MHz sign-off run
alone. Its other steps passed: the 75 MHz run (above); the netlist runs at
both periods (clock switch in 576 and 567 s with 1,600 samples, 753 outputs,
0 wrong and drain windows of 11 to 16 cycles; four-state; scan shift over 8
chains of 938 to 943 flops and 340 on ``aclk``); the cell count (100,392,
+2.4%); the floorplan checks on the placed and routed design (227 spare
groups, 3,632 cells, 4.6% of the other cells' area, every cell under 1 ns of
slack within 91 um of a group and every other within 180 um); the spare
fault; the footprint check (1,642 items equal); the picture
(``runs/rel_42.png``); the spare list (``doc/spares.csv``); the clock report;
the hand-off views of both grades and their fault.

What failed or went unchecked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Setup at 80 MHz: -0.157 ns on 19 endpoints (``runs/rel_42_setup.txt`` has
  the worst path). A scratch STA of the routed database with the 80 MHz
  run's slow parasitics found the failing registers on seven clock leaves.
  The registers on four of them (``clock_leaf_7_north_468``, ``_469``,
  ``_473`` and ``clock_leaf_8_north_584``, 10 of the 19 endpoints) have
  0.68 ns or more of setup slack on the paths they launch and at least
  0.17 ns of hold slack at the slow corner on the paths they capture; the
  other three leaves' registers launch paths with -0.06 to +0.11 ns. A later
  clock on those four leaves, with sizing on sign-off's parasitics for the
  rest, is the next step; neither has been tried on the layout, and hold at
  the fast corner was not looked at.
- The ECO stage's extraction was 0.42 ns more optimistic than sign-off's at
  80 MHz (0.14 ns on rel-40); the cause was not looked into. The stage
  reported 125 cells changed but only 43 nets with wires to reroute; why the
  count is that low was not looked into either. DRC, LVS and sign-off's
  routing checks passed on the result.
- ``make release`` was not run: the 80 MHz grade fails, and the target runs
  both grades.
- The flow inputs of f1aa8b0 were not rebuilt by one ``make signoff`` from an
  empty ``build/``.
