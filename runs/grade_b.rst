grade-b: the 80 MHz layout signed off at both grades
====================================================

grade-b ran the flow from an empty build folder at commit 2ee3359 with
8 threads, in a fresh clone. It carries the clock-tree padding change of
``runs/tree_g80.rst`` (nearest pad, level at the 0.94 quantile) and ran the
ECO stage with repair on and three antenna rounds, set in the environment
(``PCC_ECO_REPAIR=1 PCC_ECO_ANTENNA_ROUNDS=3``), which are the flow's
defaults from commit b418c1c. The first start of the ECO stage was stopped
after its extraction and restarted from the routed database, because the
stage's script had been edited while it ran. The stages up to routing took 1 hour 33 minutes by their logs
(placement 23, global route 25, detailed route 42), and the restarted ECO
stage and the GDS 12 minutes. From the start of synthesis to the GDS took
2 hours 1 minute of wall time, the stopped ECO start included. Sign-off ran on the
routed database with ``--record`` in the same clone at commit b418c1c, first
``signoff/pcc_80mhz.toml`` and then ``signoff/pcc.toml``. Figures that involve
the SRAMs rest on their typical-only views and are estimates.

.. image:: grade_b.png

Verdicts
--------

::

   SIGNOFF PASS pcc_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked files beside it.
The first start of the 80 MHz sign-off failed in 26 checks when the disk
filled up (``OSError 28``). Old build folders were deleted and the run was
started again on the same database, and that run is the one given here.

Worst paths by class
--------------------

At 80 MHz, slow corner, ``func_a`` (sign-off's parasitics)::

   0.343  canceller/filter/commit_writing -> core_regs/sample_count[18]
   0.480  resampler/sample_i_odd[5] -> resampler/multiply_i_odd/product[30]
   0.528  canceller/filter/commit_writing -> canceller/ref_ingest/ready_register

The SRAM read stages, from ``scripts/failing_paths.tcl`` on the same
parasitics::

   SRAM read, first stage (SRAM output to read register)
   canceller/delay_buffer/bank[1].read_data[2]$_DFFE_PP_/D   14.784   13.455    1.329 (MET)
   SRAM read, second stage (read register onward)
   canceller/lms/lane[0].mac/mult_qq/product[21]$_DFF_P_/D   15.168   13.984    1.183 (MET)

The first stage keeps 1.329 ns, over the specification's 0.5 ns margin.
Its worst path is the SRAM output ``dout1[2]`` of ``bank[1]``, whose global
route took a detour along the macro edge (60 fF estimated at global route,
against 27.6 fF allowed). The ECO stage's repair buffered it, and sign-off's
``electrical`` passes. All three of release 1.2's failing classes at 80 MHz
(``runs/grade_r12.rst``) close, the sample counter with 0.343 ns, and no RTL
was changed.

Against release 1.2
-------------------

Release 1.2's figures are eco-d's. Slack in ns, slow / typical / fast.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 at 75 MHz
     - grade-b at 75 MHz
     - grade-b at 80 MHz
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
   * - Power, typical (estimate)
     - 128.5 mW
     - 129.6 mW
     - 136.8 mW
   * - Static IR drop, ``VDD``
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

The ``shift`` hold figures are the AXI write data inputs against ``scan_clk``
(``s_axi_wdata[27]`` at +0.083 ns at fast), inside the limit. The clock
figures are ``make clock-report`` with the 80 MHz constraints and sign-off's
parasitics; insertion and skew do not depend on the period. The ``shift``
insertion is larger by the scan clock's own path to the test mux. The worst
slew at slow is 0.457 ns at an SRAM address input (``capture`` ``addr0[4]``,
held to the constraints' 0.75 ns), and the worst SRAM output load is 14.1 fF
against 27.56 fF (eco-d: 0.344 ns and 21.0 fF).

Clock tree
----------

The mean insertion delay at the slow corner is 3.687 ns in ``func_a``
(3.474 to 4.027), inside the 3.3 to 3.7 ns closure aim by 13 ps, and the skew
is 0.553 ns in every mode, 3 ps over the 0.55 ns aim and 47 ps inside the
0.6 ns limit. The report names the latest sinks, the port-0 read registers
of ``bank[0]`` between that SRAM and the west core edge (4.026 ns), and the
earliest, LMS window registers (3.474 ns)::

   func_a  slow     clk_a     core      6526   3.687   3.474   4.027   0.553  PASS
   edge    func_a  slow     latest   canceller/delay_buffer/bank[0].port0_read_data[8]$_DFFE_PP_/CLK at 4.026 ns
   clock_tree_report: func_a skew 0.553 ns at slow, over the closure aim of 0.55 ns

The tree stage had estimated 3.843 and 0.519 ns, so routing took 0.156 ns off
the mean and added 0.034 ns to the skew. Meeting 0.55 ns with the mean inside
3.7 ns needs the two west SRAMs' port-0 sinks earlier, by a tree branch of
their own or with the macros turned, since lifting the early sinks lifts the
mean (t1 in ``runs/tree_g80.rst``). That was not tried.

Netlist runs
------------

On the routed netlist, in the same clone, ``make netlist-runs``::

   progress: clk_a period 12.500 ns, aclk period 25.000 ns, shortest core clock phase allowed 6.2500 ns
   result: 1600 samples, 753 outputs checked, 0 output errors, 4 catch-up bursts, 4 outputs given during switch_pause
   result: 753 latencies measured, largest 17 cycles
   CLOCK-SWITCH PASS
   progress: clk_a period 13.333 ns, aclk period 26.666 ns, shortest core clock phase allowed 6.6665 ns
   CLOCK-SWITCH PASS
   FOUR-STATE PASS (12.5 and 13.333 ns)
   progress: seed 1, chain lengths 933 930 928 928 928 928 923 344, 1189 shift cycles at 40.0 ns
   SCAN-SHIFT PASS (12.5 and 13.333 ns)

The four drain windows gave one output each, at 11, 17, 13 and 17 cycles, at
both periods. The footprint check passed (1,642 items, no difference), and
so did the floorplan check and the cell count (102,526, +4.6% against the
plan).

What was not run
----------------

``make signoff`` as one command from an empty ``build/`` was not run on this
layout: the flow, the two sign-off runs and the scripts ran as separate
commands in one clone. From their times the whole target would take about
3 hours 20 minutes (flow 2 h 1 min, the 80 MHz sign-off 31 min beside the
netlist runs, the 75 MHz sign-off 34 min, then the clock report and views
about 12 min). ``signoff run --release`` ran for both grades after
the two sign-off runs had recorded their figures, each with its own output
folder, on the same database::

   SIGNOFF PASS pcc_80mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``--release`` refuses ``--record`` in the same run ("write it in a run of
your own"), so ``make release`` follows ``make signoff``.
