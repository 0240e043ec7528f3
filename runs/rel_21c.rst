rel-21c: release 2.1 rebuilt by one ``make signoff``
====================================================

rel-21c is ``make signoff`` run once as one command, in a fresh clone of
commit 8debf08 with an empty ``build/`` and 8 threads (``NUM_CORES=8``),
under ``/usr/bin/time -v``. 8debf08 differs from release 2.1's commit
7615605 only in records, documents, ``eco/trial.mk`` (the ``trial-layers``
target) and ``scripts/gds_layer_diff.py`` (``git diff --stat 7615605
8debf08``), none of which the flow reads, and ``runs/signoff.csv``, whose
rows of ``pcc`` and ``pcc_80mhz`` are rel-21b's and which sign-off's
``--record`` rewrites.
It measures the time that release 2.1's record could not give as one
command (rel-21b's first two passes stopped in the ECO stage), and shows
that the committed files rebuild release 2.1's layout. Figures that
involve the SRAMs rest on their typical-only views and are estimates.
Report excerpts are in ``rel_21c_reports.txt``; the picture is rel-21b's
(``rel_21b.png``), since the layout is the same.

Time
----

Started 19:22:33 UTC; ended 22:33:42 UTC; ``/usr/bin/time``: 3 h 11 min 8 s of
wall time, exit status 0, largest process 11,986,572 kB (maximum resident
set size); ``make signoff`` ended with ``signoff: every step passed``.
Stage ends, from the stamps' times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Took
   * - SRAM views
     - 19:22:33
     - under 1 s
   * - synthesis
     - 19:23:18
     - 45 s
   * - floorplan
     - 19:23:49
     - 31 s
   * - placement
     - 19:48:26
     - 24 min 37 s
   * - clock tree
     - 19:50:29
     - 2 min 3 s
   * - global route
     - 20:13:57
     - 23 min 28 s
   * - detailed route and fill
     - 20:55:29
     - 41 min 32 s
   * - ECO stage
     - 21:18:23
     - 22 min 54 s
   * - GDS, DEF and reports
     - 21:22:13
     - 3 min 50 s
   * - sign-off steps (both sign-off runs, the floorplan, footprint,
       netlist and clock checks, the views, the spare list and the picture)
     - 22:33:42
     - 1 h 11 min 29 s

The flow took 1 h 33 min to the ECO stage, against 1 h 52 min for rel-21b's
first pass; the two ran on the same machine beside other work (rel-21b's
pass beside the trial sources' synthesis, rel-21c beside ``make trial`` in
rel-21b's clone with 4 threads until 21:11), and the difference was not
traced further. The whole took 3 h 11 min, against about 3 h 38 min for
rel-21b's passes 1 and 3 together and 2 h 51 min for release 2.0 (rel-20),
whose ``make signoff`` had no spare checks. The bar for release 2.1 is
about five hours.

Same layout as rel-21b
----------------------

- ``6_final.def`` of rel-21c and of rel-21b compare equal byte for byte
  (``cmp``).
- ``scripts/gds_layer_diff.py`` on the two ``6_final.gds``::

    gds_layer_diff: 0 of 15 top-cell layers differ
    gds_layer_diff: top-cell instances: 1515784 and 1515784, 0 only in the base, 0 only in the change
    gds_layer_diff: cells below the top: 341 and 341, 0 only in the base, 0 only in the change, 0 with other content:

- Sign-off figures: both sign-off runs ran with ``--record``, and
  ``runs/signoff.csv`` in the clone was left unchanged (``git status``), so
  every recorded figure of ``pcc`` and ``pcc_80mhz`` equals rel-21b's: setup
  +0.469 ns at 80 MHz and +1.302 ns at 75 MHz, worst hold +0.111 ns, 52,780 timed
  endpoints, 786 excepted, power 138.91 and 131.55 mW (estimates).
- The clock report gives skew 0.510 ns at slow in every mode and PASS, as
  rel-21b's; the spare list differs from ``doc/spares.csv`` only in its
  first line, which names the run.

Verdicts
--------

- ``signoff run signoff/pcc_80mhz.toml -j 8 --record``: SIGNOFF PASS
  pcc_80mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels,
  faults, record.
- ``signoff run signoff/pcc.toml -j 8 --record``: SIGNOFF PASS pcc: 28
  passed; the same not applicable.
- Every other step of ``make signoff`` passed: the cell count, the floorplan
  checks on the placed and routed design, the spare fault (its check failed
  on 194 cells of the placement with a group taken out, as it should), the
  footprint check, the netlist runs at both grades, the spare list, the
  picture, the clock report, the views and their read-back, and the views'
  fault (the read-back refused the broken views, as it should).
- ``make release`` in the same clone after ``make signoff`` (22:34:18 to
  23:44:31, 1 h 10 min 12 s, exit status 0): ``signoff run
  signoff/pcc_80mhz.toml --release``: SIGNOFF PASS pcc_80mhz: 29 passed;
  not applicable: lock, frozen, rebuilt, levels, faults. ``signoff run
  signoff/pcc.toml --release``: SIGNOFF PASS pcc: 29 passed; the same not
  applicable.

``make trial`` as one command
-----------------------------

``make trial NUM_CORES=4`` ran once as one command in rel-21b's clone and
build (the release's routed database and sign-off extraction), from 19:24:23.
The clone was first brought to 8debf08 with ``git pull``, after which every
flow stage read as up to date by content, and the trial's results, stamps,
work folders and sign-off folders were moved aside, so every trial step ran
again: the patched sources (19:24:24), the metal-only stage
(12 min 43 s with 4 threads; its own log: 758 s, 14 nets rerouted, 0
cells added, removed, resized or moved, 1 renamed), the trial's GDS (3 min
22 s), the patched sources' synthesis (49 s), the 80 MHz sign-off (to 20:21:03), the 75 MHz
sign-off (to 20:57:45), the clock report, the scan-shift runs at both
periods (119 s and 124 s) and ``make trial-layers``. ``/usr/bin/time``: 1 h
46 min 52 s, exit status 0, largest process 14,049,648 kB; the trial's
rows in ``runs/signoff.csv`` were rewritten equal to the committed ones.

- SIGNOFF OPEN pcc_trial_80mhz (not signed off): 28 passed; open: goals;
  setup +0.469 ns at the slow corner.
- SIGNOFF OPEN pcc_trial (not signed off): 28 passed; open: goals; setup
  +1.302 ns.
- The goals open are ``cells_added`` 1 and ``cells_removed`` 1, the rename
  of the retired flop, on the ``tool:`` rows of ``signoff/pending``.
  ``frozen`` passed at both grades (``base_layers``, ``pins``, ``outline``:
  0 changes each), with 0 cells resized, 0 moved and 15 nets rerouted.
- Clock report: ``spare_g058_flop_0/CLK`` at 3.724 ns (``func_a``, slow),
  PASS.
- Scan shift: SCAN-SHIFT PASS at 12.5 and 13.333 ns.
- Layers: 68/20, 69/20 and 70/20 differ, and the via cells
  ``VIA_L1M1_PR_MR``, ``VIA_M1M2_PR`` and ``VIA_M2M3_PR``; no cell below
  the top.
- The trial's ``6_final.def`` equals the earlier trial's byte for byte, and
  ``scripts/gds_layer_diff.py`` finds no layer or instance that differs
  between the two trial GDS files.
- The target printed ``trial: every step passed`` although both verdicts
  are OPEN, since sign-off exits 0 on OPEN. The target now prints both
  verdicts before its last line, and that line says what OPEN means. The
  new lines were tried in a copy of the recipe's loop on the two report
  files (both read OPEN) and on a missing folder (the target fails), not in
  a whole ``make trial``.

Open
----

- The trial's verdicts stay OPEN on the rename's ``tool:`` rows.
- The other open items are rel-21b's (``rel_21b.rst``): spares at
  4.8% of the other cells' area, SRAM clock pins with edges up to 0.47 ns,
  no metal fill, the SRAMs as black boxes in LVS.
