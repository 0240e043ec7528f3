route-i: the closing make signoff
=================================

route-i is one ``make signoff`` at commit 59c599f, in a fresh clone with an
empty ``build/`` and 8 threads. The design inputs are those of route-h. Since
route-h's commit a0eea8a, only the pending list (emptied), the ECO stage's
freeing of cut nets (which runs only with ``PCC_ECO_REPAIR=1``), two testbench
options that are off by default, the switch fault runs and the documents have
changed.

The command ended with::

   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: every step passed

Sign-off, the clock report, the cell count, the floorplan check, the
four-state, scan-shift and clock-switch runs on the routed netlist, the
hand-off views and the layout picture all passed. ``lock`` had nothing to
compare in the clone, which has no locked limits beside it. ``signoff lock``
passes in the project's own checkout. The lines kept from the log are in
``runs/route_i_reports.txt``.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Finished
     - Minutes
   * - Synthesis, floorplan and placement
     - 02:39
     - 29
   * - Clock tree
     - 02:41
     - 2
   * - Global route
     - 03:13
     - 32
   * - Detailed route
     - 04:08
     - 55
   * - ECO stage (renaming only) and finishing
     - 04:14
     - 6
   * - Sign-off run
     - 04:52
     - 38
   * - Clock report, views and netlist runs
     - 05:03
     - 11

The whole command took 2 hours 53 minutes.

Afterwards, ``signoff run signoff/pcc.toml --release -j 8`` on the same
build, with its own output folder, also passed::

   PASS  drc          3 of 3 items passed, 2275 s
   SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Same layout as route-h
----------------------

The metrics of every flow stage, from placement to the final report, equal
route-h's. ``write_def`` of both ``6_final.odb`` files gave byte-identical
DEF files (168 MB), so the routed cells and wires are route-h's. The
database files differ byte for byte, and were not compared further. The
synthesized netlists differ only in the source paths that they record, which
name each clone's folder. Every item of the sign-off report equals route-h's second sign-off run
but for those paths and the RTL simulation time. ``runs/signoff.csv`` came
out unchanged. Every line kept in ``runs/route_h_reports.txt`` reappears in
this log, except the two stale pending misses of route-h's first sign-off run.

The figures in ``runs/route_h.rst`` therefore stand for route-i too, and
``runs/route_h.png`` is its picture (the new one differs only in its title).
Paths and power that touch the SRAMs rest on their typical-only views and are
estimates.

Not checked
-----------

Metal fill is off, LVS treats the SRAMs as
black boxes, and the ECO stage's repair path did not run, since route-i had
nothing to repair.
