rel-21b: release 2.1's layout
=============================

rel-21b is ``make signoff`` in a fresh clone of commit c657f4d, started from
an empty ``build/`` with 8 threads (``NUM_CORES=8``), with the clock tree of
the tree-i record: far leaves part way back along their long ribs, two
padding passes with a ``clkbuf_8`` pad, and the padding level at the 0.90
quantile. The first pass stopped in the ECO stage, and so did the second;
each fix went into the ECO stage, and ``make signoff`` ran again in the same
build, where only the ECO stage, the GDS and every sign-off step were
rebuilt. The third pass ran at commit 7615605 and every step of
``make signoff`` passed, and ``make release`` then passed at both grades. Figures that involve the SRAMs rest on their
typical-only views and are estimates. Report excerpts are in
``rel_21b_reports.txt``.

.. image:: rel_21b.png

The picture is ``make signoff``'s own (``scripts/layout_picture.py`` on the
third pass's ``6_final.odb``, 1600 pixels wide, labelled with the commit),
scaled to 1000 pixels and 96 colours by ImageMagick's ``convert``. The spare
groups and the revision ties are the black marks; the spares' diodes, like
all diodes, are not drawn.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - Started (UTC)
     - What ran
     - Result
   * - 1
     - c657f4d
     - 12:18:39
     - the flow from an empty ``build/``: synthesis 1 min, placement 31 min,
       tree 3 min, global route 30 min, detailed route 47 min, fill; 1 h 52
       min to the ECO stage
     - The ECO stage stopped at 14:13 on splitting ``clock_leaf_3_south_235``,
       which drives one SRAM clock pin: the stage lists the leaves whose
       sinks come over 0.140 ns at typical from ``all_registers``, which
       returns the SRAMs' clock pins too, and a leaf of one pin cannot be cut
       in halves. Fix: the stage splits only leaves of flops, and counts
       their clock pins without antenna diodes.
   * - 2
     - 4af05d2
     - 14:36:43
     - the ECO stage
     - stopped in the stage's extraction session on the new test, which
       looked the pin's instance up in the database by a name that the
       session does not hold. Fix: the SRAM pins are told by their cell
       name; the leaf list was then run on this build's routed database and
       extraction (0 leaves of flops over 0.140 ns).
   * - 3
     - 7615605
     - 14:53:05
     - the ECO stage (24 min), the GDS (4 min), and every step of
       ``make signoff`` (1 h 18 min)
     - SIGNOFF PASS at 80 MHz and at 75 MHz; every other step passed

``make signoff`` therefore did not run from an empty ``build/`` to its end as
one command. Pass 1 to the ECO stage took 1 h 52 min and pass 3, from the ECO stage to the
end, 1 h 46 min, so the whole took about 3 h 38 min with 8 threads, the
stopped ECO runs left out (release 2.0, one command: 2 h 51 min; the
sign-off steps now include the spare checks). The trial's flow steps and its
80 MHz sign-off ran beside pass 3's sign-off steps, from 15:29.

Verdicts
--------

Pass 3, in the clone:

- ``signoff run signoff/pcc_80mhz.toml -j 8 --record``: SIGNOFF PASS
  pcc_80mhz, 28 passed; not applicable: lock, frozen, rebuilt, levels,
  faults, record.
- ``signoff run signoff/pcc.toml -j 8 --record``: SIGNOFF PASS pcc, 28
  passed; not applicable: the same six.
- Beside them: the cell count, the floorplan check on the placed and the
  routed database, ``spare-fault``, the footprint check (1,642 of 1,642 items
  equal to release 1.2's), the netlist runs at both periods, the spare list,
  the picture, the clock report, the views of both grades and
  ``views-fault`` passed.
- ``make release``: ``signoff run signoff/pcc_80mhz.toml --release``,
  SIGNOFF PASS pcc_80mhz, 29 passed (``record`` against the rows that pass 3
  wrote), then ``signoff run signoff/pcc.toml --release``, SIGNOFF PASS
  pcc, 29 passed; both ended at 17:53.

Nothing stands in ``signoff/pending`` for either grade. The pending list
holds only the trial's rows (below).

The clock tree
--------------

``make clock-report`` on sign-off's parasitics (slow / typical / fast, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Mean (min to max), slow
     - Typical
     - Fast
     - Skew, slow / typical / fast
   * - ``func_a``
     - 3.688 (3.509 to 4.019)
     - 2.046
     - 1.361
     - 0.510 / 0.284 / 0.178
   * - ``func_b``
     - 3.684 (3.505 to 4.015)
     - 2.043
     - 1.359
     - 0.510 / 0.284 / 0.178
   * - ``shift``
     - 3.766 (3.588 to 4.098)
     - 2.111
     - 1.407
     - 0.510 / 0.284 / 0.178

Both closure aims are met: the skew is 0.510 ns against 0.55 (rel-21:
0.563), and the mean in ``func_a`` 3.688 ns against 3.7 (rel-21: 3.717),
12 ps inside. The tree-i estimate had given about 3.68 and 0.52 ns. The aclk
side arrives at 3.672 ns at the slow corner. The report counts each SRAM
clock pin once now (6,512 core sinks); on rel-21 it counted the 14 twice,
which moved its mean by under 1 ps.

The latest sinks are ``bank[0]``'s port-0 read registers at 4.017 to
4.019 ns (rel-21: 4.042 to 4.044), at the far south-west corner. Their leaf
stands within 300 um of them at the end of a rib of about 1.4 mm, and the
rib buffer takes 0.73 ns behind a 0.67 ns edge from the far spine driver.
``bank[0]``'s ``clk0``, whose leaf now stands half way along its rib, comes at
3.983 ns (rel-21: 4.050). The earliest sinks are ``filter`` multiplier
product registers at 3.509 ns.

The leaves of SRAM clock pins half way along their ribs give those pins
slower edges: at the slow corner the ECO stage's extraction read 0.467 ns on
``bank[1]``'s ``clk0`` and 0.26 to 0.36 ns on the other three fine-delay
banks, against the constraints' 0.75 ns; sign-off's ``electrical`` passed.
The flop clock pins' worst slew at typical is 128.83 ps against 150 (the
switch synchronizers', as before).

The spare groups and the revision ties
--------------------------------------

The placement up to the tree stage is rel-21's: the same 239 groups and 16
revision ties in the same places (``doc/spares.csv`` differs from rel-21's
only in its first line). The floorplan check on the routed database::

  check_floorplan: ok   16 revision ties held by name, one output each, within 29.8 um
  check_floorplan: ok   239 spare groups (13 in channel blockages), 3824 cells, 40968 um2, 4.8% of the other standard cells' 860978 um2
  check_floorplan: ok   255 held ties, each with a free site on both sides
  check_floorplan: ok   spare reach of 113676 cells: 1634 under 1.0 ns of slack within 90 um (at most 100), the rest within 181 um (at most 200)

``spare-fault`` took out one group, and the check failed on the reach as it
should::

  check_floorplan: FAIL spare reach: 194 cells beyond reach, {axi_regs/_0638_ 208 um} {axi_regs/_0639_ 205 um} ...

The 8 scan chains hold 931, 928, 928, 930, 930, 928, 923 and 344 flops.

The SRAM read nets
------------------

The report after global routing read::

  post_global_route: 719 SRAM pin nets, 0 with guides over 50 um beyond their pins, worst 24.6 um (canceller/delay_buffer/port1_data\[72\])

Timing
------

Sign-off's worst setup path at 80 MHz, slow corner, ``func_a``, is the sample
strobe into the sample counter::

   setup/func_a/ss_100C_1v60  0.46906 ns, canceller/filter/revoke_pending$_DFFE_PN0P_/Q to core_regs/sample_count[18]$_DFFE_PN0P_/D

Worst slack of each class at 80 MHz, slow corner, ``func_a``, read with
sign-off's slow-corner parasitics and the 80 MHz constraints in an OpenROAD
session of its own (``slack_max`` of each class's register inputs):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
     - Slack (ns)
   * - Sample strobe into the counters
     - ``core_regs/sample_count[18]``
     - +0.469
   * - LMS group register into ``ref_ingest``
     - ``canceller/ref_ingest/ready_register``
     - +0.521
   * - SRAM read, half-cycle stage
     - ``canceller/delay_buffer/bank[2].read_data[1]``
     - +2.265
   * - SRAM read, stage after the read register
     - ``canceller/lms/lane[0].mac/mult_qq/product[21]``
     - +1.226
   * - Clock-switch select into its synchronizer
     - ``clock_mux/select_sync_a/meta``
     - +6.291

The worst hold or removal slack is +0.111 ns at the fast corner in
``func_a`` and ``func_b``, the removal check of a clock-switch synchronizer's
reset, and the worst hold path is +0.1315 ns at the fast corner
(``canceller/delay_buffer/hold_index[8]`` into the SCD of
``canceller/filter/lane[3].mac/sum_q[11]``), at both grades.

Against release 2.0 and rel-21
------------------------------

Slack in ns, slow / typical / fast, worst over each mode's paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel-20 at 80 MHz
     - rel-21b at 80 MHz
     - rel-20 at 75 MHz
     - rel-21b at 75 MHz
   * - Setup ``func_a``
     - +0.343 / +3.381 / +4.169
     - +0.469 / +3.523 / +4.308
     - +1.176 / +3.798 / +4.585
     - +1.302 / +3.940 / +4.682
   * - Setup ``func_b``
     - +3.442 / +5.481 / +6.199
     - +3.624 / +5.607 / +6.183
     - as at 80 MHz
     - as at 80 MHz
   * - Setup ``shift``
     - +6.357 / +8.130 / +8.809
     - +6.291 / +8.100 / +8.782
     - as at 80 MHz
     - as at 80 MHz
   * - Hold ``func_a``, ``func_b`` (with removal)
     - +0.448 / +0.224 / +0.121
     - +0.384 / +0.190 / +0.111
     - as at 80 MHz
     - as at 80 MHz
   * - Hold ``shift``
     - +0.282 / +0.166 / +0.082
     - +0.572 / +0.266 / +0.131
     - as at 80 MHz
     - as at 80 MHz
   * - Insertion, ``func_a``, slow (mean)
     - 3.687
     - 3.688
     - the same tree
     - the same tree
   * - Skew, slow / typical / fast
     - 0.553 / 0.301 / 0.182
     - 0.510 / 0.284 / 0.178
     - the same tree
     - the same tree
   * - Worst slew, slow
     - 0.457 (SRAM address pin)
     - 0.436 (``capture`` ``addr1[2]``)
     - as at 80 MHz
     - as at 80 MHz
   * - Flop clock-pin slew, typical
     - not listed here
     - 128.83 ps
     - the same tree
     - the same tree
   * - IR drop, VDD
     - 0.460% (8.29 mV)
     - 0.452% (8.13 mV)
     - 0.433%
     - 0.426% (7.66 mV)
   * - Power, typical (estimate)
     - 136.8 mW
     - 138.9 mW
     - 129.6 mW
     - 131.6 mW
   * - Utilization, routed, fill excluded
     - 49.2%
     - 50.0% (49.4% in the floorplan check's count)
     - the same layout
     - the same layout
   * - Cells at synthesis, logic cells routed
     - 102,526 / 99,102
     - 102,462 / 99,041
     - the same
     - the same
   * - Spares
     - none
     - 239 groups, 3,824 cells, 40,968 um2 (4.8%), 16 revision ties
     - none
     - the same layout

Rel-21, release 2.1's first layout, had +0.318 ns of setup in ``func_a`` at
80 MHz (+1.151 at 75), the same hold figures but +0.145 ns in ``shift`` at
the fast corner, a mean of 3.717 ns and a skew of 0.563 ns, 0.455% and
0.429% of drop, and 137.9 and 130.6 mW (``rel_21.rst``). Its placement is
rel-21b's, and from the tree stage on the two differ.

Sign-off's utilization counts the spares with the other cells.

The trial of the metal-only change
----------------------------------

The trial's steps ran in the same clone with 4 threads, beside pass 3's
sign-off steps: ``make trial-final`` (the patched sources' synthesis had run
beside pass 1), then ``make trial-signoff-run-80mhz``, ``trial-signoff-run``,
``trial-clock-report`` and ``trial-scan``, one after another. Those are the
steps of ``make trial``; the target itself was not run as one command here
(it ran so later on this build, ``rel_21c.rst``). The
stage took 808 s with the 80 MHz sign-off's extraction for the leaves'
arrivals::

  metal_only: revision bit 0 moved from HI to LO of axi_regs/revision/bits\[0\].level.tie
  metal_only: revision bit 1 moved from LO to HI of axi_regs/revision/bits\[1\].level.tie
  trial: group spare_g058 at (1067.0, 1081.2) um, 59.8 um from the farther of the two
  trial: 718 core leaves, sinks from 3.509 to 4.019 ns at the slow corner, middle 3.764 ns
  trial: leaf clock_leaf_4_north_248, 14 sinks, mean 3.718 ns, -0.047 ns from the middle, 22.8 um from the spare flop
  metal_only: after the change, 574264 cells against 574264 at the start: 0 added, 0 removed, 0 resized, 0 moved, 1 renamed
  metal_only: 0 nets over the antenna rules, 0 spare diodes connected (797 s)
  metal_only: revision ties read 0x0202, 0 routing violations left

As on rel-21, the change takes ``spare_g058``'s nand2 and flop for
``canceller/composite_in/older_valid`` and the nand2 in front of it
(``_352_``), ties off the old flop and gate on the group's tie, and renames
the old flop ``older_valid_retired``. The new flop takes the old one's Q net,
its place in scan chain (after ``canceller/filter/lane_sum_i[18]``) and its
reset, and joins ``clock_leaf_4_north_248``.

Sign-off of the trial:

- 80 MHz (``signoff/pcc_trial_80mhz.toml``, ``-j 4``, ``--record``): SIGNOFF
  OPEN pcc_trial_80mhz, 28 passed; open: goals; not applicable: lock,
  rebuilt, levels, faults, record. Setup at the slow corner in ``func_a`` is
  +0.469 ns, the release's path; hold +0.111 ns; antennas clean;
  ``frozen`` 0 changes to ``base_layers``, ``pins`` and ``outline``, 15 nets
  rerouted; ``equiv`` 6 of 6 against the patched RTL's synthesis; the bench
  passed with 0x5043_0202.
- 75 MHz (``signoff/pcc_trial.toml``, ``-j 4``, ``--record``, beside the
  80 MHz release run): SIGNOFF OPEN pcc_trial, 28 passed; open: goals; not
  applicable: lock, rebuilt, levels, faults, record. Setup +1.302 ns at the
  slow corner in ``func_a``, hold +0.111 ns, ``frozen`` as at 80 MHz,
  ``equiv``, the bench, antennas and DRC passed.
- ``goals`` is open at both on ``cells_added`` and ``cells_removed``, 1 each,
  the rename of the retired flop; the stage's own comparison under the start
  names gives 0 added, removed, resized and moved, and sign-off's
  ``cells_resized`` and ``cells_moved`` are 0. The pending rows begin with
  ``tool:``. They were tried again with signoff 1.6d: on rel-21's trial
  database with the old flop's name put back, ``frozen`` passed but
  ``equiv`` failed on 227 of 6,860 registers, as before, so the rename stays.

``make trial-clock-report`` on the trial's database with its 80 MHz
sign-off's parasitics lists the new sink, ``spare_g058_flop_0/CLK``, at
3.724 ns in ``func_a`` at the slow corner (3.720 in ``func_b``, 3.803 in
``shift``; 2.075 and 1.386 ns at typical and fast in ``func_a``), inside the
window of 3.509 to 4.019 ns; the core tree's figures equal the release's
(mean 3.688 ns, skew 0.510 ns) and the report passed. ``make trial-scan``
passed the scan-shift runs on the trial's netlist at 12.5 and 13.333 ns.

What changed, against the release:

- Sign-off's ``frozen`` counts 15 nets rerouted, the stage 14: the two
  revision bits' nets, the nets of the moved register and gate
  (``older_valid``, the gate's inputs and output, the scan link, the reset,
  the scan enable, the new flop's clock leaf, the group's tie), and nets
  beside them whose wires the detailed router moved
  (``clock_leaf_3_north_183_net``, ``handshake/_0200_``,
  ``canceller/filter/net16438`` and ``canceller/filter/lane[2].mac/net15351``
  are among the 15). In ``6_final.def`` they run on li1 (the via pads on cell
  pins), met1, met2 and met3.
- ``make trial-layers`` (``scripts/gds_layer_diff.py``) on the two GDS
  files::

    gds_layer_diff: layer 68/20: 478749 and 478743 top-cell shapes, 108 only in the base, 102 only in the change
    gds_layer_diff: layer 69/20: 305487 and 305518 top-cell shapes, 50 only in the base, 81 only in the change
    gds_layer_diff: layer 70/20: 98290 and 98304 top-cell shapes, 5 only in the base, 19 only in the change
    gds_layer_diff: 3 of 15 top-cell layers differ
    gds_layer_diff: instances only in the base, by cell: VIA_L1M1_PR_MR 35, VIA_M1M2_PR 62, VIA_M2M3_PR 4
    gds_layer_diff: instances only in the change, by cell: VIA_L1M1_PR_MR 35, VIA_M1M2_PR 74, VIA_M2M3_PR 22
    gds_layer_diff: cells below the top: 341 and 341, 0 only in the base, 0 only in the change, 0 with other content

  So the GDS changed on met1, met2 and met3 (68/20, 69/20, 70/20) and in the
  mcon, via and via2 cells placed in the top cell; no standard cell
  instance and no other layer changed. The revision bits were rerouted on
  met1 and met2, not in mcon and met1 alone as the plan has it, because the
  stage reroutes each touched net whole.

Open
----

- ``make signoff`` did not run as one command from an empty ``build/`` to
  its end: passes 1 and 2 stopped in the ECO stage. Run rel-21c later did
  so from 8debf08 in 3 h 11 min and rebuilt this layout (``rel_21c.rst``).
- The trial's ``frozen`` figures read 1 cell added and 1 removed, the rename
  of the retired flop; the pending rows say why.
- The spares take 4.8% of the other cells' area, over the plan's 2 to 4%,
  and 13 groups stand in the channels' soft blockages, which the plan
  excludes (rel-21's record gives why).
- The views' 75 and 80 MHz Liberty are equal apart from names, since the
  model arcs don't depend on the period. Metal fill is off, and LVS treats
  the SRAMs as black boxes.
