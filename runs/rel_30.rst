rel-30: release 3.0, the mended RTL on a new layout
===================================================

Release 3.0 carries the RTL mends of commit daf1c47 (settings applied between
passes, LMS groups committed when the pass of the sample before the boundary
starts, subtractions at least 5 cycles apart, a three-entry composite queue,
and each reset taken into the other clock domain through a synchronizer), the
clock tree of the tree-j record (commit 3f4cbd1), and ``ID`` 0x5043_0300. The
function changed, so the layout is new, built by the flow from synthesis.

How it ran
----------

A fresh clone at daf1c47 ran ``make place NUM_CORES=8`` on an empty
``build/`` while the tree trials ran. The clone was then pulled to 38d1559
(the tree of 3f4cbd1, the bench tests) and ran ``make signoff NUM_CORES=8``,
which took synthesis to placement as up to date and ran the tree stage onward.
The commits pulled into the clone during the run changed records, documents,
the bench, the pending rows and the clock report's last line (3385725), none
of them an input of a flow stage. The flow inputs are those of 3385725, so
``make signoff`` from an empty ``build/`` at that commit rebuilds this layout;
that was not run as one command.

Stage times with 8 threads: placement 48 min from synthesis (resizer's
``repair_design`` 20 min), tree 3 min, global route 47 min, detailed route
57 min, ECO stage about 15 min, GDS 6 min. Global and detailed routing ran
beside a CI run with 4 threads and the mutant measurements with 4, and took
about twice rel-21c's time.

Results
-------

Sign-off (``make signoff``'s own runs, ``--record``):

.. code-block:: text

   SIGNOFF OPEN pcc_80mhz (not signed off): 24 passed; open: bench, coverage,
     mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults,
     record
   OPEN  bench        17 of 18 items passed
           fail run/test=settings_latency,revoke_order,close_samples,starved_burst:
           starved_burst: sample 3 has a latency of 30 cycles, over 28
   OPEN  gatesim      22 of 24 items passed (the same run on both netlists)
   OPEN  coverage, mutants: not judged while that run fails
   PASS  slack        69 of 69 items passed
   PASS  drc 3 of 3, lvs 10 of 10, antenna, routing 6 of 6, equiv 6 of 6,
         rtl 7 of 7, crossings 8 of 8, ir 2 of 2, electrical 28 of 28

The lock check is not applicable in the run's clone, which has no locked
limits beside it; ``signoff lock`` passes in the project's checkout (0 of 2
locked files changed). The open items are the pending rows of the starved-burst miss (README, and
``signoff/pending``): the tests run before it in that bench run pass, and
every other run passes on the RTL and on both netlists. The 75 MHz run gave
the same verdict, ``SIGNOFF OPEN pcc (not signed off): 24 passed; open: bench,
coverage, mutants, gatesim``, with setup +1.318 / +3.746 / +4.598 ns in
``func_a`` (slow / typical / fast, the same path), IR drop 0.430% (7.74 mV)
and 127.9 mW; the other modes and the hold figures equal the 80 MHz run's.

Worst slack at 80 MHz, ns, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - rel-30
     - rel-21b
   * - Setup
     - ``func_a``
     - +0.485 / +3.329 / +4.181
     - +0.469 / +3.523 / +4.308
   * - Setup
     - ``func_b``
     - +3.334 / +5.413 / +6.173
     - +3.624 / +5.607 / +6.183
   * - Setup
     - ``shift``
     - +5.842 / +7.832 / +8.594
     - +6.291 / +8.100 / +8.782
   * - Hold, with removal
     - ``func_a``, ``func_b``
     - +0.437 / +0.218 / +0.127
     - +0.384 / +0.190 / +0.111
   * - Hold
     - ``shift``
     - +0.568 / +0.259 / +0.139
     - +0.572 / +0.266 / +0.131

The worst setup path at 80 MHz is ``delay_buffer/written_count[0]`` into
``filter/written_ok`` (+0.485 ns), the filter's new test of the reference
against the delay in force; the sample strobe into the sample counter, release
2.1's worst, no longer leads. The fast corner's worst is a removal check,
``axi_reset_core/q`` into ``handshake/request_data[26]``'s reset (+0.127 ns),
the new path of the AXI reset into the handshake's core side; the worst hold
path is +0.139 ns.

Clock tree (``scripts/clock_tree_report.tcl`` on the routed database with the
80 MHz run's sign-off parasitics, run by hand; ``make clock-report`` in
``make signoff`` then gave the same figures and PASS), core sinks at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Mean
     - Flops
     - SRAM clock pins
     - Skew
   * - ``func_a``
     - 3.622
     - 3.435 to 3.812
     - 3.428 to 3.775
     - 0.384
   * - ``func_b``
     - 3.622
     - 3.435 to 3.811
     - 3.427 to 3.775
     - 0.384
   * - ``shift``
     - 3.990
     - 3.803 to 4.180
     - 3.796 to 4.143
     - 0.384

Every flop lies inside 3.1 to 3.9 ns in ``func_a`` and ``func_b``, with
0.088 ns to spare at the top, and so do the SRAM clock pins, which the report
does not judge. The tree-j estimate (latest flop 4.039 ns on placement
parasitics) was 0.227 ns above the routed figure, more than the 0.12 to
0.16 ns of earlier layouts. Typical: 2.024 ns mean, skew 0.238 ns; fast:
1.346 ns, 0.170 ns. The latest sinks are the filter's tap registers
(``quad[7].tap[0]``), the earliest ``bank[2]``'s ``clk1`` and the LMS
gradient registers. Flop clock-pin slew at typical is 124.56 ps (bar 150).

Other figures at 80 MHz: IR drop 0.457% (8.22 mV) and power 135.0 mW, both
estimates on the SRAMs' typical-only views; 100,664 cells at synthesis and
97,304 logic cells routed; utilization 49.8%; 228 spare groups, 3,648 cells,
4.6% of the other cells' area, every cell under 1 ns of slack within 91 um
of a group and every other within 182 um; 8 scan chains of 929 to 939 flops
and 340 on ``aclk``; DRC 0 and router violations 0.

``make signoff`` ended with ``signoff: FAILED``, on its first netlist step
alone (below). Its other steps passed: both sign-off runs (OPEN as above),
the cell count, the floorplan checks on the placed and routed design, the
spare fault, the footprint check, the picture, the spare list, the clock
report, the hand-off views of both grades and their fault.

What failed or went unchecked
-----------------------------

- The netlist runs of ``make signoff`` failed: the clock-switch run reached
  its 1200 s limit at both periods, at 1,250 of 1,600 samples with no error,
  while the 80 MHz sign-off ran beside it with 8 threads. Run again after
  that with ``make -j 2 netlist-runs NETLIST_TIME_LIMIT=2400`` beside the
  75 MHz sign-off, every netlist run passed at both periods: the clock-switch
  runs took 1,221 s at 13.333 ns and 1,271 s at 12.5 ns (1,600 samples, 753
  outputs, 0 wrong, drain windows 11 to 16 cycles), four-state in 15 to 17 s,
  scan shift in 259 to 278 s over all 8 chains. The clock-switch run now needs
  more than 1200 s, so the limit in ``tb/netlist/netlist.mk`` is 2400 s.
- The clock report's last line had an unclosed string, found by the hand
  run and fixed in 3385725 before ``make clock-report`` ran in ``make
  signoff``.
- ``make release`` was not run: the release bars allow no open item, and the
  starved-burst rows are open.
- Mutants and coverage were not judged by sign-off. On a scratch copy whose
  bench left out only the starved_burst test, sign-off's mutants check caught
  27 of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14),
  and coverage reached 99.1% of lines and 98.8% of branches. Survivors 2, 4,
  31, 94, 97 and 102 change nothing at the ports by reading of the RTL, not by
  proof.
