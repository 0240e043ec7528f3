First routed runs
=================

Four runs took the design through routing. Figures are sign-off's unless a
run is named with the flow's own. Paths that touch the SRAMs rest on their
typical-only timing view and are estimates.

route-a: the tree builder's tree, routed
----------------------------------------

The placement of this session (the RTL before the re-centring change) got the
tree builder's own tree and was routed and streamed with the stock flow and
the project's hooks. Global routing had no overflow (24% of the met1 to met4
resources), detailed routing ended with no violation after 28 minutes on 8
threads, and five rounds of antenna repair after it took another 40 minutes.

The whole sign-off run on it gave setup slack at the slow corner of +0.31 ns
(``func_a``), +3.11 ns (``func_b``) and +4.40 ns (``shift``), and hold at the
fast corner of +0.11 ns in both functional modes. KLayout's DRC found nothing,
and routing, placement, macros, grid and corners passed. What failed pointed
at the causes below::

   electrical  slew/func_a/ss   1231 pins over; worst clock_mux/reset_a/_4_/A 5.057 ns (at most 0.75)
   electrical  cap/func_a/ss    worst aclk 561.5 fF (at most 198.7)
   slack       output_hold/shift/ss  -0.788 ns, axi_regs/s_axi_rdata[22] to s_axi_rdata[22]
   clocks      port_skew/shift/ss/scan_clk  2.07 ns (at most 1.2); 106 of 213 port registers over
   netlist     Cannot add cell `\scan_tie_low' because a signal with the same name was already created
   lvs         5 shapes of the database are missing from the GDS: met1 fill ... met5 fill

* ``scan_mode`` runs from the south edge to every reset synchronizer and both
  test muxes unbuffered, because the flow holds it by case analysis and repair
  then skips it. ``aclk`` ran 1.8 mm to the AXI test mux, which timing repair
  had moved from the clock pins to the south edge. The flow now repairs again
  after global routing with ``scan_mode`` free and 30% slew and capacitance
  margin, holds the switch cells in place, and buffers both clocks of the AXI
  test mux from their pins.
* In ``shift`` the AXI registers hang on the aclk tree, 2 ns earlier than the
  core registers, so the output hold and port skew failed. The aclk tree is now
  built by the project's script and padded to the core tree's arrival.
* The scan tie cell shared its net's name, which made the netlist illegal
  Verilog and stopped every netlist check. It has its own name now.
* The stream-out left the metal fill out of the GDS, and sign-off checks no
  density, so fill is off.

The tree builder's tree measured, with sign-off's parasitics, 6.87 ns mean
insertion delay in ``func_a`` and 7.51 ns in ``func_b`` at the slow corner
(sign-off's clock figures).

Clock tree trials
-----------------

Trees were tried on the placement with the tree's own estimate, ``func_a`` at
the slow corner, over all flops and SRAM clock pins behind the switch:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Skew (ns)
   * - tree builder's own (place-c)
     - 7.30
     - 0.81
   * - trunk to the centre, 3-level binary H-tree, tree builder below the taps
     - 7.52
     - 1.92
   * - trunk, spine and one rib per column half, leaves of 32
     - 4.87
     - 1.01
   * - as above, ribs of six leaves each
     - 4.80
     - 0.59
   * - as above, delay pads on early leaves (now in the flow)
     - 4.88
     - 0.37

The binary H-tree put 16 buffer stages on the path, each 0.4 to 0.7 ns at the
slow corner. The spine has five below the switch: two trunk buffers to the
centre, the spine, the ribs and the leaves. Its latest path reads::

   clock_mux/core_test_mux (mux2_4)   arr 1.413
   clock_trunk_1 (clkbuf_16)          arr 1.944   cap 0.239 pF
   clock_trunk_2 (clkbuf_16)          arr 2.595   cap 0.248 pF
   clock_spine_east (clkbuf_16)       arr 3.678   cap 0.671 pF, slew 1.00
   clock_rib_12_south_0 (clkbuf_16)   arr 4.572
   clock_leaf_12_south_87 (clkbuf_16) arr 5.067

The 3.5 ns +/- 0.4 ns target is not reached. The switch alone takes 1.4 ns,
and the 2.1 mm trunk from the north-east corner and the 1.5 mm spine halves
take 2.3 ns more before the ribs, so about 4.8 ns is what this outline and root
allow with the kit's largest clock buffer.

route-b and route-c
-------------------

route-b put the spine tree on route-a's placement. It met global routing with
no overflow and +0.34 ns setup after the tree (the flow's figure), and was
stopped in antenna repair once the later runs had started.

route-c is the current RTL, with the re-centring change, from synthesis
through the GDS with the spine tree, before the fixes below. Its whole
sign-off passed slack in every mode and corner (setup +0.36 ns in ``func_a``
at the slow corner, hold +0.04 ns in ``shift`` at the fast corner), DRC, LVS,
equivalence, power and IR drop. It failed on the same ``scan_mode`` and
``aclk`` slews as route-a (1,690 pins), three antenna nets on SRAM pins, and
on 113 crossings that had no entry yet. Its routed netlist passed the
clock-switching run and the scan shift.

route-d
-------

route-d took route-c's placement through the clock tree with the aclk tree
built and padded by the project's script and both AXI test mux clocks
buffered from their pins, then repaired slew and capacitance again after
global routing with ``scan_mode`` free and 30% margin (2,726 slew and 91
capacitance misses found, 2,453 cells resized and 391 buffers added). Global
routing had no overflow (25.8% usage). Detailed routing with antenna repair
took 82 minutes on 6 threads and ended with no violation and one antenna net
by the router's check. It did not pass through the ECO stage.

.. list-table::
   :header-rows: 1

   * - Check
     - route-c
     - route-d
   * - Slew misses at the slow corner
     - 1,690 (``scan_mode`` 4.47 ns)
     - 194 (``scan_out[5]`` 1.90 ns)
   * - ``aclk`` capacitance
     - 558 fF against 199
     - within the limit
   * - Antenna nets
     - 3
     - 1
   * - Mean insertion delay, ``func_a``, slow
     - 4.60 ns
     - 4.57 ns
   * - Skew, slow
     - 0.71 ns
     - 0.73 ns
   * - aclk tree mean, slow
     - not measured
     - 4.47 ns
   * - Clock-switching run, routed netlist
     - passes
     - passes, 753 of 753 outputs
   * - Scan shift, routed netlist
     - passes
     - passes

The clock figures are from ``make clock-report`` with sign-off's extracted
parasitics. The skew comes from leaves near the coefficient banks whose sinks
spread over long wires: the latest leaf in route-c drove 0.21 pF for six
pins. The clock slew misses at typical (475 pins over 150 ps) and the
unbuffered synchronizers on ``clk_a`` and ``clk_b`` remain in route-d, and
route-e addresses both.

The ECO stage was tried on route-a's routed database. Its repair changed 876
cells and rerouted 2,128 nets, and the router then stopped at a pin without an
access point (DRT-1231) on an untouched flop, also when the neighbours' nets
were rerouted too. The stage therefore passes the database through unless
``PCC_ECO_REPAIR=1`` is set, and no violation was fixed by ECO.

route-e: the current layout
---------------------------

route-e took the same placement through a tree whose leaves are bounded in
size (26 sinks and 160 um of half-perimeter) as well as in count, with eight
leaves a rib and a clock buffer between each of ``clk_a`` and ``clk_b`` and
the switch's synchronizers. The tree's estimate was 5.05 ns mean and 0.35 ns
skew. Global and detailed routing converged as in route-d, in 72 minutes on 7
threads including antenna repair.

.. list-table::
   :header-rows: 1

   * - Check
     - route-d
     - route-e
   * - Sign-off's clocks check
     - fails (tree on ``clk_a``, ``clk_b``; 475 clock pins over 150 ps)
     - passes
   * - Ports meeting logic unbuffered
     - ``clk_a``, ``clk_b``
     - none
   * - Slew misses at the slow corner
     - 194 (``scan_out[5]`` 1.90 ns)
     - 116 (``scan_out[5]`` 1.85 ns)
   * - Capacitance misses at the slow corner
     - none
     - 1 (SRAM ``dout1[6]`` 37.1 fF against 27.6)
   * - Antenna nets
     - 1
     - 2
   * - Mean insertion delay, ``func_a``, slow
     - 4.57 ns
     - 4.77 ns
   * - Skew, slow
     - 0.73 ns
     - 0.76 ns
   * - Clock-switching run, routed netlist
     - passes
     - passes, 753 of 753 outputs
   * - Scan shift, routed netlist
     - passes
     - passes, chains of 344 to 907 flops

route-e closes sign-off's clock check at the cost of 0.2 ns of insertion delay
and 30 ps of skew by the project's own measure, which counts the SRAM clock
pins that sign-off leaves out. The skew stays over 0.6 ns in both runs. The
latest sinks are still leaves by the coefficient banks, where the rib wires
run around the macros. A rib per column that stops at the macro edges, or a
separate branch for the resampler region, is the next step for the tree.
