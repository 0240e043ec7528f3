route-g: the closing run on the frozen RTL
==========================================

route-g is ``make signoff`` (8 threads) on the frozen RTL with the bank-side
read registers (F1) and the drain window (S6), and with the flow fixes of
tree-g and grt-g. It started from a fresh clone of commit 601bc40 with an
empty ``build/``. Figures are sign-off's unless a make target is named. Paths
and power that touch the SRAMs rest on their typical-only views and are
estimates.

How it ran
----------

The first attempt stopped at the placement check at the end of global
routing::

   [WARNING DPL-0005] Overlap check failed (1).
    clock_mux/reset_b/_5_ (sky130_fd_sc_hd__nand2_2) overlaps clock_mux/reset_a/_4_ (sky130_fd_sc_hd__inv_1)
   [ERROR DPL-0033] detailed placement checks failed.

The tree stage holds the clock switch's cells in place, and the second slew
repair sized one of them up into its neighbour, which legalization could not
move. The hook now frees the switch's cells before each repair and before
the last legalization (commit 5cdfc62). ``make signoff`` was then run again in
the same clone and build. Synthesis, floorplan, placement and the clock tree
were up to date by content and were not run again, and global routing onwards
ran anew. Stages took 19 minutes (global route), 50 (detailed route, no
antenna round needed), 1 (ECO stage, renaming only) and 4 (finishing).

Sign-off verdict
----------------

``SIGNOFF FAIL``: 25 checks passed, ``slack`` and ``clocks`` failed and
``electrical`` was open. The misses were these:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - slack
     - ``nothing fails under the pending row pcc:slack:setup/func_a/ss_100C_1v60: remove the row``
     - Setup met in every mode and corner, and the row for route-f's miss had
       been left in the pending list.
   * - clocks
     - ``slew/func_a/tt_025C_1v80: 151.59 ps (at most 150),
       canceller/filter/quad[4].tap[0].value[19]$_DFFE_PN0P_/CLK; 15 of 6856
       pins over`` (the same in ``func_b`` and ``shift``)
     - Two clock leaves of 25 sinks each (``clock_leaf_5_south_299`` and
       ``_300``) with long wires to their sinks.
   * - electrical
     - ``slew/func_a/ss_100C_1v60: 2 pins over; worst
       canceller/delay_buffer/bank[1].port0_read_data[12]$_DFFE_PP_/SCD 0.785
       ns (at most 0.75), canceller/lms/wire22703/A 0.7506 ns``
     - A scan-chain net to a new bank-side register, and one repair buffer's
       input 0.6 ps over.

Route-f's 87 slew misses on diode-loaded nets and its eight unbuffered
``scan_out`` ports are gone, and no antenna, DRC or LVS error is left.

The project's own steps: the cell count passed (102,373 against about
98,000), and so did the floorplan check, the four-state run, the scan shift
run (8 chains) and the clock-switching run (753 of 753 outputs, largest
latency 17 cycles; the four drain windows gave one output each, at 11, 17, 13
and 17 cycles). ``make signoff`` skipped the clock report, the views and the
picture, because they depended on sign-off's verdict. They were run by hand
afterwards on the same database, and the Makefile now runs them whatever the
verdict. ``make clock-report`` failed on skew:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Mean (ns)
     - Min (ns)
     - Max (ns)
     - Skew (ns)
   * - ``func_a``, slow
     - 3.722
     - 3.505
     - 4.133
     - 0.627 (fails 0.6)
   * - ``func_b``, slow
     - 3.724
     - 3.508
     - 4.135
     - 0.627 (fails 0.6)
   * - ``shift``, slow
     - 3.830
     - 3.614
     - 4.241
     - 0.627 (fails 0.6)
   * - ``func_a``, typical
     - 2.068
     - 1.940
     - 2.305
     - 0.365
   * - ``func_a``, fast
     - 1.377
     - 1.295
     - 1.517
     - 0.222

The mean fell from 3.86 ns (route-f) to 3.72 ns, just over the 3.7 ns that
centring aims at and inside the 3.5 +/- 0.4 ns target. The latest sinks are
those of the same slow leaves that broke the clock-pin slew, so the skew
comes from them too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-f
     - route-g
   * - Setup at slow, ``func_a`` / ``func_b`` / ``shift`` (ns)
     - -0.050 / +1.644 / +5.547
     - +0.474 / +3.166 / +6.151
   * - Setup at typical (ns)
     - +2.708 / +4.390 / +7.668
     - +3.605 / +5.289 / +7.991
   * - Setup at fast (ns)
     - +3.889 / +5.567 / +8.550
     - +4.466 / +6.144 / +8.708
   * - Hold at fast (ns)
     - +0.112 / +0.112 / +0.115
     - +0.140 / +0.140 / +0.142
   * - Hold at slow (ns)
     - +0.382 / +0.383 / +0.398
     - +0.448 / +0.448 / +0.562
   * - Slew misses at slow
     - 87 pins, worst 1.006 ns
     - 2 pins, worst 0.785 ns
   * - Clock-pin slew at typical
     - 145.1 ps
     - 151.6 ps (15 pins over 150 ps)
   * - Insertion delay at slow, ``func_a`` (ns)
     - 3.857
     - 3.722
   * - Skew at slow, SRAM clock pins included (ns)
     - 0.353
     - 0.627
   * - IR drop, VDD / VSS
     - 0.36% / 0.36%
     - 0.378% (6.8 mV) / 0.372% (6.7 mV)
   * - Power, typical (SRAMs, estimate)
     - 117.1 mW (50.2)
     - 120.2 mW (50.2)
   * - Cells at synthesis (sign-off's count) / logic cells routed
     - 102,013 / 98,605
     - 102,366 / 98,946
   * - Utilization
     - 48.4%
     - 48.6%

Worst setup paths
-----------------

The ten worst endpoints per mode at the slow corner, from
``scripts/worst_paths.tcl`` on the routed database with sign-off's slow
parasitics and the modes' own constraints (derates included).

route-f, ``func_a``: seven of the ten end at lane or LMS read registers fed
straight from an SRAM output across the channel::

   bank[1] dout1[7] -> lane[2].data[7]              -0.050
   bank[1] dout1[7] -> lane[1].data[7]               0.027
   bank[0] dout1[5] -> lane[2].data[5]               0.295
   bank[0] dout1[5] -> lane[1].data[5]               0.348
   bank[0] dout0[7] -> lms_read_data[7]              0.500
   bank[0] dout0[9] -> lms_read_data[9]              0.521
   bank[1] dout1[7] -> lane[3].data[7]               0.616
   lms/state[2] -> filter/quad[6].tap[0].value[16]   0.633
   bank[0] dout1[3] -> lane[2].data[3]               0.643
   filter/revoke_pending -> core_regs/sample_count[26]  0.647

route-g, ``func_a``: every one of the ten is a tap update in the filter, and
no SRAM read is among them::

   filter/lane[2].mac/tap_value[18] -> filter/quad[6].tap[2].value[27]  0.474
   filter/lane[2].mac/tap_value[18] -> filter/quad[2].tap[2].value[27]  0.479
   filter/lane[2].mac/tap_value[18] -> filter/quad[0].tap[2].value[27]  0.479
   filter/lane[2].mac/tap_value[18] -> filter/quad[6].tap[2].value[17]  0.487
   filter/lane[2].mac/tap_value[18] -> filter/quad[4].tap[2].value[27]  0.498
   filter/lane[2].mac/tap_value[18] -> filter/quad[3].tap[2].value[27]  0.501
   filter/lane[2].mac/tap_value[17] -> filter/quad[3].tap[2].value[26]  0.507
   filter/lane[2].mac/tap_value[18] -> filter/quad[5].tap[2].value[27]  0.515
   filter/lane[2].mac/tap_value[18] -> filter/quad[1].tap[2].value[27]  0.515
   filter/lane[2].mac/tap_value[18] -> filter/quad[2].tap[2].value[17]  0.520

route-f, ``func_b``: the same SRAM reads as in ``func_a``, from +1.644 ns
(``bank[1] dout1[7] -> lane[2].data[7]``) to +2.398 ns. route-g, ``func_b``:
the worst is the bank-side register ``bank[1] dout1[12] ->
bank[1].read_data[12]`` at +3.166 ns (half a 16.667 ns cycle), then the same
nine tap updates as in ``func_a`` from +3.808 to +3.849 ns.

``shift`` in both runs: the crossings of the clock switch's own flops
(``clock_a_active -> other_sync_b/meta`` and the like), then ``core_rst_n`` to
reset synchronizers. route-f +5.547 to +7.003 ns, route-g +6.151 to +6.759 ns.

What followed: route-g-eco
--------------------------

The last three misses were taken to the ECO stage, on a copy of route-g's
build with the repair switched on: slew repair on the stage's own extraction
with a 20% margin, and a split of each clock leaf whose sinks came over 140 ps
at the typical corner, new cells legalized a site clear of their neighbours.
Its extraction found the same leaves and the slew misses::

   eco: 3 clock leaves with sinks over 0.140 ns at the typical corner: clock_leaf_5_south_299 clock_leaf_5_south_300 clock_leaf_4_south_224
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0039] Resized 27 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 16 nets.
   [INFO RSZ-0098] No setup violations found
   eco: 50 cells added, resized or reconnected, 1094 nets to reroute

A first try of this run connected the new leaves' supplies early, which
marked 6,701 cells as changed, and was stopped. The run above rerouted and
stopped at a reset pin, as on route-e and route-f::

   [ERROR DRT-1231] Pin canceller/filter/quad\[7\].tap\[2\].value\[26\]$_DFFE_PN0P_/RESET_B does not have access point
   eco: attempt 1 found 1 pins without access; 22 wires around them freed
   [ERROR DRT-1231] Pin axi_regs/s_axi_rdata\[16\]$_DFFE_PN0P_/RESET_B does not have access point
   [ERROR DRT-1231] Pin canceller/filter/quad\[4\].tap\[2\].value\[14\]$_DFFE_PN0P_/RESET_B does not have access point
   eco: attempt 2 found 3 pins without access; 69 wires around them freed
   [INFO DRT-0199]   Number of violations = 2978.
   [ERROR DPL-0036] Detailed placement failed.

The flop in the first stop is a sink of a split leaf. Its cell was not moved
and its reset net was not rerouted, so the router's new access search on the
cell, with the neighbours' routed wires in place, found no access point for
the reset pin that the first detailed routing had reached. Freeing the small
nets around it did not help, and freeing its reset net brought other reset
pins into the same state and left 2,978 shorts after 64 rounds. The padding of
new cells did not prevent it. The cause was read this far and not further:
the fix belongs before detailed routing (smaller leaves at the clock-tree
stage, and slew margin for scan-chain nets), in the next full run. The ECO
repair is switched off again, so that ``make signoff`` rebuilds route-g, and
route-g stands as the closing result with its three misses.
