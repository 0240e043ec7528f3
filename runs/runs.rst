Runs
====

Each row is one flow run on the full design. Slack is at the slow corner
(ss, 1.60 V, 100 C) with placement parasitics, in ``func_a``, read with the
mode's own constraints in a fresh OpenSTA session. Clocks are ideal at
placement and propagated after the trial tree. Figures that involve the SRAMs
rest on their typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - trial-a
     - ``-noabc``, ABC delay script, no adder map
     - placement
     - 154,955
     - +1.12
     - 0
     - +0.20
     - not routed
     - not routed
     - 0.89
   * - trial-k
     - kit full-adder cells, ABC default script
     - placement
     - 55,155
     - -5.92
     - -5,591
     - not read
     - not routed
     - not routed
     - 0.58
   * - trial-b
     - ``-booth``, ABC delay script, no adder map
     - placement
     - 98,178
     - +0.21
     - 0
     - +0.21
     - not routed
     - not routed
     - 0.60
   * - trial-b tree
     - as trial-b
     - trial clock tree and repair
     - 98,178
     - +0.01 (flow's own figure)
     - 0
     - +0.15 (flow, slow and fast together)
     - not routed
     - not routed
     - 0.73 placed
   * - place-c
     - as trial-b; outline for 45%, switch beside the clock pins
     - trial clock tree and repair
     - 98,183
     - -0.18 at placement, -0.01 after the tree (flow)
     - not read
     - +0.36 at placement, +0.15 after the tree (flow)
     - not routed
     - not routed
     - 0.731 placed

Placed slack of trial-b by mode at the slow corner, setup and hold:
``func_a`` +0.21 and +0.21 ns, ``func_b`` +2.83 and +0.21 ns, ``shift`` +6.00
and +0.49 ns, with no negative TNS in any mode. Place-c at placement:
``func_a`` -0.18 and +0.36 ns, ``func_b`` +2.95 and +0.36 ns, ``shift``
+5.79 and +0.52 ns.

The run records are in ``trial_netlist.rst``.

Routed runs
-----------

Sign-off's figures with extracted parasitics: setup at the slow corner and
hold at the fast corner, worst over the three modes. Clock figures are from
``make clock-report`` at the slow corner. Records are in ``routed.rst``,
``route_f.rst``, ``route_g.rst``, ``tree_g.rst``, ``grt_g.rst``,
``tree_h.rst``, ``route_h.rst``, ``eco_access.rst`` and ``route_i.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Logic cells
     - Setup (ns)
     - Hold (ns)
     - Clock mean / skew (ns)
     - Overflow
     - DRC, LVS
     - Verdict
   * - route-a
     - tree builder's own
     - 95,178
     - +0.31
     - -0.79 (``shift`` output hold)
     - 6.87 / not read (sign-off's mean)
     - 0
     - DRC clean, LVS failed on missing fill
     - FAIL
   * - route-c
     - spine, aclk tree by the tree builder
     - 98,605
     - +0.36
     - +0.04
     - 4.60 / 0.71
     - 0
     - clean
     - FAIL (crossings, electrical, clocks, antenna)
   * - route-d
     - spine, own padded aclk tree, margin repair at global route
     - 98,605
     - +0.51
     - +0.09
     - 4.57 / 0.73
     - 0
     - clean
     - FAIL (antenna, clocks, electrical open; 26 checks pass)
   * - route-e
     - as route-d, leaves bounded in size, buffers on ``clk_a`` and ``clk_b``
     - 98,605
     - +0.64
     - +0.11
     - 4.77 / 0.76
     - 0
     - clean
     - FAIL (antenna and electrical open; clocks pass; 26 checks pass)
   * - route-f
     - inverter trunk, spine driver a column pair, ribs bounded in load
     - 98,605
     - -0.05 (one SRAM read path, estimate)
     - +0.11
     - 3.86 / 0.35
     - 0
     - clean
     - OPEN (slack and electrical open; 27 checks pass)
   * - route-g
     - one spine driver a column, pads to the 97th percentile, ``mux2_8`` at
       the switch; frozen RTL with bank-side read registers and drain window
     - 98,946
     - +0.47
     - +0.14
     - 3.72 / 0.63 (skew fails)
     - 0
     - clean
     - FAIL (clocks: clock-pin slew 151.6 ps; slack: a stale pending row;
       electrical open: 2 slew pins; 25 checks pass)
   * - route-g-eco
     - route-g's routed database; ECO repair of 43 slew misses and a split of
       3 clock leaves
     - 98,946 and 50 cells changed
     - not read
     - not read
     - not read
     - not read
     - 2,978 shorts after rerouting, stopped (DRT-1231, DPL-0036)
     - not run
   * - route-h, first attempt
     - ribs round a macro on the side nearest the centre, ``buf_16`` leaves of
       20 sinks, ``buf_8`` port buffers, pad slack 0.10; stitch after the SRAM
       read registers move; 40% slew margin at global route
     - not read
     - not read
     - not read
     - 3.81 / 0.56 (tree stage, placement parasitics)
     - 0
     - not run
     - stopped at detailed route: ``aclk`` leaves at 0.9 ns slew
   * - route-g-eco-access
     - route-g's routed database; ECO repair on, nets cut over their pins freed
     - 98,946 and the ECO's changes
     - not read
     - not read
     - not read
     - 0
     - 0 router violations, 0 antenna violations; sign-off not run
     - not run
   * - route-h
     - as the first attempt, ``aclk`` leaves of 26 sinks within 160 um
     - 112,867 (buffers, inverters, gates and flops; route-g 112,315 by
       the same count)
     - +0.60
     - +0.12
     - 3.63 / 0.591
     - 0
     - clean
     - FAIL on the stale pending rows only (26 checks pass); PASS (28 checks)
       after the list was emptied, same build
   * - route-i
     - as route-h; one ``make signoff`` at commit 59c599f from an empty
       ``build/``
     - 112,867 (DEF identical to route-h's)
     - +0.60
     - +0.12
     - 3.63 / 0.591
     - 0
     - clean
     - PASS (28 checks), and every step of ``make signoff`` passed
   * - eco-a
     - route-i's routed database; clip-flag ECO with its own STATUS decode
     - 51 cells added
     - +0.02
     - +0.12
     - not read
     - 0
     - 2 antenna violations left; equiv fails on 2 registers; 64 slew pins
     - not run in full (equiv, electrical fail)
   * - eco-b
     - as eco-a, repair on every tapped start net
     - 75 cells added at placement
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - stopped at placement, over the 60-cell goal
   * - eco-c
     - ECO on the shared clear net, read select and enable
     - 56 cells added
     - +0.01
     - +0.12
     - placed 3.63 / 0.589 (own extraction)
     - 0
     - clean antennas; electrical fails on one held net
     - not run in full (electrical fails)
   * - eco-d
     - ECO as in release 1.2; ``make signoff`` in a build that rebuilt
       release 1.1 from empty
     - 53 cells added, 0 moved or removed; 414 nets rerouted
     - +0.56
     - +0.12
     - 3.63 / 0.593
     - 0
     - clean
     - ECO PASS (29 checks) and release 1.1 PASS (29 checks); every step of
       ``make signoff`` passed in its third pass

80 MHz grade
------------

Sign-off's figures at 80 MHz (``signoff/pcc_80mhz.toml``): setup at the slow
corner in ``func_a`` and hold at the fast corner, worst over the three modes.
Clock figures are from ``make clock-report`` at the slow corner in
``func_a``. Records are in ``grade_r12.rst``, ``grade_a.rst``, ``tree_g80.rst``,
``grade_b.rst`` and ``rel_20.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Logic cells
     - Setup (ns)
     - Hold (ns)
     - Clock mean / skew (ns)
     - Overflow
     - DRC, LVS
     - Verdict
   * - grade-r12
     - release 1.2's routed database timed with the 80 MHz constraints
     - release 1.2's
     - -0.272 (6 endpoints, three classes)
     - not read
     - release 1.2's
     - release 1.2's
     - release 1.2's
     - not run
   * - grade-a
     - synthesis and repairs at 12.5 ns, release 1.2's flow otherwise
     - 99,102
     - +0.110 (a detoured SRAM read net)
     - +0.060 (``shift``)
     - 3.610 / 0.602
     - 0
     - clean
     - FAIL (electrical: 18 slew pins, one SRAM output at 41.8 fF; record:
       no row yet; 27 checks pass)
   * - grade-a-eco
     - grade-a's routed database through the ECO stage with repair on
     - 99,102 and 25 cells changed
     - +0.210
     - not read
     - not read
     - 0
     - 0 router violations
     - electrical, parasitics and slack pass (``--only``)
   * - grade-b
     - tree pads nearest the shortfall, level at the 0.94 quantile; ECO
       repair and three antenna rounds on
     - 99,102
     - +0.343 (sample counter); +1.176 at 75 MHz
     - +0.083 (``shift``, AXI write data)
     - 3.687 / 0.553
     - 0
     - clean
     - PASS at 80 MHz (28 checks) and at 75 MHz (28 checks)
   * - rel-20
     - ``make signoff`` from an empty ``build/`` at commit 90fd4bb, 8
       threads, one command (2 h 51 min); release 2.0
     - 99,102 (layout equal to grade-b's)
     - +0.343; +1.176 at 75 MHz
     - +0.083 (``shift``, AXI write data)
     - 3.687 / 0.553
     - 0
     - clean
     - PASS at 80 MHz (28 checks) and at 75 MHz (28 checks), every step of
       ``make signoff`` passed; ``--release`` PASS at both (29 checks)
   * - spares-a
     - release 2.1's flow in stages from the working tree before b27254e:
       ``ID``, held revision ties, 215 spare groups, the SRAM edge rows
       closed at global route
     - not counted
     - -0.350 at global route (flow's estimate)
     - not read
     - 3.898 / 0.518 placed (0.718 with rib repeaters, rejected)
     - 0
     - not run
     - not signed off; floorplan check FAIL (8 repair buffers beyond 200 um);
       the trial's ``frozen`` and ``equiv`` tried (``spares_a.rst``)
   * - rel-21
     - ``make signoff`` from an empty ``build/`` at de23fc7, 8 threads, then
       twice again from the ECO stage (e3f22e0); release 2.1's first layout
     - 99,041 and 3,824 spares
     - +0.318 (sample strobe); +1.151 at 75 MHz
     - +0.111 (removal), +0.145 hold
     - 3.717 / 0.563
     - 0
     - clean
     - PASS at 80 MHz (28 checks) and at 75 MHz (28 checks) on pass 3;
       ``make signoff`` FAILED on the clock report's mean aim
       (``rel_21.rst``)
   * - rel-21b
     - ``make signoff`` from an empty ``build/`` at c657f4d, 8 threads (the
       tree of tree-i), then twice again from the ECO stage (7615605);
       release 2.1
     - 99,041 and 3,824 spares
     - +0.469 (sample strobe); +1.302 at 75 MHz
     - +0.111 (removal), +0.131 hold
     - 3.688 / 0.510
     - 0
     - clean
     - PASS at 80 MHz (28 checks) and at 75 MHz (28 checks) on pass 3; every
       step of ``make signoff`` passed (``rel_21b.rst``)
   * - rel-21c
     - ``make signoff`` from an empty ``build/`` at 8debf08 (release 2.1's
       flow inputs), 8 threads, one command (3 h 11 min)
     - 99,041 and 3,824 spares (layout equal to rel-21b's)
     - +0.469 (sample strobe); +1.302 at 75 MHz
     - +0.111 (removal), +0.131 hold
     - 3.688 / 0.510
     - 0
     - clean
     - PASS at 80 MHz (28 checks) and at 75 MHz (28 checks), every step of
       ``make signoff`` passed; ``--release`` PASS at both (29 checks)
       (``rel_21c.rst``)
   * - tree-j
     - 17 tree trials on release 2.1's placement (f7384d7), tree stage only,
       placement parasitics; far spine drivers split north and south,
       ``buf_16`` on ribs to far leaves, ``dlclkp_1`` clock gates
     - release 2.1's
     - not read
     - not read
     - latest flop 4.136 to 4.039, skew 0.473 to 0.361 (estimates)
     - not routed
     - not routed
     - set release 3.0's tree (``tree_j.rst``)
   * - rel-30
     - release 3.0's RTL (daf1c47) placed from an empty ``build/``, then
       ``make signoff`` from the tree stage at 38d1559, 8 threads; flow inputs
       of 3385725
     - 97,304 and 3,648 spares
     - +0.485 (reference written test); +1.318 at 75 MHz
     - +0.127 (removal), +0.139 hold
     - 3.622 / 0.384, every flop 3.435 to 3.812
     - 0
     - clean
     - SIGNOFF OPEN at 80 MHz (24 passed) and SIGNOFF OPEN (24 passed) at 75 MHz, open on the
       starved-burst miss; netlist runs timed out beside the sign-off and were
       run again (``rel_30.rst``)
   * - rel-40
     - the idle-gap recompute's old echoes (605bf4c), ``make signoff`` from an
       empty ``build/``, 8 threads
     - 96,700 and the spares
     - +0.411; +1.244 at 75 MHz
     - +0.080
     - flops 3.41 to 3.80, skew 0.372
     - 0
     - clean
     - SIGNOFF FAIL at both grades on gatesim's ``commits`` run alone, which
       showed a skipped pass starting on a stale written check; not a release
       (``rel_40.rst``)
   * - rel-41
     - the mends of 1bb7e9d and 896cc9c, ``make signoff`` from an empty
       ``build/``
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - stopped in detailed routing when the adder-tree pass was mended in
       0a351e6 (``rel_40.rst``)
   * - rel-42
     - release 4.0's RTL (0a351e6), ``make signoff`` from an empty ``build/``,
       resumed at global routing in the next session; ECO stage of f1aa8b0
       (weak cells of nearly failing paths given the next drive), 8 threads
     - 97,021 and the spares
     - -0.157 (19 LMS endpoints); +0.676 at 75 MHz
     - +0.116
     - 3.631 / 0.428, every flop 3.397 to 3.835
     - 0
     - clean
     - SIGNOFF FAIL at 80 MHz on setup alone (27 passed); SIGNOFF PASS at
       75 MHz (28 passed); release 4.0's layout (``rel_40.rst``)
   * - rel-50
     - release 5.0's RTL (d9d3732), ``make signoff`` from an empty ``build/``;
       the ECO stage at f039e4f (slow-corner extraction, cells moved off the
       held ties), 8 threads
     - 97,987 and the spares
     - +0.186; +1.019 at 75 MHz
     - +0.124
     - 3.630 / 0.521, 7 flops at 3.902 to 3.904 (over the band)
     - 0
     - clean
     - SIGNOFF PASS at 80 MHz and at 75 MHz (28 passed each); clock
       report FAIL on 7 flops (``rel_50.rst``)
   * - rel-50, third pass
     - rel-50's routed database; the ECO stage at 8ee16fa, which gives
       ``buf_16`` to two spine drivers whose latest pin came within 0.1 ns of
       the band's top, 8 threads
     - 97,987 and the spares
     - +0.274; +1.107 at 75 MHz
     - +0.124
     - 3.654 / 0.436, every flop 3.483 to 3.851
     - 0
     - clean
     - SIGNOFF PASS at 80 MHz and at 75 MHz (28 passed each); every step of
       ``make signoff`` passed; release 5.0's layout (``rel_50.rst``)
