Clock tree for the 80 MHz layout
================================

The first 80 MHz run, grade-a (commit 545ac86's flow with the tree of release
1.2), built the core tree with a placement-parasitics estimate of 3.785 ns
mean and 0.547 ns skew at the slow corner in ``func_a``. Release 1.1's tree
read 3.81 and 0.557 ns at the same stage and came out at 3.63 and 0.591 ns
routed, so grade-a's tree would miss the 0.55 ns closure aim once routed.

Cause
-----

The earliest sinks sat up to 0.31 ns below the padding level. A leaf was
padded only when the delay of a pad fitted under its shortfall less the
0.10 ns slack, so leaves 0.10 to 0.25 ns early took no pad, and a leaf 0.45
to 0.50 ns early took only the 0.15 ns pad. The latest sinks are the
``clk0`` pins of the two SRAMs by the west core edge (``bank[0]`` and
``bank[2]``, 4.18 ns) and their port-0 read registers (4.13 to 4.15 ns),
which sit between those SRAMs and the core edge, so that their ribs run round
the macros. Padding does not move them.

Fix
---

Each early leaf now takes the pad whose listed delay is nearest to its
shortfall, and a pad that lifts its leaf above the level is stepped down to
the next smaller pad, or removed. The trials ran the tree stage on grade-a's
placement with 3 threads and were read by ``scripts/clock_tree_report.tcl``
in ``func_a`` at the slow corner with placement parasitics. The pads added
0.16 to 0.19 ns (``clkbuf_2``, listed 0.15) and 0.34 to 0.36 ns
(``clkdlybuf4s15_2``, listed 0.40) on average.

.. list-table::
   :header-rows: 1

   * - Trial
     - Pad rule
     - Slack (ns)
     - Level quantile
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - t0 (grade-a)
     - largest pad under the shortfall
     - 0.10
     - 0.97
     - 3.785
     - 3.626
     - 4.174
     - 0.547
   * - t1
     - nearest pad
     - 0.10
     - 0.97
     - 3.889
     - 3.690
     - 4.179
     - 0.489
   * - t2
     - nearest pad
     - 0.13
     - 0.97
     - 3.854
     - 3.657
     - 4.179
     - 0.522
   * - t3
     - nearest pad
     - 0.10
     - 0.94
     - 3.843
     - 3.659
     - 4.179
     - 0.519
   * - t4
     - nearest pad
     - 0.12
     - 0.97
     - 3.865
     - 3.649
     - 4.179
     - 0.530
   * - t5
     - nearest pad
     - 0.10
     - 0.95
     - 3.854
     - 3.657
     - 4.179
     - 0.522

With the latest sinks fixed at the west SRAMs, lifting the earliest sinks
raises the mean. Release 1.1's routed figures were 0.15 to 0.18 ns lower in
mean and 0.035 ns higher in skew than this estimate, so t1 would give about
3.73 ns and 0.52 ns routed, over the 3.7 ns aim, and t3 about 3.69 ns and
0.55 ns. t3's settings went into the flow. The trade between the two aims is
set by the west SRAMs' ``clk0`` pins and port-0 read registers, which would
have to come earlier by a tree branch of their own or a turned macro. Neither
was tried.
