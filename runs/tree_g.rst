tree-g: centring the core clock tree on 3.5 ns
==============================================

route-f's core tree met its insertion-delay target with 40 ps to spare
(3.86 ns in ``func_a`` and 3.85 ns in ``func_b`` at the slow corner, against
3.5 +/- 0.4 ns), which leaves nothing for the closure ECOs. These trials
rebuilt the tree on route-f's placed database to move it towards 3.5 ns
before the closing run. Each trial ran the clock-tree stage alone and was
measured with ``make clock-report``'s script at the slow corner in ``func_a``
on placement parasitics. On route-f the placement figure read 4.03 ns where
the routed figure was 3.86 ns, so the routed result is about 4% below each
figure in the table.

Where route-f's tree spent its time
-----------------------------------

The clock path into the latest register of route-f, read from its routed
database with sign-off's slow-corner parasitics, as the capture path of a hold
check (so with the 5% late derate)::

   Fanout   Cap    Slew   Delay    Time
        1  0.026  0.212   0.164   0.164 ^ clk_a (in)
        2  0.012  0.066   0.298   0.462 ^ clock_port_clk_a/X (clkbuf_8)
        1  0.004  0.069   0.306   0.768 ^ clock_mux/gate_a/gate_cell/GCLK (dlclkp_4)
        1  0.006  0.061   0.214   0.982 ^ clock_mux/merge/or_cell/X (or2_4)
        1  0.042  0.226   0.447   1.428 ^ clock_mux/core_test_mux/mux_cell/X (mux2_4)
        1  0.174  0.204   0.261   1.690 v clock_trunk_1/Y (clkinv_16)
        6  0.262  0.262   0.323   2.013 ^ clock_trunk_2/Y (clkinv_16)
       28  0.396  0.606   0.756   2.769 ^ clock_spine_east_1/X (clkbuf_16)
        2  0.225  0.345   0.738   3.506 ^ clock_rib_9_south_502/X (clkbuf_16)
        3  0.026  0.078   0.539   4.046 ^ clock_leaf_9_south_502/X (clkbuf_16)
              0.079   0.002   4.048 ^ resampler/bank0_coef_word[12]$_DFF_P_/CLK (sdfxtp_4)

Each spine driver served two columns of ribs (28 rib buffers and up to
1.5 mm of wire), and its 0.6 ns edge slowed every rib after it. The pads that
level the early leaves aimed at the single latest leaf, and the two latest
leaves sit in the 60 um channel under ``resampler/bank0``, about 0.1 ns after
the rest, so they lifted the whole tree.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from route-f's tree
     - Mean (ns)
     - Skew (ns)
   * - route-f
     - spine drivers for pairs of columns, pads up to the latest leaf
     - 4.027
     - 0.333
   * - c3
     - one spine driver a column, pads up to the 97th percentile of the leaf
       arrivals with 0.15 ns of slack
     - 3.875
     - 0.516
   * - c4
     - as c3, ribs bounded at 0.16 pF
     - 3.878
     - 0.530
   * - c9
     - as c3, leaves of 16 sinks and 120 um
     - 3.896
     - 0.485
   * - c10
     - as c3, at most 8 leaves a rib
     - 3.871
     - 0.517
   * - c11
     - as c3, pads up to the 90th percentile
     - 3.822
     - 0.560
   * - c12
     - as c3, with the switch's output mux sized from ``mux2_4`` to ``mux2_8``
     - 3.778
     - 0.516

Trials with inverters for the spine (``clkinv_16``) and the ribs
(``clkinv_8`` or ``clkinv_16``), or with a single trunk inverter ahead of
inverting spine drivers, came out 0.1 to 0.35 ns later than c3 by their own
leaf estimate, because an inverter's input loads its driver 5 to 10 times
more than a ``clkbuf_16``. They were not measured further.

c12's settings are the flow's defaults from here on: one spine driver a
column, pads aimed at the 97th percentile with 0.15 ns of slack, and
``mux2_8`` for the switch's output mux. From its placement figure, about
3.6 ns routed is expected, with skew near 0.5 ns against the 0.6 ns limit.
Skew grows because the pads no longer lift every leaf to the latest one.
The routed figures are in the closing run's record.
