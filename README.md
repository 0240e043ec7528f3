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

![Routed layout of rel-20, release 2.0](runs/rel_20.png)

The picture is the routed design of run rel-20, release 2.0's closing run,
which rebuilt grade-b's 80 MHz layout exactly: the seven SRAMs, the standard
cells coloured by unit, the keep-out at the north-east corner and the met4 and
met5 power straps. Releases 1.1 and 1.2 are route-h's layout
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

Releases 1.1 and 1.2 rebuild from commit f9cb9b4 with `make signoff`: there
release 1.1's flow runs on the frozen sources, and the clip flags are the
patch `eco/clip_flags.patch` applied to a copy of them, added to release
1.1's routed database by `eco/clip_flags.tcl` and signed off by
`signoff/pcc_eco.toml`. Since that commit the patch is merged into `rtl/`,
`model/`, `tb/` and `design.json`, so the sources hold release 1.2's
function, and the ECO files have left the head; the flow's own ECO stage,
`flow/eco.tcl`, stays.

## Targets and results

Figures come from rel-20 (`runs/rel_20.rst`), release 2.0's closing run,
whose layout and sign-off figures equal grade-b's (`runs/grade_b.rst`), and
are sign-off's unless a make target is named. Where the grades differ, the 80 MHz figure comes first.
Figures that involve the SRAMs rest on their typical-only timing and power
views and are estimates. Release 1.2's figures are in `runs/eco_d.rst`.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 at both grades | bench `test=workload` |
| Composite to output latency | 32 cycles at most | 11 nominal, 17 in the overrun run, 27 with the reference starved; 28 worst by the specification | bench runs |
| Clock-switch drain window, routed netlist | 32 cycles at most, no core clock phase under half the `clk_a` period | 11 to 17 cycles (4 drain windows, 1 output each), 753 of 753 outputs right, at 12.5 ns (bound 6.25 ns) and at 13.333 ns (bound 6.667 ns) | rel-20, `make netlist-runs` |
| Clip flags | set, cleared and reset as the interface gives | bench `test=flags` passes on RTL and on the routed netlist | rel-20 |
| Footprint | release 1.2's outline, keep-out, signal and supply pins | 1,642 of 1,642 items equal | rel-20, `make check-footprint` |
| Cells | about 98,000 planned, 196,000 ceiling | 102,526 at synthesis (+4.6%), 99,102 logic cells routed | rel-20, `make cell-count` |
| Die area | at most 6,018,200 um2 | 6,018,144 um2 (3103.16 x 1939.36 um), unchanged | rel-20 |
| Utilization | 45% at the start | 49.2% routed, fill excluded | rel-20 |
| Port budgets | composite 45%, reference 50%, timing correction 55%, narrow output 40%, AXI4-Lite 40% of `aclk` | at 80 MHz 5.63, 6.25, 6.88, 5.00 and 10.0 ns; at 75 MHz 6.00, 6.67, 7.33, 5.33 and 10.67 ns; met | rel-20 |
| Setup, slow corner | met | 80 MHz: +0.34 (`func_a`), +3.44 (`func_b`), +6.36 (`shift`) ns; 75 MHz: +1.18, +3.44, +6.36 ns | rel-20 |
| Setup, typical and fast | met | 80 MHz: +3.38 / +5.48 / +8.13 and +4.17 / +6.20 / +8.81 ns; 75 MHz: +3.80 / +5.48 / +8.13 and +4.59 / +6.20 / +8.81 ns | rel-20 |
| SRAM read, half-cycle stage, 80 MHz | met with 0.5 ns kept | +1.33 ns (stage after it +1.18 ns) | rel-20, `scripts/failing_paths.tcl` |
| Hold, fast corner | met | +0.12, +0.12, +0.08 ns at both grades | rel-20 |
| Hold, slow and typical | met | +0.45 / +0.45 / +0.28 and +0.22 / +0.22 / +0.17 ns at both grades | rel-20 |
| Clock insertion delay, slow | 3.5 +/- 0.4 ns (aim 3.3 to 3.7) | 3.69 ns (`func_a`), 3.69 ns (`func_b`), 4.02 ns (`shift`); typical 2.05, fast 1.36 ns | rel-20, `make clock-report` |
| Clock skew, every mode, SRAM clock pins included | 0.6 ns (aim 0.55 ns) | 0.553 ns at slow, 0.301 typical, 0.182 fast | rel-20, `make clock-report` |
| Static IR drop, fed at the edge | 3% per rail, of which the block's share is 0.5% | 80 MHz: VDD 0.460% (8.29 mV); 75 MHz: VDD 0.433% (7.80 mV) | rel-20 |
| Power, typical | none set | 80 MHz: 136.8 mW; 75 MHz: 129.6 mW (estimates) | rel-20 |
| DRC (KLayout) and LVS | clean | clean, SRAMs as black boxes | rel-20 |
| Antennas | clean | clean | rel-20 |
| Slew and capacitance, slow | within limits | worst slew 0.457 ns against 0.75 (an SRAM address pin), worst SRAM output load 14.1 fF against 27.6 | rel-20 |
| Mutants | 85% caught | 27 of 30 (90%), 17 of 20 in control logic (85%), 3 more proved equivalent; the survivors are release 1.2's (`runs/mutants_g.rst` and survivor 32) | rel-20 |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | rel-20 |
| Four-state and scan shift, routed netlist | no control output unknown, every chain shifts | pass at both periods; 8 chains (923 to 933 flops, and 344 on `aclk`) | rel-20, `make netlist-runs` |
| Hand-off views | read back in a fresh session, each SDC with its grade's periods | pass for both grades; the read-back refused a missing model and an 80 MHz SDC at 13.333 ns (`make views-fault`) | rel-20, `make views` |

## What is closed and what is open

Closed: the specification and interface with both grades, the reference
model, the RTL with the clip flags merged (release 1.2's function, bit for
bit), the self-checking testbench, one set of constraints per mode with the
`clk_a` and `aclk` periods as the grade's parameter, the flow from RTL to GDS
with the project's floorplan, pins, macros, power grid, scan chains, clock
tree and ECO stage, the footprint check against release 1.2, and the hand-off
views of both grades with their read-back check (`doc/integration.rst`
explains them). Release 2.0 is released: `make signoff` at commit 90fd4bb
built it from an empty `build/` in 2 hours 51 minutes with 8 threads (run
rel-20), and every step passed. Setup and hold close in every mode and corner
at both grades, and DRC, LVS, antennas, IR drop within the block's 0.5% share,
equivalence, crossings and the netlist runs at both periods pass. Nothing is
open in `signoff/pending`.

Open, plainly:

- The clock skew is 0.553 ns at the slow corner, 3 ps over the 0.55 ns
  closure aim and inside the 0.6 ns limit, with the mean at 3.687 ns, 13 ps
  inside the 3.7 ns aim. The SRAM clock pins do not set it: they arrive by
  3.999 ns. Seven port-0 read registers of `bank[0]` on one leaf by the
  south core edge, at the end of a rib of about 1,360 um, arrive at 4.026 to
  4.027 ns, and without the eight registers after 4.0 ns the skew would be
  0.525 ns (`runs/rel_20.rst`). A repeater on that rib, or the leaf nearer
  the spine, was not tried, since it needs a new layout.
- Global routing still takes some SRAM read nets round the macro edge
  (`dout1[2]` of `bank[1]` on grade-b and rel-20, `dout1[3]` on grade-a). The ECO
  stage's repair buffers them, and on rel-20 the half-cycle stage keeps
  1.33 ns, but the detour itself was not removed.
- Mutants: the survivors are release 1.2's, worked through in
  `runs/mutants_g.rst`, and survivor 32 (a reset removed from an LMS flop
  that is read only after it is loaded), equivalent by reasoning and not
  simulated. No RTL changed for the 80 MHz grade.
- `make switch-faults` shows the clock-switch checks failing on mutated copies
  of the RTL at both periods; the netlist testbench's 32-cycle bound was shown
  on RTL, not on the routed netlist. The block has no metal fill, and its LVS
  treats the SRAMs as black boxes.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, the bench at both grades, mutants and coverage, the flow through placement, the cell count, the floorplan and footprint checks with their faults, and `signoff --early` at both grades |
| `make signoff` | from an empty `build/`: the flow to GDS, the 80 MHz sign-off run beside the cell count, the floorplan and footprint checks, the netlist runs at both grades and the layout picture, then the 75 MHz sign-off run, then the clock report, the hand-off views of both grades and their fault; it fails when any of them fails. It took 2 h 51 min with 8 threads (rel-20) |
| `make release` | `signoff run --release` for both grades, each in its own folder, after `make signoff` has recorded their figures |
| `make final` | the flow to the GDS in `build/flow`, each stage after the one whose inputs changed |
| `signoff run signoff/pcc_80mhz.toml`, `signoff/pcc.toml` | the whole sign-off at 80 MHz and at 75 MHz, in every mode and corner, on the one layout |
| `make netlist-runs` | Icarus runs of the routed netlist (clock switching, four-state, scan shift) at 12.5 and 13.333 ns; `netlist-runs-80mhz` and `netlist-runs-75mhz` run one grade, and `netlist-faults` shows each check failing on a bad input |
| `make switch-faults` | the clock-switch checks of the bench and the netlist testbench, each failing on a mutated RTL copy, at both periods |
| `make clock-report` | insertion delay and skew per mode and corner from the routed database and sign-off's parasitics, with the sinks that set the skew |
| `make views`, `make views-fault` | the hand-off views in `build/flow/views` (layout views once, constraints and timing models in `75mhz` and `80mhz`), each read back in a fresh session, and the read-back refusing a missing model and a wrong period |
| `make check-footprint`, `make footprint-fault` | the placed design against release 1.2's footprint in `flow/footprint.txt`, and the check refusing a moved pin |
| `make picture` | the layout picture of the routed database |
| `make check-floorplan`, `make cell-count` | the floorplan and scan targets on the placed design, and the synthesized cell count against the plan |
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
| `scripts/` | the project's own checks, views and picture |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
