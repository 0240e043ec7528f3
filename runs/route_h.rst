route-h: the closing run with the tree of tree-h
================================================

route-h is ``make signoff`` (8 threads) on the frozen RTL with the tree of
tree-h, the scan chains stitched after the SRAM read registers move, and 40%
slew margin in the repairs at global route. Figures are sign-off's unless a
make target is named. Paths and power that touch the SRAMs rest on their
typical-only views and are estimates.

First attempt, stopped at detailed route
----------------------------------------

The first attempt (commit 7500fe2, fresh clone, empty ``build/``) was stopped
when detailed routing began, because the slew report at the end of global
routing showed the ``aclk`` tree over the limit::

   clock_axi_leaf_31/A                     0.75    0.90   -0.15 (VIOLATED)
   clock_axi_trunk_2/X                     0.75    0.89   -0.14 (VIOLATED)

The ``aclk`` leaves are split by the same cluster limits as the core leaves,
and at 20 sinks there were 32 of them, all on the last ``aclk`` trunk buffer,
against 17 on route-g. The tree hooks are kept out of repair, so the edge
stayed at 0.9 ns. The ``aclk`` leaves now keep route-g's limits of 26 sinks
within 160 um (commit a0eea8a). On the first attempt's placement the tree
stage alone then gave 16 ``aclk`` leaves, with 0.689 ns at their inputs on
placement parasitics (route-g: 0.697 ns, which passed once routed), and the
core tree unchanged.

The same report showed one SRAM output over its capacitance::

   canceller/delay_buffer/bank[1].sram/macro/dout1[3]    0.03    0.09   -0.06 (VIOLATED)

Its read register sat 23 um from the pin after the tree stage. Global routing
took the net round a detour in the crowded edge of the bank, the repair added
a wire buffer 44 um from the pin, and antenna repair then put 8 diodes on the
net. This was left to the second attempt, since sign-off reads the routed wire
and not the global route, and route-g had 14 SRAM outputs with a diode and none
over the limit.

The core tree of the first attempt, read after the tree stage with placement
parasitics in ``func_a`` at the slow corner: mean 3.805 ns, earliest 3.617,
latest 4.174, skew 0.557 (tree-h's t9 on route-g's placement: 3.778, 3.612,
4.142, 0.530). The placement differs from route-g's by the new stitch order.

Second attempt: how it ran
--------------------------

The second attempt is ``make signoff`` from a fresh clone of commit a0eea8a
with an empty ``build/``, 8 threads, in one command. Stages took about 35
minutes to placement, 4 (clock tree), 29 (global route, no slew or capacitance
violator left at its end), 50 (detailed route, 0 violations after the 7th
iteration, no antenna round), 1 (ECO stage, renaming only) and 4 (finishing).
Sign-off then took 37 minutes, and the clock report and the views 25.

Sign-off gave ``SIGNOFF FAIL``: 26 checks passed, and ``clocks`` and
``electrical`` failed only on the pending list, which still held route-g's
rows::

   fail pending/*: nothing fails under the pending row pcc:electrical: remove the row
   fail pending/*: nothing fails under the pending row pcc:clocks: remove the row

Every item of both checks passed. The pending list was then emptied (commit
36c43be) and ``signoff run signoff/pcc.toml -j 8 --record`` was
run again on the same build, with its own output folder
(``build/signoff-pass``). Nothing of the design changed between the two runs.
The clock report, the views and the netlist runs of ``make signoff`` passed.
The second sign-off run, whose figures are in ``runs/signoff.csv``, gave::

   PASS  drc          3 of 3 items passed, 2201 s
   SIGNOFF PASS pcc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Since the first sign-off run failed, ``make signoff`` itself ended with
``signoff: FAILED``: the closing run was not one passing command.

Later, ``signoff run signoff/pcc.toml --release -j 6`` was run on the same
build with its own output folder (``build/signoff-release``). It gave::

   PASS  drc          3 of 3 items passed, 2176 s
   SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` had nothing to compare
there. ``signoff lock`` passes in the project's own checkout.

The mutation runs of route-g and route-h drew the same 30 mutants with the
same changes, and gave the same verdict for each (``mutants/mutants.csv`` of
both runs compared line by line). The RTL has not changed since route-g, so
route-h's five survivors are those worked through in ``runs/mutants_g.rst``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-g
     - route-h
   * - Setup at slow, ``func_a`` / ``func_b`` / ``shift`` (ns)
     - +0.474 / +3.166 / +6.151
     - +0.597 / +3.342 / +6.141
   * - Setup at typical (ns)
     - +3.605 / +5.289 / +7.991
     - +3.748 / +5.416 / +7.992
   * - Setup at fast (ns)
     - +4.466 / +6.144 / +8.708
     - +4.605 / +6.200 / +8.707
   * - Hold at fast (ns)
     - +0.140 / +0.140 / +0.142
     - +0.123 / +0.123 / +0.123
   * - Hold at slow / typical, ``func_a`` (ns)
     - +0.448 / +0.228
     - +0.442 / +0.230
   * - Slew at slow, worst pin
     - 0.785 ns, 2 pins over 0.75
     - 0.344 ns (an SRAM address pin), none over
   * - Clock-pin slew at typical
     - 151.6 ps, 15 pins over 150
     - 134.5 ps (a switch synchronizer), none over
   * - Mean insertion delay at slow, ``func_a`` / ``func_b`` / ``shift`` (ns)
     - 3.722 / 3.724 / 3.830
     - 3.628 / 3.617 / 3.777
   * - Earliest to latest sink at slow, ``func_a`` (ns)
     - 3.505 to 4.133
     - 3.417 to 4.008
   * - Skew at slow / typical / fast, every mode (ns)
     - 0.627 / 0.365 / 0.222
     - 0.591 / 0.309 / 0.182
   * - Mean insertion delay, ``func_a``, typical / fast (ns)
     - 2.068 / 1.377
     - 2.013 / 1.338
   * - IR drop, VDD / VSS
     - 0.378% / 0.372%
     - 0.43% (7.79 mV) / 0.42% (7.65 mV)
   * - Power, typical (estimate)
     - 120.2 mW
     - 128.4 mW
   * - Cells at synthesis (``make cell-count``)
     - 102,373
     - 102,373
   * - Logic cells routed (buffers, inverters, gates and flops, no fill, taps or diodes)
     - 112,315
     - 112,867
   * - Utilization (cells without fill, macros included)
     - 48.6%
     - 49.1%
   * - Mutants / coverage
     - 28 of 30 / 98.9% lines, 98.4% branches
     - 28 of 30 (93.3%), 17 of 20 in control / 98.9% lines, 98.4% branches

The clock figures are ``make clock-report``'s, with sign-off's parasitics and
the SRAM clock pins included. Skew passes by 9 ps, less than tree-h's estimate
of 50 ps: the earliest sinks came 0.19 ns under the tree stage's estimate where
route-g's came 0.16 ns under. The mean is inside the 3.3 to 3.7 ns aim by
0.07 ns in ``func_a``. The worst setup path at slow is in ``func_a``, and the
hold figures at fast are 17 ps under route-g's, with margin.

The netlist runs on the routed netlist: the clock-switching run checked 753
of 753 outputs with the largest latency 17 cycles, one output in each of the
four drain windows (11, 17, 13 and 17 cycles) and none after a drain window;
the four-state run passed; scan shift passed on 8 chains of 932, 927, 929,
927, 927, 927, 927 and 344 flops. ``make cell-count`` and the floorplan check
passed, and the views were written one corner a session and read back.

Not checked or left open
------------------------

The ECO stage ran with its repair off, as it was not needed. Its fix for
DRT-1231 (run record eco-access) was shown on route-g's build only. Metal
fill stays off and the SRAMs are black boxes in LVS. Paths and power through
the SRAMs rest on their typical-only views.
