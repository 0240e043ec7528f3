# Tanigawa-PCC

Tanigawa-PCC is the paired-carrier interference canceller of a satellite hub
modem. It removes the hub's own wide carrier, which comes back from the
satellite on top of a narrow remote carrier, by synthesizing the echo with a
32-tap complex filter from the transmitted reference and subtracting it. A
block-LMS engine adapts the taps and estimates echo drift, and a polyphase
resampler decimates the residual to two samples per narrow symbol for the
demodulator. It is one flat block, `pcc`, in sky130hd at 75 MHz (ss, 1.60 V,
100 C), with seven 512 x 32 SRAMs, delivered as a hardened block with the
views that chip integration needs.

![Routed layout of route-h](runs/route_h.png)

The picture is the routed design of run route-h, which release 1.1 and,
with 53 added cells, release 1.2 share: the seven SRAMs, the standard cells
coloured by unit, the keep-out at the north-east corner and the met4 and met5
power straps. `runs/eco_d.png` marks where release 1.2's cells went.

## Releases

A release is the routed database and hand-off views that `make signoff`
builds from the commit given.

| Release | Content | Commit | Run | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | first closing run, RTL frozen | 851de6f | route-g | not signed off: SIGNOFF FAIL, with clock-pin slew, two slew pins and skew open |
| 1.1 | rebuilt clock tree and scan stitch | 59c599f | route-i (layout equal to route-h's) | SIGNOFF PASS, 28 checks; `signoff run --release` PASS, 29 checks |
| 1.2 | `STATUS` bits 3 `CMP_FULL_SCALE` and 4 `OUT_CLIP`, as an ECO on release 1.1's routed database | f9cb9b4 | eco-d | SIGNOFF PASS for the ECO, 29 checks, and for release 1.1's rebuild, 29 checks; every step of `make signoff` passed |

Releases 1.1 and 1.2 rebuild from commit f9cb9b4 with `make signoff`: there
release 1.1's flow runs on the frozen sources, and the clip flags are the
patch `eco/clip_flags.patch` applied to a copy of them, added to release
1.1's routed database by `eco/clip_flags.tcl` and signed off by
`signoff/pcc_eco.toml`. Since that commit the patch is merged into `rtl/`,
`model/`, `tb/` and `design.json`, so the sources hold release 1.2's
function, and the ECO files have left the head; the flow's own ECO stage,
`flow/eco.tcl`, stays.

The figures below are release 1.2's, from its commit.

## Targets and results

Figures come from eco-d, release 1.2's closing run (`runs/eco_d.rst`), and are
sign-off's unless a make target is named. Figures that involve the SRAMs rest
on their typical-only timing and power views and are estimates.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 | bench `test=workload` |
| Composite to output latency | 32 cycles at most | 11 nominal, 17 in the overrun run, 27 with the reference starved; 28 worst by the specification | bench runs |
| Latency of outputs in a clock-switch drain window | 32 cycles at most | 11 to 17 cycles (4 drain windows, 1 output each) | eco-d, `make eco-netlist-runs` |
| Outputs after the drain window while `switch_pause` is high | none | none, 753 of 753 outputs right | eco-d, `make eco-netlist-runs` |
| Clip flags | set, cleared and reset as the interface gives | bench `test=flags` passes on RTL and on the routed netlist | eco-d |
| ECO size | at most 60 cells added, none moved or removed | 53 added, 0 moved, 0 removed, 0 resized; 414 nets rerouted | eco-d, `frozen` |
| Cells | about 98,000 planned, 196,000 ceiling | 102,526 at synthesis of the patched RTL (+4.6%) | eco-d, `make eco-cell-count` |
| Die area | at most 6,018,200 um2 | 6,018,144 um2 (3103.16 x 1939.36 um), unchanged | eco-d |
| Utilization | 45% at the start | 49.1% routed, fill excluded | eco-d |
| Setup, slow corner | met | +0.56 (`func_a`), +3.34 (`func_b`), +6.14 (`shift`) ns | eco-d |
| Setup, typical and fast | met | +3.75 / +5.42 / +7.99 and +4.61 / +6.20 / +8.71 ns | eco-d |
| Hold, fast corner | met | +0.12, +0.12, +0.12 ns | eco-d |
| Hold, slow and typical | met | +0.45 / +0.45 / +0.57 and +0.23 / +0.23 / +0.24 ns | eco-d |
| Clock insertion delay, slow | 3.5 +/- 0.4 ns (centred within 3.3 to 3.7) | 3.63 ns (`func_a`), 3.62 ns (`func_b`), 3.78 ns (`shift`); typical 2.01, fast 1.34 ns | eco-d, `make eco-clock-report` |
| Clock skew, every mode, SRAM clock pins included | 0.6 ns | 0.593 ns at slow, 0.310 typical, 0.183 fast | eco-d, `make eco-clock-report` |
| Clock-pin slew, typical | 150 ps | 134.5 ps | eco-d |
| Static IR drop, fed at the edge | 3% per rail | VDD 0.43% (7.8 mV), VSS 0.42% (7.7 mV) | eco-d |
| Power, typical | none set | 128.5 mW (estimate) | eco-d |
| DRC (KLayout) and LVS | clean | clean, SRAMs as black boxes | eco-d |
| Antennas | clean | clean | eco-d |
| Slew and capacitance, slow | within limits | worst slew 0.344 ns against 0.75, worst SRAM output load 21.0 fF against 27.6 | eco-d |
| Mutants | 85% caught | 27 of 30 (90%), 17 of 20 in control logic | eco-d |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | eco-d |
| Four-state run, routed netlist | no control output unknown | passes | eco-d, `make eco-netlist-runs` |
| Scan shift, routed netlist | every chain shifts | 8 chains (927 to 932 flops, and 344 on `aclk`), no error | eco-d, `make eco-netlist-runs` |
| Hand-off views | read back in a fresh session | pass | eco-d, `make eco-views` |

## What is closed and what is open

Closed: the specification and interface, the reference model, the frozen RTL
of release 1.1 with the bank-side read registers and the clock-switch drain
window, the clip-flag patch of release 1.2 with its bench, the
self-checking testbench, the constraints for the three modes, the flow from
RTL to GDS with the project's floorplan, pins, macros, power grid, scan chains
and clock tree, the ECO script, and the hand-off views with their read-back
check (`doc/integration.rst` explains them). Setup and hold close in every
mode and corner, and DRC, LVS, antennas, IR drop, equivalence, crossings,
the frozen table and the netlist runs pass. Nothing is open in
`signoff/pending`.

Open, plainly:

- eco-d's passing `make signoff` (third pass, f9cb9b4, 1 hour 30 minutes)
  ran in a build whose release 1.1 stages had been built from empty the same
  day (`make final` at 19d1e83, 2 hours 5 minutes) and were up to date by
  content. It was not one command from an empty `build/`; from the stage
  times that would take about 4 hours 20 minutes, which was not measured.
  The two earlier passes each lost one of the two sign-off runs, then run side
  by side, to the kernel's out-of-memory killer, and the first found two
  faults in the project's scripts; both are mended and the runs now go one
  after the other (`runs/eco_d.rst`).
- The closest margins are clock skew, 0.593 ns against 0.6 ns at the slow
  corner (2 ps more than release 1.1), and the mean insertion delay, 3.63 ns
  in `func_a` against the 3.7 ns edge of the centring aim.
- The ECO finds the read select and enable of the read data register by the
  shape of release 1.1's synthesized logic. It stops when the shape differs,
  and equivalence proves the result, but a new synthesis of release 1.1 would
  need the script read again.
- Mutants: the survivors are route-g's five, worked through in
  `runs/mutants_g.rst`, and survivor 32 (a reset removed from an LMS flop
  that is read only after it is loaded), equivalent by reasoning and not
  simulated. None lies in the new logic.
- The ECO stage of release 1.1's flow frees every net whose routed wire ends
  on a detailed-route worker edge over one of its own pins (DRT-1231,
  `runs/eco_access.rst`); its repair stays off and has not run in a closing
  run. The clip-flag ECO uses the same freeing and routed clean.
- `make switch-faults` shows the clock-switch checks failing on mutated copies
  of the RTL; the netlist testbench's 32-cycle bound was shown on RTL, not on
  the routed netlist. The block has no metal fill, and its LVS treats the
  SRAMs as black boxes. `signoff run --release` was not run on the ECO.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, bench, mutants and coverage, the flow through placement, the cell count and the floorplan check with their faults, and `signoff --early` in every mode |
| `make signoff` | from an empty `build/`: the flow to GDS and its sign-off run, the clock report, the hand-off views, the cell count, the floorplan check, the netlist runs and the layout picture; it fails when any of them fails |
| `make final` | the flow to the GDS in `build/flow`, each stage after the one whose inputs changed |
| `signoff run signoff/pcc.toml` | the whole sign-off, in every mode and corner |
| `make netlist-switch`, `netlist-four-state`, `netlist-scan` | Icarus runs of the routed netlist (`netlist-faults` shows each failing on a bad input) |
| `make switch-faults` | the clock-switch checks of the bench and the netlist testbench, each failing on a mutated RTL copy |
| `make clock-report` | insertion delay and skew per mode and corner from the routed database and sign-off's parasitics |
| `make views` | the hand-off views in `build/flow/views` from the routed database and sign-off's parasitics, each read back in a fresh session |
| `make picture` | the layout picture of the routed database |
| `make check-floorplan`, `make cell-count` | the floorplan and scan targets on the placed design, and the synthesized cell count against the plan |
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
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks |
| `scripts/` | the project's own checks, views and picture |
| `signoff/` | sign-off configurations, limits and open items |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
