tree-i: the far leaves' long ribs and the padding
=================================================

Rel-21's routed tree passed the bars (skew at most 0.6 ns, insertion
3.5 +/- 0.4 ns) but missed both closure aims at the slow corner in
``func_a``: a mean of 3.717 ns against 3.7 ns and a skew of 0.563 ns against
0.55 ns. This record reads rel-21's routed tree, then gives the trials on its
placement that set the tree of the next layout, rel-21b. It is the second and
third attempt on the tree for release 2.1; the first, a repeater where the rib
turns, is in the spares-a record and was not kept.

What set rel-21's skew
----------------------

Read from rel-21's routed database with sign-off's slow-corner parasitics in
``func_a`` (rise arrivals, no derate), by an OpenROAD session that walks each
sink's clock path back to the switch.

- The latest sinks, ``bank[0]``'s clock pin ``clk0`` (4.050 ns) and its port-0
  read registers (4.042 to 4.044 ns), and the next 16 latest leaves all hang
  alone or in pairs at the end of ribs of 1.15 to 1.56 mm, in columns 0, 1, 9
  and 10, in the strips between the SRAMs and the core's north and south
  edges. Of 718 leaves, 42 have a rib over 900 um.
- On the latest path the far spine driver (``clock_spine_west_5``, 0.40 pF,
  15 ribs) gives a 0.63 ns edge; the rib buffer (``clkbuf_16``) then drives
  1,561 um of wire alone, 0.35 pF, and takes 0.81 ns to a 0.54 ns edge at the
  leaf, whose own delay is then 0.35 ns. On the earliest path the rib buffer
  takes 0.53 ns and the leaf 0.21 ns.
- The earliest sinks hang on leaves that the padding left unpadded, although
  they arrived 0.1 to 0.16 ns under its target. A pad's input loads its rib
  less than a ``buf_16`` leaf's does, so the ribs whose other leaves took a
  pad came faster, and their unpadded leaves earlier, after the padding had
  measured them.

Trials
------

Each trial ran the tree stage alone (``do-cts``, 4 threads) on rel-21's placed
database and was measured by ``scripts/clock_tree_report.tcl`` in ``func_a`` at
the slow corner with placement parasitics. On rel-21 this estimate read its
own tree at a mean of 3.898 ns, earliest 3.688 ns, latest 4.206 ns and skew
0.518 ns: the mean 0.181 ns and the latest sink 0.156 ns above the routed
figures, and the skew 0.045 ns below. Split: a leaf whose rib runs over 900 um
stands at the given fraction of the rib's path from its rib buffer. Tail: a
leaf of flops stands no more than this far from its end of the rib.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from rel-21's tree
     - Mean
     - Earliest
     - Latest
     - Skew
   * - base
     - none (quantile 0.94, one pass)
     - 3.898
     - 3.688
     - 4.206
     - 0.518
   * - A
     - split 0.5
     - 3.885
     - 3.641
     - 4.102
     - 0.462
   * - B
     - split 0.5, quantile 0.90
     - 3.812
     - 3.613
     - 4.102
     - 0.490
   * - C
     - split 0.5, quantile 0.86
     - 3.790
     - 3.588
     - 4.102
     - 0.514
   * - D
     - split 0.35, quantile 0.90
     - 3.811
     - 3.613
     - 4.079
     - 0.467
   * - H
     - quantile 0.90
     - 3.841
     - 3.627
     - 4.206
     - 0.579
   * - J
     - split 0.5 with a 300 um tail for every leaf, quantile 0.92
     - 3.868
     - 3.656
     - 4.196
     - 0.540
   * - L
     - ``buf_16`` rib buffers
     - 3.943
     - 3.745
     - 4.242
     - 0.496
   * - N
     - two padding passes
     - 3.900
     - 3.698
     - 4.206
     - 0.507
   * - O
     - two passes, quantile 0.90
     - 3.851
     - 3.656
     - 4.206
     - 0.549
   * - Q
     - two passes, a ``clkbuf_8`` pad listed at 0.10 ns below ``clkbuf_2``,
       quantile 0.92
     - 3.886
     - 3.701
     - 4.206
     - 0.505
   * - U
     - as Q, quantile 0.90
     - 3.869
     - 3.697
     - 4.206
     - 0.509
   * - V
     - as U, split 0.5 for leaves of SRAM clock pins only, 300 um tail for
       leaves of flops
     - 3.859
     - 3.662
     - 4.136
     - 0.473
   * - W
     - as V, quantile 0.92
     - 3.874
     - 3.698
     - 4.136
     - 0.438

Trials E (split 0.4 over 700 um), F, G (split 0.42 and 0.5, quantile 0.92),
I (quantile 0.86), M (``buf_16`` ribs, quantile 0.92), P (one pass, the
rewritten padding, which gave the base figures again), R (``clkbuf_16`` as
the smallest pad) and T (two passes, quantile 0.92) fall between the rows
above.

What the trials show
--------------------

- Moving the far leaf half way back along its rib splits the 0.35 pF between
  two stages and takes 0.10 ns off the latest sink (A), but the leaf's own
  wire then sets its sinks' edge: on G the flop clock pins reached 0.197 ns and
  the SRAM clock pins 0.238 ns at typical, where the specification bounds flop
  clock pins at 150 ps. The SRAMs' clock pins are held to the electrical
  limits only (0.333 ns at the slow corner on this estimate). V therefore
  moves only the leaves of SRAM clock pins half way and keeps leaves of flops
  within 300 um of their sinks; its worst flop clock pin at typical is 137 ps,
  the switch synchronizers', as on rel-21.
- Lowering the padding level lowers the mean and the earliest sink together,
  so with the latest sink fixed the skew grows (H: 0.579 ns, near the bar on
  routed figures).
- A second padding pass pads the leaves that came early after the first
  (N, 0.011 ns of skew), and the ``clkbuf_8`` pad (0.145 ns on average) serves
  leaves whose shortfall ``clkbuf_2`` (0.18 ns on average) overshot, which the
  first pass had left unpadded (Q against T, 0.019 ns of skew).
- ``buf_16`` rib buffers load the spine with more input capacitance and make
  the whole tree 0.045 ns later (L).

V's settings are the flow's defaults from commit c657f4d. From the estimate
less rel-21's offsets, rel-21b should give a mean of about 3.68 ns and a skew
of about 0.52 ns at the slow corner in ``func_a``. The routed figures are in
rel-21b's record.

What was not tried
------------------

The latest sinks stay behind the far spine drivers' 0.6 ns edges, which come
from 0.75 to 1.4 mm of spine wire per driver; the plan keeps the tree's
structure, so a second level of spine drivers was not tried. Separate spine
drivers for the ribs around a macro were tried on route-g (tree-h) and gave
nothing.
