rel-20: release 2.0's closing run
=================================

rel-20 is ``make signoff`` run once as one command, from an empty ``build/``,
in a fresh clone of commit 90fd4bb, with 8 threads (``NUM_CORES=8``, the
Makefile's default). ``make release`` followed in the same clone. Nothing was
set in the environment and nothing was run by hand between the steps.
Figures that involve the SRAMs rest on their typical-only views and are
estimates. Report excerpts are in ``rel_20_reports.txt``.

.. image:: rel_20.png

The picture is ``scripts/layout_picture.py --run rel-20 --width 1000`` on
rel-20's ``6_final.odb``, run after ``make signoff``, whose own picture is
1,600 pixels wide.

The routed database is grade-b's (``grade_b.rst``): the flow gave the same
``6_final.def`` and ``6_final.v``, byte for byte, and a synthesized netlist
that differs only in the source paths of its attributes. So grade-b's
records of the layout (its worst paths, its detoured SRAM read net and its
clock tree) hold for release 2.0.

Time
----

``/usr/bin/time`` around ``make signoff`` gave 2 hours 50 minutes 49 seconds
of wall time, exit status 0, and a largest process of 11.9 GB. The steps
ended at these times after the start (23:23:21 UTC), read from the times of
the files that each step writes last:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended after
     - Took
   * - Flow to the GDS (synthesis 1 min, placement 23 min, tree 1 min,
       global route 22 min, detailed route 43 min, ECO stage, fill and GDS)
     - 1 h 43 min
     - 1 h 43 min
   * - 80 MHz sign-off, beside the cell count, the floorplan and footprint
       checks, the layout picture and the netlist runs at both grades
     - 2 h 13 min
     - 30 min
   * - 75 MHz sign-off
     - 2 h 42 min
     - 29 min
   * - Clock report and views of both grades, then the views' fault run
     - 2 h 51 min
     - 9 min

The Makefile's last line was ``signoff: every step passed``. The estimate
before the run was about 3 hours 20 minutes, from grade-b's flow of 2 hours
1 minute, which included a stopped start of its ECO stage.

Verdicts
--------

::

   make signoff:
   SIGNOFF PASS pcc_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   cell_count: 102526 cells at synthesis, +4.6% against the plan of 98000 (bounds 88200 to 107800) PASS
   check_footprint: compared 1642 listed items with 1642 in the database, no difference
   check_floorplan: PASS
   clock_tree_report: PASS
   check_views: PASS, every view of grades 75mhz 80mhz in build/flow/views read back in 64 s
   views-fault: the read-back refused a missing 80 MHz model and 80 MHz func_a constraints at clk_a 13.333 ns as it should
   signoff: every step passed

   make release:
   signoff run signoff/pcc_80mhz.toml --release -j 8 --out build/signoff/release_80mhz
   SIGNOFF PASS pcc_80mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/pcc.toml --release -j 8 --out build/signoff/release_75mhz
   SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The netlist runs printed ``CLOCK-SWITCH PASS``, ``FOUR-STATE PASS`` and
``SCAN-SHIFT PASS`` at 13.333 ns and at 12.5 ns (``rel_20_reports.txt``).
``make release`` took 57 minutes. In both ``--release`` runs ``record``
passes, 17 of 17 items, against the figures in ``runs/signoff.csv``, which
the two recorded runs of ``make signoff`` rewrote with the values that grade-b
had recorded, so the file did not change.

``lock`` is not applicable in the clone, which has no locked files beside
it; ``signoff lock`` passes in the project's checkout at the same commit.

Worst paths by class
--------------------

Sign-off's worst setup path at the slow corner in ``func_a`` at 80 MHz is
the sample counter, +0.343 ns (at 75 MHz +1.176 ns on the same path)::

   setup/func_a/ss_100C_1v60  0.34275 ns, canceller/filter/commit_writing$_DFFE_PN0P_/Q to core_regs/sample_count[18]$_DFFE_PN0P_/D

``scripts/failing_paths.tcl`` (``GRADE=80mhz``, ``MODE=func_a``, sign-off's
slow-corner parasitics) was run on rel-20's database after ``make signoff``.
It finds no failing endpoint, and gives the two SRAM read stages::

   SRAM read, first stage (SRAM output to read register)
   canceller/delay_buffer/bank[1].read_data[2]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_2)   14.784   13.455    1.329 (MET)
   SRAM read, second stage (read register onward)
   canceller/lms/lane[0].mac/mult_qq/product[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   15.168   13.984    1.183 (MET)

The half-cycle stage keeps 1.329 ns against the specification's 0.5 ns
margin. Worst hold is +0.082 ns at the fast corner in ``shift``
(``s_axi_wdata[27]`` against ``scan_clk``), at both grades.

Against release 1.2
-------------------

Release 1.2's figures are eco-d's (``eco_d.rst``). Slack in ns,
slow / typical / fast, worst over each mode's paths.

Every item of both sign-off reports, apart from folder names in their texts,
is equal to grade-b's, and so are the recorded figures apart from the RTL
simulation's time (8.8 against 9.3 s). The table is therefore grade-b's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 75 MHz
     - rel-20 at 75 MHz
     - rel-20 at 80 MHz
   * - Setup ``func_a``
     - +0.561 / +3.748 / +4.605
     - +1.176 / +3.798 / +4.585
     - +0.343 / +3.381 / +4.168
   * - Setup ``func_b``
     - +3.342 / +5.415 / +6.199
     - +3.442 / +5.481 / +6.199
     - +3.442 / +5.481 / +6.199
   * - Setup ``shift``
     - +6.141 / +7.992 / +8.707
     - +6.357 / +8.130 / +8.809
     - +6.357 / +8.130 / +8.809
   * - Hold ``func_a`` and ``func_b``
     - +0.449 / +0.234 / +0.123
     - +0.448 / +0.224 / +0.120
     - +0.448 / +0.224 / +0.120
   * - Hold ``shift``
     - +0.567 / +0.243 / +0.123
     - +0.282 / +0.166 / +0.083
     - +0.282 / +0.166 / +0.083
   * - Clock insertion, ``func_a``
     - 3.628 / 2.013 / 1.338
     - 3.687 / 2.047 / 1.358
     - same layout
   * - Clock insertion, ``func_b``
     - 3.618 / 2.007 / 1.334
     - 3.686 / 2.046 / 1.357
     - same layout
   * - Clock insertion, ``shift``
     - 3.778 / 2.122 / 1.415
     - 4.016 / 2.246 / 1.489
     - same layout
   * - Clock skew, every mode
     - 0.593 / 0.310 / 0.183
     - 0.553 / 0.301 / 0.182
     - same layout
   * - Worst slew, slow
     - 0.344 ns
     - 0.457 ns (SRAM address pin, limit 0.75)
     - same layout
   * - Worst SRAM output load, slow
     - 21.0 fF
     - 14.1 fF (limit 27.6)
     - same layout
   * - Power, typical (estimate)
     - 128.5 mW
     - 129.6 mW
     - 136.8 mW
   * - Static IR drop, ``VDD`` (estimate)
     - 0.43% (7.79 mV)
     - 0.433% (7.80 mV)
     - 0.460% (8.29 mV)
   * - Utilization, fill excluded
     - 49.1%
     - 49.2%
     - 49.2%
   * - Cells at synthesis
     - 102,526
     - 102,526
     - 102,526
   * - Logic cells routed (sign-off's count)
     - not read
     - 99,102
     - 99,102

The clock figures are ``make clock-report`` in ``make signoff`` (80 MHz
constraints, sign-off's parasitics); insertion and skew do not depend on the
period. The ``shift`` insertion is 0.238 ns above release 1.2's, because the
scan clock's path from its pin to the core's test mux has four ``buf_2``
placed by the flow's repair in placement, one more than release 1.2's, and
reaches the mux 0.172 ns later (1.233 against 1.061 ns, read in a one-off
OpenROAD session on both routed databases with sign-off's slow parasitics,
the ``shift`` constraints of the 75 MHz grade). ``shift`` hold, at the AXI
write data inputs against ``scan_clk``, fell with it from +0.123 to
+0.083 ns at fast, inside the limit.

Clock skew and the SRAM clock pins
----------------------------------

The clock report gives 0.553 ns at the slow corner in every mode, 3 ps over
the 0.55 ns closure aim and 47 ps inside the 0.6 ns limit, with the mean at
3.687 ns in ``func_a``, inside the 3.3 to 3.7 ns aim. Its latest sinks are
registers, not SRAM clock pins. A one-off OpenROAD session, not kept in the
repository, read rel-20's database with sign-off's slow parasitics and the
80 MHz ``func_a`` constraints, listed the arrival at every SRAM clock pin and
register clock pin, and traced the latest registers' clock drivers back to
the trunk. It gives:

* The SRAM clock pins arrive at 3.561 to 3.999 ns; the latest is ``clk0``
  of ``bank[2]``.
* Eight registers arrive after 4.0 ns, all port-0 read registers of
  ``bank[0]`` (``port0_read_data[4]``, ``[5]`` and ``[7]`` to ``[12]``).
  Seven of them hang on one leaf, ``clock_leaf_1_south_60`` (4.026 to 4.027 ns), which sits in
  the strip between that SRAM and the south core edge at (330.7, 57.1) um.
* That leaf's rib buffer stands by the spine at (792.6, 954.7) um, so the
  rib runs about 1,360 um. The leaf's input arrives at 3.674 ns and its
  output 0.352 ns later, against 0.335 ns for the next leaf along the same
  edge, which arrives at 3.966 ns.
* The earliest core sinks, LMS window registers, arrive at 3.474 ns, so
  without the registers after 4.0 ns the skew would be 0.525 ns, set by
  ``bank[2]``'s ``clk0``.

So the SRAM clock pins do not make the aim unreachable: one leaf of read
registers at the end of a long rib sets its last 27 ps. A repeater on that
rib, or a leaf nearer the spine, would be the next change; it was not made,
because it means a new layout and another closing run.

What was not run
----------------

* ``signoff lock`` does not run in the clone (no locked files beside it);
  it passes in the project's checkout.
* The layout has no metal fill, and LVS treats the SRAMs as black boxes.
* Global routing still takes ``dout1[2]`` of ``bank[1]`` round the macro
  edge; the ECO stage's repair buffers it (grade-b's record), and the
  detour itself was not removed.
* The netlist testbench's 32-cycle bound was shown failing on mutated RTL,
  not on the routed netlist.
* Mutants: the survivors are release 1.2's (4, 5, 32, 94, 96 and 109 in
  sign-off's numbering), and survivor 32 is equivalent by reasoning only.
