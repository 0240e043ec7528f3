rel-40 and rel-41: release 4.0, the idle-gap recompute that keeps its old echoes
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

A worktree at 0a351e6 ran ``make signoff NUM_CORES=8`` on an empty
``build/`` from 21:07. Synthesis (100,392 cells, +2.4% on the plan),
floorplan, placement and the clock tree finished (the flow's own slack after
the tree, 80 MHz at the slow corner on placement parasitics: -0.03 ns setup,
+0.15 ns hold, before the global-route repair), and the run was in global
routing's repair when the session's work stopped at 21:56. Nothing of it was
signed off: no sign-off run, netlist run, clock report or view exists for
release 4.0. The stages that finished keep their stamps in that build
folder, so a later ``make signoff`` at the same flow inputs starts from
global routing if the folder is still there, and from synthesis otherwise.
