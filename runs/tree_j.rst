tree-j: every flop inside the insertion-delay band
==================================================

The requirements give the insertion delay from the clock pin to the flops as
3.5 +/- 0.4 ns in modes A and B. Release 2.1's clock report judged only the
mean of the sinks (3.688 ns in ``func_a`` at the slow corner), while its sinks
ran from 3.509 to 4.019 ns. ``scripts/clock_tree_report.tcl`` now fails on any
flop outside 3.1 to 3.9 ns in ``func_a`` or ``func_b`` at the slow corner and
lists each one, and it lists the SRAM clock pins' span beside it. This record
gives the tree trials that set release 3.0's tree. They are the three
attempts on the band: moving or repeating the far spine drivers (B, C),
splitting the far spine drivers and speeding the long ribs (D to N), and
sizing down the switch's clock gates (O to Q).

What set the latest sinks
-------------------------

Read from trial A's tree (release 2.1's settings) with placement parasitics
in ``func_a`` at the slow corner, by ``report_checks -format
full_clock_expanded`` through the latest clock pin.

.. code-block:: text

   clock_trunk_2/Y (clkinv_16)               12   0.340 pF  slew 0.342  +0.424   2.116
   clock_spine_west_4/X (clkbuf_16)          19   0.423 pF  slew 0.642  +0.826   2.942
   clock_rib_1_south_72/X (clkbuf_16)         1   0.246 pF  slew 0.384  +0.790   3.732
   clock_leaf_1_south_72/X (buf_16)           5   0.069 pF  slew 0.131  +0.391   4.123
   bank[0].port0_read_data[9]/CLK                                      +0.012   4.135

The far spine driver carries about 1.2 mm of spine wire and 19 rib buffers,
and gives a 0.64 ns edge. The rib buffer then drives a 1.1 mm rib alone. The
first 2.1 ns, the switch and the trunk, are common to every sink.

Trials
------

Each trial ran the tree stage alone (``do-cts``, 4 threads) on release 2.1's
placement, rebuilt at f7384d7 with 8 threads on this machine, and was measured
by ``scripts/clock_tree_report.tcl`` in ``func_a`` at the slow corner with
placement parasitics, in ns. On rel-21 and rel-21b this estimate read the mean
about 0.17 ns and the latest sink 0.12 to 0.16 ns above the routed figures
(tree-i record).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from release 2.1's tree
     - Mean
     - Earliest flop
     - Latest flop
     - Skew
   * - A
     - none
     - 3.859
     - 3.662
     - 4.136
     - 0.473
   * - B
     - far spine drivers (column offsets 3 to 5) repeated at their columns
     - 4.164
     - 3.924
     - 4.630
     - 0.705
   * - C
     - spine drivers half way to their nearest column
     - 3.909
     - 3.728
     - 4.228
     - 0.500
   * - D
     - north and south ribs on drivers of their own, offsets 3 to 5
     - 3.830
     - 3.629
     - 4.120
     - 0.491
   * - E
     - as D, every offset
     - 3.877
     - 3.716
     - 4.170
     - 0.454
   * - F
     - as D, offsets 4 and 5
     - 3.812
     - 3.650
     - 4.099
     - 0.449
   * - G
     - as F, with ``buf_16`` far spine drivers and ``buf_16`` ribs to leaves over 900 um
     - 3.895
     - 3.725
     - 4.112
     - 0.387
   * - L
     - as F, with ``buf_16`` ribs to leaves over 900 um
     - 3.853
     - 3.694
     - 4.056
     - 0.361
   * - O
     - as L, with ``dlclkp_1`` clock gates in the switch
     - 3.836
     - 3.677
     - 4.039
     - 0.361
   * - Q
     - the flow's new defaults (O's settings)
     - 3.836
     - 3.677
     - 4.039
     - 0.361

Trials H (G from offset 3), I (``buf_16`` long ribs alone), J and K (G with
the padding level at the 0.80 and 0.85 quantiles), M and N (L from offsets 2
and 3) and P (O at the 0.80 quantile) fall between the rows above, and none
brought the latest flop below O's 4.039 ns.

What the trials show
--------------------

- A repeater or a driver moved out along the spine does not lighten the far
  spine: the wire only moves to the trunk's last inverter, which then slows
  every sink, and the padding follows (B, C).
- Separate drivers for the north and south ribs of the two far column groups
  take 0.05 ns off the far spine stage. Splitting nearer groups loads the
  trunk's last inverter with more inputs and gives nothing (D, E, M, N).
- ``buf_16`` is about 70 ps faster than ``clkbuf_16`` at the same load and
  edge at the slow corner, but its input is 1.8 times heavier, so it pays on
  the few ribs that reach a far leaf and not on the spine drivers, whose inputs
  load the trunk (G against L).
- ``dlclkp_1`` in the switch's clock gates, which drive one OR input each,
  takes 0.017 ns off every sink (O).
- The latest flops are now the LMS engine's capture-bank address registers
  at the end of a 1 mm rib in column 8, north. Each further step needs the
  tree's structure changed, for example a second spine level, which was not
  tried.

O's settings are the flow's defaults from commit 3f4cbd1 (``PCC_SPINE_SPLIT``
4, ``PCC_LONG_RIB_CELL`` ``buf_16`` and ``PCC_CLOCK_GATE_CELL`` ``dlclkp_1``, set
in ``flow/clock_tree.tcl``). From the estimate less rel-21b's offsets, a
routed tree should give a mean of about 3.67 ns and a latest flop of about
3.90 to 3.92 ns at the slow corner in ``func_a``, on the edge of the band. The
routed figures are in the rel-30 record.
