# Tanigawa-PCC

Tanigawa-PCC is the paired-carrier interference canceller of a satellite hub
modem. It removes the hub's own wide carrier, which comes back from the
satellite on top of a narrow remote carrier, by synthesizing the echo with a
32-tap complex filter from the transmitted reference and subtracting it. A
block-LMS engine adapts the taps and estimates echo drift, and a polyphase
resampler decimates the residual to two samples per narrow symbol for the
demodulator. It is one flat block, `pcc`, in sky130hd (ss, 1.60 V, 100 C),
with seven 512 x 32 SRAMs, delivered as a hardened block with the views that
chip integration needs. One layout serves two speed grades: `clk_a` at
80 MHz (12.5 ns) and at 75 MHz (13.333 ns), with `aclk` at half of it,
`clk_b` at 60 MHz and `scan_clk` at 25 MHz in both.

![Routed layout of rel-21b, release 2.1](runs/rel_21b.png)

The picture is the routed design of run rel-21b, release 2.1's layout, with
the identity register and 239 spare groups: the seven SRAMs, the standard
cells coloured by unit, the spare groups and revision ties in black, the
keep-out at the north-east corner and the met4 and met5 power straps.
Release 2.1's first layout is rel-21's (`runs/rel_21.png`), release 2.0 is
rel-20's (`runs/rel_20.png`), and releases 1.1 and 1.2 are route-h's
(`runs/route_h.png`, `runs/eco_d.png`).

## Releases

A release is the routed database and hand-off views that `make signoff`
builds from the commit given.

| Release | Content | Commit | Run | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | first closing run, RTL frozen | 851de6f | route-g | not signed off: SIGNOFF FAIL, with clock-pin slew, two slew pins and skew open |
| 1.1 | rebuilt clock tree and scan stitch | 59c599f | route-i (layout equal to route-h's) | SIGNOFF PASS, 28 checks; `signoff run --release` PASS, 29 checks |
| 1.2 | `STATUS` bits 3 `CMP_FULL_SCALE` and 4 `OUT_CLIP`, as an ECO on release 1.1's routed database | f9cb9b4 | eco-d | SIGNOFF PASS for the ECO, 29 checks, and for release 1.1's rebuild, 29 checks; every step of `make signoff` passed |
| 2.0 | 80 MHz grade on a new layout with release 1.2's function and footprint, signed off at 80 and 75 MHz | 90fd4bb | rel-20 (layout equal to grade-b's) | SIGNOFF PASS at 80 MHz (`pcc_80mhz`, 28 checks) and at 75 MHz (`pcc`, 28 checks); `signoff run --release` PASS for both, 29 checks each; every step of `make signoff` passed, in 2 h 51 min from an empty `build/` |
| 2.1 | `ID` register with a metal-programmable revision, 239 spare groups, and a metal-only change stage proved by a trial; new layout with release 2.0's footprint | 7615605 | rel-21b, third pass | SIGNOFF PASS at 80 MHz (`pcc_80mhz`, 28 checks) and at 75 MHz (`pcc`, 28 checks); `signoff run --release` PASS for both, 29 checks each; every step of `make signoff` passed, on its third pass (the first two stopped in the ECO stage); rebuilt by one `make signoff` from an empty `build/` in 3 h 11 min at 8debf08 (rel-21c, the same DEF and GDS content; `--release` PASS at both) |

Release 2.1 rebuilds from commit 7615605, and release 2.0 from 90fd4bb,
with `make signoff` from an empty `build/`; rel-21c rebuilt release 2.1
from 8debf08, whose flow inputs are 7615605's (the commits between changed
records, documents and the trial's targets only).
Releases 1.1 and 1.2 rebuild from commit f9cb9b4 with `make signoff`: there
release 1.1's flow runs on the frozen sources, and the clip flags are the
patch `eco/clip_flags.patch` applied to a copy of them, added to release
1.1's routed database by `eco/clip_flags.tcl` and signed off by
`signoff/pcc_eco.toml`. Since that commit the patch is merged into `rtl/`,
`model/`, `tb/` and `design.json`, so the sources hold release 1.2's
function, and release 1.2's ECO files have left the head; the flow's own ECO
stage, `flow/eco.tcl`, stays.

## Targets and results

Figures come from rel-21b's third pass (`runs/rel_21b.rst`), release 2.1,
and are sign-off's unless a make target is named. Where the grades differ,
the 80 MHz figure comes first. Figures that involve the SRAMs rest on their
typical-only timing and power views and are estimates. Release 2.0's figures
are in `runs/rel_20.rst`, and the record of rel-21b compares the two.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 at both grades | bench `test=workload` |
| Composite to output latency | 32 cycles at most | 11 nominal; 28 worst by the specification | bench runs |
| Clock-switch drain window, routed netlist | 32 cycles at most, no core clock phase under half the `clk_a` period | pass at 12.5 ns and at 13.333 ns | rel-21b, `make netlist-runs` |
| `ID` | 0x5043_0201 with OKAY in every core state | bench `axi`, `resets` and `switch` pass in sign-off's `bench` check | rel-21b |
| Footprint | release 1.2's outline, keep-out, signal and supply pins | 1,642 of 1,642 items equal | rel-21b, `make check-footprint` |
| Cells | about 98,000 planned, 196,000 ceiling | 102,462 at synthesis (+4.6%), 99,041 logic cells routed | rel-21b, `make cell-count` |
| Spares | reach about 100 um under 1 ns of slack at 80 MHz, 200 um elsewhere; 2 to 4% of the area expected | 239 groups (3,824 cells, 40,968 um2, 4.8% of the other cells), every cell within 90 um or 181 um | rel-21b, `make check-floorplan-routed` |
| Die area | at most 6,018,200 um2 | 6,018,144 um2 (3103.16 x 1939.36 um), unchanged | rel-21b |
| Utilization | 45% at the start | 50.0% routed with the spares, fill excluded | rel-21b |
| Setup, slow corner | met | 80 MHz: +0.47 (`func_a`), +3.62 (`func_b`), +6.29 (`shift`) ns; 75 MHz: +1.30, +3.62, +6.29 ns | rel-21b |
| Setup, typical and fast | met | 80 MHz: +3.52 / +5.61 / +8.10 and +4.31 / +6.18 / +8.78 ns; 75 MHz: +3.94 / +5.61 / +8.10 and +4.68 / +6.18 / +8.78 ns | rel-21b |
| SRAM read, half-cycle stage, 80 MHz | met with 0.5 ns kept | +2.27 ns (stage after it +1.23 ns) | rel-21b, an OpenROAD session on sign-off's parasitics |
| SRAM read nets | no global-route detour | 0 of 719 SRAM pin nets over 50 um beyond their pins, worst 24.6 um | rel-21b, report after global routing |
| Hold, fast corner | met | +0.11, +0.11, +0.13 ns at both grades | rel-21b |
| Hold, slow and typical | met | +0.38 / +0.38 / +0.57 and +0.19 / +0.19 / +0.27 ns at both grades | rel-21b |
| Clock insertion delay, slow | 3.5 +/- 0.4 ns (aim 3.3 to 3.7) | 3.688 ns (`func_a`), 3.684 ns (`func_b`), 3.766 ns (`shift`); typical 2.05, fast 1.36 ns; aim met | rel-21b, `make clock-report` |
| Clock skew, every mode, SRAM clock pins included | 0.6 ns (aim 0.55 ns) | 0.510 ns at slow, 0.284 typical, 0.178 fast; aim met | rel-21b, `make clock-report` |
| Static IR drop, fed at the edge | 3% per rail, of which the block's share is 0.5% | 80 MHz: VDD 0.452% (8.13 mV); 75 MHz: 0.426% (7.66 mV) | rel-21b |
| Power, typical | none set | 80 MHz: 138.9 mW; 75 MHz: 131.6 mW (estimates) | rel-21b |
| DRC (KLayout) and LVS | clean | clean, SRAMs as black boxes | rel-21b |
| Antennas | clean | clean | rel-21b |
| Slew and capacitance, slow | within limits | worst slew 0.436 ns against 0.75 (an SRAM address pin); SRAM clock pins up to 0.47 ns in the ECO stage's extraction | rel-21b |
| Clock-pin slew, typical | 150 ps | 128.83 ps (the switch synchronizers) | rel-21b |
| Mutants | 85% caught | 28 of 30 (93.3%), 17 of 20 in control logic (85%) | rel-21b |
| Coverage | 90% of lines and branches | 98.9% and 98.6% | rel-21b |
| Four-state and scan shift, routed netlist | no control output unknown, every chain shifts | pass at both periods; 8 chains (923 to 931 flops, and 344 on `aclk`) | rel-21b, `make netlist-runs` |
| Hand-off views | read back in a fresh session, each SDC with its grade's periods | pass for both grades, and `make views-fault` refused a missing model and a wrong period | rel-21b, `make views` |
| Metal-only trial | SIGNOFF PASS at both grades, `frozen` 0 cells added, removed, resized, moved; setup met at 80 MHz | 28 checks pass at both grades, setup +0.469 ns at 80 MHz and +1.302 ns at 75 MHz at the slow corner, `frozen` finds no change to the base layers, pins and outline (0 resized, 0 moved), goals open on the rename (1 added, 1 removed by name; 0 by the stage's own comparison), so SIGNOFF OPEN at both; new sink at 3.724 ns in the clock report; scan shift passes at both periods; GDS changed on met1 to met3 and via cells only (`make trial-layers`) | rel-21b; `make trial` as one command (rel-21c record) |

## What is closed and what is open

Closed: the specification and interface with both grades and the identity
register `ID`, the reference model, the RTL (release 1.2's function with `ID`
added), the self-checking testbench, one set of constraints per mode with the
`clk_a` and `aclk` periods as the grade's parameter, the flow from RTL to GDS
with the project's floorplan, pins, macros, power grid, scan chains, spare
groups, held revision ties, clock tree and ECO stage, the footprint check
against release 1.2, the metal-only change stage with its trial, and the
hand-off views of both grades with their read-back check and the spare list
(`doc/integration.rst` explains them). Release 2.1 is release 2.0's
successor (commit 7615605, run rel-21b): one layout that passes sign-off at
both grades, with setup and hold closed in every mode and corner, both
clock-tree closure aims met (skew 0.510 ns, mean 3.688 ns at the slow
corner), DRC, LVS, antennas, IR drop within the block's 0.5% share,
equivalence, crossings and the netlist runs at both periods, and no SRAM
read net detours. `make release` passed at both grades (29 checks each),
so release 2.1 is released; release 2.0 (commit 90fd4bb, run rel-20) stays
as it was. One `make signoff` from an empty `build/` in a fresh clone
rebuilt release 2.1's layout in 3 h 11 min with 8 threads, with a DEF equal
byte for byte and a GDS equal layer by layer to rel-21b's and both sign-off
runs passing, and `make release` passed there too (run rel-21c,
`runs/rel_21c.rst`); `make trial` ran as one command in 1 h 47 min.

Open, plainly:

- The trial's `frozen` figures read 1 cell added and 1 removed, the rename of
  the flop taken out of use, which equivalence needs (tried again with
  signoff 1.6d: without the rename, `equiv` fails on 227 registers).
  `signoff/pending` holds those rows for the trial's configurations, each
  starting with `tool:`, so the trial's verdicts are SIGNOFF OPEN, and the
  stage's own comparison under the cells' start names stands in: 0 added,
  removed, resized or moved.
- The spares take 4.8% of the other cells' area, over the plan's 2 to 4%,
  and 13 groups stand in the channels' soft blockages, which the plan
  excludes, since the SRAMs' read registers stand there.
- The leaves of the SRAMs' clock pins stand half way along their long ribs,
  so those pins see edges of up to 0.47 ns at the slow corner (the ECO
  stage's extraction), within the constraints' 0.75 ns; the flops' clock
  pins keep 128.83 ps at typical against 150.
- The grid allowance for the chip is 0.58 ohm per rail, 0.01 ohm under
  release 2.0's, since release 2.1 draws 1.2 mA more at 80 MHz.
- Mutants: survivors 4, 5, 94, 96 and 109 are release 1.2's, worked through
  in `runs/mutants_g.rst`; survivor 32 (a reset removed from an LMS flop that
  is read only after it is loaded) dropped out of this release's draw and is
  equivalent by reasoning only. No mutant was drawn in the `ID` logic.
- `make switch-faults` shows the clock-switch checks failing on mutated copies
  of the RTL at both periods; the netlist testbench's 32-cycle bound was shown
  on RTL, not on the routed netlist. The block has no metal fill, and its LVS
  treats the SRAMs as black boxes. The views' 75 and 80 MHz Liberty are equal
  apart from names.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, the bench at both grades, mutants and coverage, the flow through placement, the cell count, the floorplan and footprint checks with their faults, and `signoff --early` at both grades |
| `make signoff` | from an empty `build/`: the flow to GDS, the 80 MHz sign-off run beside the cell count, the floorplan checks on the placed and routed design with the spare fault, the footprint check, the netlist runs at both grades, the spare list and the layout picture, then the 75 MHz sign-off run, then the clock report, the hand-off views of both grades and their fault; it fails when any of them fails. It took 2 h 51 min with 8 threads for release 2.0 (rel-20), and 3 h 11 min for release 2.1 (rel-21c, one command from an empty `build/`) |
| `make release` | `signoff run --release` for both grades, each in its own folder, after `make signoff` has recorded their figures |
| `make trial` | after `make signoff`: the metal-only trial (revision 0x0202 and one register and gate moved onto spares) on a copy of the routed database, its GDS, its sign-off at both grades, its clock report, its scan-shift runs and the GDS layers it changed (`make trial-layers`), then both sign-off verdicts; a test of `eco/metal_only.tcl`, not a release. It took 1 h 47 min with 4 threads on rel-21b's build (rel-21c record) |
| `make spare-list` | the spare cells and revision ties of the routed database, with cell and place (`doc/spares.csv` is rel-21b's) |
| `make final` | the flow to the GDS in `build/flow`, each stage after the one whose inputs changed |
| `signoff run signoff/pcc_80mhz.toml`, `signoff/pcc.toml` | the whole sign-off at 80 MHz and at 75 MHz, in every mode and corner, on the one layout |
| `make netlist-runs` | Icarus runs of the routed netlist (clock switching, four-state, scan shift) at 12.5 and 13.333 ns; `netlist-runs-80mhz` and `netlist-runs-75mhz` run one grade, and `netlist-faults` shows each check failing on a bad input |
| `make switch-faults` | the clock-switch checks of the bench and the netlist testbench, each failing on a mutated RTL copy, at both periods |
| `make clock-report` | insertion delay and skew per mode and corner from the routed database and sign-off's parasitics, with the sinks that set the skew |
| `make views`, `make views-fault` | the hand-off views in `build/flow/views` (layout views once, constraints and timing models in `75mhz` and `80mhz`), each read back in a fresh session, and the read-back refusing a missing model and a wrong period |
| `make check-footprint`, `make footprint-fault` | the placed design against release 1.2's footprint in `flow/footprint.txt`, and the check refusing a moved pin |
| `make picture` | the layout picture of the routed database |
| `make check-floorplan`, `make check-floorplan-routed`, `make spare-fault` | the floorplan, scan, revision-tie and spare targets (the spares' reach among them) on the placed and on the routed design, and the check refusing a placement with one spare group taken out |
| `make cell-count` | the synthesized cell count against the plan |
| `python3 scripts/grade_design.py 80mhz` | rewrites `design_80mhz.json` from `design.json` with the 80 MHz periods (`make grade-check` compares them) |
| `python3 model/gen_cases.py` | rewrites the test vectors in `tests/cases` |

Stages rerun only when the content of their inputs changes. The flow runs at
8 threads (`NUM_CORES`), since its results repeat exactly only at a fixed
count. How to place the block in a chip is in `doc/integration.rst`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench, and netlist simulations in `tb/netlist` |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors, from `model/gen_cases.py` |
| `constraints/` | SDC by mode, with the 80 MHz grade's mode files in `grade_80mhz` |
| `flow/` | flow settings and hooks, and release 1.2's footprint list (`footprint.txt`, written by `scripts/footprint_list.tcl`) |
| `scripts/` | the project's own checks, views, spare list and picture |
| `eco/` | the metal-only change stage and its trial |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
