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

![Routed layout of rel-50, release 5.0](runs/rel_50.png)

The picture is the routed design of run rel-50's third pass, release 5.0's layout: the
seven SRAMs, the standard cells coloured by unit, the 229 spare groups and
the revision ties in black, the keep-out at the north-east corner and the met4
and met5 power straps. Release 4.0 is rel-42's (`runs/rel_42.png`), release
3.0 is rel-30's (`runs/rel_30.png`), and the
first layout of release 4.0's change, rel-40, which is not a release, is in
`runs/rel_40.png`. Release 2.1 is rel-21b's
(`runs/rel_21b.png`), release 2.0 is rel-20's (`runs/rel_20.png`), and
releases 1.1 and 1.2 are route-h's (`runs/route_h.png`, `runs/eco_d.png`).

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
| 3.0 | settings applied between passes, LMS groups kept once written, close samples held 5 cycles apart, a three-entry composite queue, both reset crossings synchronized, every flop inside the insertion-delay band; `ID` 0x5043_0300; new layout with release 2.0's footprint | 3385725 | rel-30 | not signed off: SIGNOFF OPEN at 80 MHz (`pcc_80mhz`, 24 checks passed) and at 75 MHz (`pcc`, 24 checks passed), open on the starved-burst miss alone (bench, gatesim, coverage, mutants); `make signoff` ended FAILED on its netlist runs alone, which reached their time limit beside the sign-off and passed when run again; `make release` not run, since it allows nothing open |
| 4.0 | the recompute of an idle gap keeps the echoes computed ahead, the one in the adder tree included, for a burst that arrives while the setting write is in flight; a `FINE_DELAY` write keeps an LMS group whose carrying pass has been subtracted; `ID` 0x5043_0400; new layout with release 2.0's footprint | f1aa8b0 (RTL of 0a351e6) | rel-42 | not signed off at 80 MHz: SIGNOFF FAIL (`pcc_80mhz`, 27 checks passed) on setup alone, -0.157 ns at the slow corner in `func_a` on 19 LMS control registers; SIGNOFF PASS at 75 MHz (`pcc`, 28 checks passed), so the layout is signed off at 75 MHz alone; record `runs/rel_40.rst`. The layouts of the two earlier versions of the change were rel-40 (SIGNOFF FAIL at both grades on gatesim's `commits` run alone, which found a fault) and rel-41 (stopped in routing) |
| 5.0 | an idle-gap recompute keeps an LMS commit whose carrying pass has been subtracted, and a tap write of its group applied there takes the commit's delta, so a burst after the gap takes 28 cycles at most; shorter LMS and filter control paths for 80 MHz, with the same behaviour at the ports; `ID` 0x5043_0500; new layout with release 2.0's footprint | 8ee16fa (RTL of d9d3732) | rel-50, third pass | SIGNOFF PASS at 80 MHz (`pcc_80mhz`, 28 checks) and at 75 MHz (`pcc`, 28 checks); every step of `make signoff` passed, the clock report included; `signoff run --release` PASS for both, 30 checks each, at 1189719 (bench of 41a222a); record `runs/rel_50.rst`. The second pass, at f039e4f, passed both sign-off runs and failed the clock report on 7 flops at 3.902 to 3.904 ns |

Release 5.0's RTL and bench are those of 41a222a (RTL unchanged since
d9d3732), and its layout, run rel-50's third pass, is built from the flow
inputs of 8ee16fa, whose ECO stage extracts with the kit's slow-corner rules,
moves cells off the held ties and gives a late spine driver `buf_16`; record
`runs/rel_50.rst`. Its stages up to routing ran at d9d3732, whose inputs to
them are 8ee16fa's.
Release 4.0's RTL is at 0a351e6 and its layout, run rel-42, is built from
the flow inputs of f1aa8b0, whose ECO stage gives the weak cells of nearly
failing paths the next drive; the commits after 0a351e6 up to f1aa8b0
changed documents, records and the ECO stage alone. Release 3.0 is the layout of commit
3385725's flow inputs (record
`runs/rel_30.rst`): its run placed the design at daf1c47 and took the tree
stage onward at 38d1559, with no flow input changed since. Release 2.1's
metal-only trial (`eco/trial.mk`, `eco/trial.patch`, `eco/trial.tcl`,
`eco/trial_source.sh` and the configurations `eco/pcc_trial*.toml`) changed
release 2.1's routed database, so it runs at commit f7384d7 (`make trial`
there) and is outside the build and CI since release 3.0.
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

Layout figures come from rel-50's third pass (`runs/rel_50.rst`), release 5.0; rows that
name the bench give the bench at the head in a Verilator build with
sign-off's flags, whose RTL and bench are release 5.0's.
Figures are sign-off's unless a make target is named. Where the grades differ, the 80 MHz
figure comes first. Figures that involve the SRAMs rest on their typical-only
timing and power views and are estimates. Release 2.1's figures are in
`runs/rel_21b.rst`, and rel-30's record compares the two.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 at both grades | bench `test=workload` |
| Composite to output latency | 32 cycles at most (28 for a sample held for its own late pass, 30 and 32 for the third and fourth samples of a starved burst) | 11 nominal, 26 with the reference starved, 15 for two samples 1 to 4 cycles apart; 26, 28, 30 and 32 by place in a starved burst of 4 at a spacing of 6 | bench runs at the head |
| Setting writes at the sustained rate | every sample used, 28 cycles at most | none lost; 11 cycles in modes A and B with 7 `TAP` and `FINE_DELAY` writes at one sample in 8, 26 with the reference starved | bench `settings_latency` |
| `LMS_EN` cleared before a group boundary | one tap order for every sample | 16 clears across the boundary, one order each | bench `revoke_order` |
| Two samples 1 to 4 cycles apart | an exact output for each counted sample | 48 of 48 exact | bench `close_samples` |
| Burst of 4 at a spacing of 6, reference starved | no loss; 28, 28, 30 and 32 cycles by place | no loss, every output exact, 26, 28, 30 and 32 cycles | bench `starved_burst` |
| Burst of 4 at a spacing of 6 after a `TAP` or `FINE_DELAY` write that waits through the idle gap | no loss, 28 cycles at most for each sample | none lost, every output the old or the new value with one switch point; worst 11, 22, 24 and 26 cycles (`TAP`) and 11, 11, 21 and 23 (`FINE_DELAY`) in modes A and B, 98 and 100 trials at 75 and 80 MHz; 28 at most with the reference starved late in the gap and at LMS group boundaries; at a group boundary whose carrying pass has been subtracted (`TAP` shown 0 to 10 cycles after the stop, burst 17 to 30 cycles after it, groups 0 to 6) worst 22, 24, 26 and 28, 580 trials a grade, with the `FINE_DELAY` and `LMS_EN` neighbours; with `LMS_EN` cleared ahead of the `TAP` write, the recompute is shown exactly when no sample comes at the 17 edges after the stop | bench `gap_setting_burst`, `late_pass_burst`, `commit_gap_burst`, `abandon_gap_burst`, `group_gap_burst` |
| Reset crossings | a register changes only at its own clock's edge; one response per access | none between edges; every access answered once | bench `axi_reset_crossing`, `core_reset_crossing`; `make reset-probe` |
| Reset from a random start state | the resets tested from a random start state, alone and together | every bench run of both grades passes on the RTL from all ones and from two random starts, 72 of 72; with the settings request left out of the core reset, the first `FINE_DELAY` write after reset is answered but not applied (read back 0 for 5) from all ones | `make start-states` at the head |
| Clock-switch drain window, routed netlist | 32 cycles at most, no core clock phase under half the `clk_a` period | pass at 12.5 ns and at 13.333 ns: 1,600 samples, 753 outputs, 0 wrong, drain windows 11 to 16 cycles, shortest core clock phase 6.25 and 6.667 ns, in 585 and 578 s | rel-50, `make netlist-runs` |
| `ID` | 0x5043_0500 with OKAY in every core state | bench `axi`, `resets` and `switch` pass at the head | bench at the head |
| Footprint | release 1.2's outline, keep-out, signal and supply pins | 1,642 of 1,642 items equal | rel-50, `make check-footprint` |
| Cells | about 98,000 planned, 196,000 ceiling | 101,364 at synthesis (+3.4%; sign-off counts 101,357), 97,987 logic cells routed | rel-50, `make cell-count` |
| Spares | reach about 100 um under 1 ns of slack at 80 MHz, 200 um elsewhere; 2 to 4% of the area expected | 229 groups (3,664 cells, 39,254 um2, 4.5% of the other cells), every cell within 91 um or 180 um | rel-50, `make check-floorplan-routed` |
| Die area | at most 6,018,200 um2 | 6,018,144 um2 (3103.16 x 1939.36 um), unchanged | rel-50 |
| Utilization | 45% at the start | 50.1% routed with the spares, fill excluded | rel-50 |
| Setup, slow corner | met | 80 MHz: +0.27 (`func_a`), +3.35 (`func_b`), +6.34 (`shift`) ns; 75 MHz: +1.11, +3.35, +6.34 ns | rel-50 |
| Setup, typical and fast | met | 80 MHz: +3.33 / +5.42 / +8.12 and +4.19 / +6.19 / +8.81 ns; 75 MHz: +3.75 / +5.42 / +8.12 and +4.60 / +6.19 / +8.81 ns | rel-50 |
| Hold, fast corner | met | +0.12 in `func_a` and `func_b` (removal included), +0.14 in `shift`, at both grades | rel-50 |
| Hold, slow and typical | met | +0.42 / +0.42 / +0.64 and +0.21 / +0.21 / +0.26 ns, at both grades | rel-50 |
| Clock insertion delay, slow, every flop | 3.5 +/- 0.4 ns in modes A and B (mean aim 3.3 to 3.7) | met: flops 3.483 to 3.851 ns in `func_a` and 3.476 to 3.844 ns in `func_b`, means 3.654 and 3.647 ns; SRAM clock pins 3.415 to 3.788 ns; `shift` 3.986 ns mean; typical 2.05, fast 1.36 ns | rel-50, `make clock-report` |
| Clock skew, every mode, SRAM clock pins included | 0.6 ns (aim 0.55 ns) | 0.436 ns at slow, 0.228 typical, 0.165 fast; aim met | rel-50, `make clock-report` |
| Static IR drop, fed at the edge | 3% per rail, of which the block's share is 0.5% | 80 MHz: VDD 0.462% (8.32 mV); 75 MHz: 0.435% (7.83 mV) | rel-50 |
| Power, typical | none set | 80 MHz: 137.1 mW; 75 MHz: 129.9 mW (estimates) | rel-50 |
| DRC (KLayout) and LVS | clean | clean, SRAMs as black boxes | rel-50 |
| Antennas | clean | clean | rel-50 |
| Clock-pin slew, typical | 150 ps | 135.23 ps | rel-50 |
| Mutants | 26 of 30, 14 of 20 in control logic | 28 of 30 and 17 of 20 | rel-50 |
| Coverage | 90% of lines and branches | 99.0% and 98.9% | rel-50 |
| Four-state and scan shift, routed netlist | no control output unknown, every chain shifts | pass at both periods; 8 chains (942 to 948 flops, and 340 on `aclk`) | rel-50, `make netlist-runs` |
| Hand-off views | read back in a fresh session, each SDC with its grade's periods | pass for both grades, and `make views-fault` refused a missing model and a wrong period | rel-50, `make views` |

## What is closed and what is open

Closed: the specification and interface with both grades, the reference
model, the RTL (release 1.2's function with `ID`, release 3.0's mends of
the settings path, the LMS commit order, close samples, the composite queue
and the reset crossings, release 4.0's idle-gap recompute that keeps its
old echoes, and release 5.0's kept commit at that recompute), the self-checking testbench with a test for each mend, one set of constraints per mode with the `clk_a` and `aclk` periods as
the grade's parameter, the flow from RTL to GDS with the project's floorplan,
pins, macros, power grid, scan chains, spare groups, held revision ties, clock
tree and ECO stage, the footprint check against release 1.2, the metal-only
change stage, and the hand-off views of both grades with their read-back
check and the spare list (`doc/integration.rst` explains them). Release 5.0's
layout (rel-50's third pass) passes every step of `make signoff`: both sign-off runs (SIGNOFF PASS, 28 checks each), the netlist runs, the clock report, the floorplan, footprint and spare checks and the views. Release 2.1 (commit 7615605, run rel-21b) stays as it
was, signed off and released.

Open, plainly:

- 8ee16fa was not rebuilt from an empty `build/` by one command: rel-50 ran
  its stages up to routing at d9d3732, whose inputs to them are 8ee16fa's,
  and its ECO stage three times on the same routed database.
- The `TAP` and `FINE_DELAY` trials of `group_gap_burst` do not check whether
  the recompute was made, only the latency, the outputs and the taps read
  back, so a burst 17 cycles after the stop passes with the write applied
  either way. Only the trials with `LMS_EN` cleared ahead of the write check
  the recompute.
- Release 4.0 (rel-42) was signed off at 75 MHz alone. It missed 80 MHz by
  0.157 ns on LMS control paths, which release 5.0's RTL shortens, and its
  RTL fails the bench's `group_gap_burst`.
- The first version of the change was laid out as rel-40: every check passed
  at both grades except gatesim's `commits` run, whose random starts showed a
  skipped pass starting on a stale written check (mended); rel-40 is not a
  release.
- Release 3.0 stays not signed off. Its starved-burst test now holds the
  documented 26 to 32 cycles by place and passes, and `signoff/pending` is
  empty, but release 3.0's RTL fails the new gap tests.
- A starved burst's fourth sample takes 32 cycles, so one output can come one
  old-clock edge after the 32-cycle drain window of a clock switch, for that
  sample taken at the pause's first edge. This was derived, not simulated.
- A `TAP` or `FINE_DELAY` write now waits for the samples of the passes
  already computed, so its access time depends on the composite input: up to
  34 `aclk` cycles in mode A and 42 in mode B, and 74 and 96 when it also waits
  for an LMS commit and the centroid unit. These bounds are derived from the
  RTL; the worst measured were 37 and 69 core cycles.
- `make start-states` runs the RTL with the project's own models of the four
  kit cells that it instantiates (`tb/start/kit_cells.v`, functions from the
  kit's Liberty), not with the kit's or sign-off's models. With the settings
  request left out of the core reset, 9 and 10 of the 12 runs at 75 and
  80 MHz failed from all ones, none from seed 1 and 7 and 8 from seed 2; which
  value each random start gave that register was not read from the runs, so
  the fault run relies on the start from all ones. Sign-off's bench, and its
  mutants, start at zero, so a fault of that kind passes them; this check
  runs in `make ci` only.
- Mutant survivors 2, 4, 95, 98 and 103 (rel-50's sign-off) change nothing
  at the ports by reading of the RTL, not by proof.
- The spares take 4.5% of the other cells' area, over the plan's 2 to 4%,
  and 13 groups stand in the channels' soft blockages, which the plan
  excludes, since the SRAMs' read registers stand there.
- `doc/integration.rst` keeps release 2.1's grid allowance of 0.58 ohm per
  rail. Release 5.0 draws less (137.1 mW against 138.9 mW at 80 MHz, estimates),
  so the allowance stands, but it was not recomputed.
- The block has no metal fill, and its LVS treats the SRAMs as black boxes.
  The views' 75 and 80 MHz Liberty are equal apart from names. `make
  release` was not run for releases 3.0 and 4.0.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, the bench at both grades, mutants and coverage, the clock-switch fault runs, the reset-crossing probe and the bench from power-up states other than zero, the flow through placement, the cell count, the floorplan and footprint checks with their faults, and `signoff --early` at both grades |
| `make signoff` | from an empty `build/`: the flow to GDS, the 80 MHz sign-off run beside the cell count, the floorplan checks on the placed and routed design with the spare fault, the footprint check, the netlist runs at both grades, the spare list and the layout picture, then the 75 MHz sign-off run, then the clock report, the hand-off views of both grades and their fault; it fails when any of them fails. It took 2 h 51 min with 8 threads for release 2.0 (rel-20), and 3 h 11 min for release 2.1 (rel-21c, one command from an empty `build/`) |
| `make release` | `signoff run --release` for both grades, each in its own folder, after `make signoff` has recorded their figures |
| `make spare-list` | the spare cells and revision ties of the routed database, with cell and place (`doc/spares.csv` is rel-50's) |
| `make final` | the flow to the GDS in `build/flow`, each stage after the one whose inputs changed |
| `signoff run signoff/pcc_80mhz.toml`, `signoff/pcc.toml` | the whole sign-off at 80 MHz and at 75 MHz, in every mode and corner, on the one layout |
| `make netlist-runs` | Icarus runs of the routed netlist (clock switching, four-state, scan shift) at 12.5 and 13.333 ns; `netlist-runs-80mhz` and `netlist-runs-75mhz` run one grade, and `netlist-faults` shows each check failing on a bad input |
| `make switch-faults` | the clock-switch checks of the bench and the netlist testbench, each failing on a mutated RTL copy, at both periods |
| `make start-states` | every bench run of both grades on the RTL under Verilator from all ones and from two random power-up states, then reset as the bench applies it (sign-off's bench starts at zero), and a fault run with the settings request left out of the core reset, which must fail the `FINE_DELAY` read-back from all ones; about 9 minutes with 8 threads, most of it in two builds |
| `make reset-probe` | the bench's reset-crossing tests on the RTL under Icarus at both periods, beside a probe that fails when a register that one reset may reach only through its own clock changes between that clock's edges |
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
| `tb/` | the top-level testbench, netlist simulations in `tb/netlist`, the runs from power-up states in `tb/start`, and the RTL edits of the fault runs in `tb/faults` |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors, from `model/gen_cases.py` |
| `constraints/` | SDC by mode, with the 80 MHz grade's mode files in `grade_80mhz` |
| `flow/` | flow settings and hooks, and release 1.2's footprint list (`footprint.txt`, written by `scripts/footprint_list.tcl`) |
| `scripts/` | the project's own checks, views, spare list and picture |
| `eco/` | the metal-only change stage, and release 2.1's trial of it, which runs at commit f7384d7 (`make trial` there) and is outside the build since release 3.0 |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
