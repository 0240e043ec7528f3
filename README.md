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

The picture is the routed design of run route-h: the seven SRAMs, the
standard cells coloured by unit, the keep-out at the north-east corner and the
met4 and met5 power straps. The closing run, route-i, is one `make signoff` at
commit 59c599f from an empty `build/`. It ends **SIGNOFF PASS**, with 28
checks passed, in `func_a`, `func_b` and `shift`, and every other step of the
target passes (`runs/route_i.rst`). Its routed DEF is byte for byte route-h's,
so route-h's figures and picture stand for it. `signoff run --release` also
ends SIGNOFF PASS on route-i's build. Release 1.1 (tag `v1.1`) is this routed
database with its hand-off views, which `make signoff` rebuilds from an empty
`build/`.

## Targets and results

Figures come from route-i (commit 59c599f, one `make signoff` from an empty
`build/`), whose layout equals route-h's (commit a0eea8a). They are recorded
in `runs/route_i.rst`, and in `runs/route_h.rst` against route-g's, and are
sign-off's unless a make target is named. Figures that involve the SRAMs rest on their typical-only
timing and power views and are estimates.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 | bench `test=workload` |
| Composite to output latency | 32 cycles at most | 11 nominal, 17 in the overrun run, 27 with the reference starved; 28 worst by the specification | bench runs |
| Latency of outputs in a clock-switch drain window | 32 cycles at most | 11 to 17 cycles (4 drain windows, 1 output each) | route-h, `make netlist-switch` |
| Outputs after the drain window while `switch_pause` is high | none | none, 753 of 753 outputs right | route-h, `make netlist-switch` |
| Cells | about 98,000 planned, 196,000 ceiling | 102,373 at synthesis (+4.5%), 112,867 logic cells routed (buffers, inverters, gates, flops) | route-h, `make cell-count` |
| Die area | at most 6,018,200 um2 | 6,018,144 um2 (3103.16 x 1939.36 um), core 3083.84 x 1917.60 um | route-i |
| Utilization | 45% at the start | 49.1% routed, fill excluded | route-i |
| Setup, slow corner | met | +0.60 (`func_a`), +3.34 (`func_b`), +6.14 (`shift`) ns | route-i |
| Setup, typical and fast | met | +3.75 / +5.42 / +7.99 and +4.61 / +6.20 / +8.71 ns | route-i |
| Hold, fast corner | met | +0.12, +0.12, +0.12 ns | route-i |
| Hold, slow and typical | met | +0.44 / +0.44 / +0.57 and +0.23 / +0.23 / +0.24 ns | route-i |
| Clock insertion delay, slow | 3.5 +/- 0.4 ns (centred within 3.3 to 3.7) | 3.63 ns (`func_a`), 3.62 ns (`func_b`), 3.78 ns (`shift`); typical 2.01, fast 1.34 ns | route-h, `make clock-report` |
| Clock skew, every mode, SRAM clock pins included | 0.6 ns | 0.591 ns at slow, 0.309 typical, 0.182 fast | route-h, `make clock-report` |
| Clock-pin slew, typical | 150 ps | 134.5 ps | route-i |
| Static IR drop, fed at the edge | 3% per rail | VDD 0.43% (7.8 mV), VSS 0.42% (7.7 mV) | route-i |
| Power, typical | none set | 128.4 mW (estimate) | route-i |
| DRC (KLayout) and LVS | clean | clean, SRAMs as black boxes | route-i |
| Antennas | clean | clean | route-i |
| Slew and capacitance, slow | within limits | worst slew 0.344 ns against 0.75, worst SRAM output load 21.0 fF against 27.6 | route-i |
| Mutants | 85% caught | 28 of 30 (93.3%), 17 of 20 in control logic | route-i |
| Coverage | 90% of lines and branches | 98.9% and 98.4% | route-i |
| Four-state run, routed netlist | no control output unknown | passes | route-h, `make netlist-four-state` |
| Scan shift, routed netlist | every chain shifts | 8 chains (927 to 932 flops, and 344 on `aclk`), no error | route-h, `make netlist-scan` |
| Hand-off views | read back in a fresh session | pass | route-h, `make views` |

## What is closed and what is open

Closed: the specification and interface, the reference model, the frozen RTL
with the bank-side read registers and the clock-switch drain window, the
self-checking testbench (twelve runs), the constraints for the three modes,
the flow from RTL to GDS with the project's floorplan, pins, macros, power
grid, scan chains and clock tree, and the hand-off views with their
read-back check (`doc/integration.rst` explains them). Setup and hold close
in every mode and corner, and DRC, LVS, antennas, IR drop, equivalence,
crossings and the netlist runs pass.

Nothing is open in `signoff/pending`. The closest margins are clock skew,
0.591 ns against 0.6 ns at the slow corner, and the mean insertion delay,
3.63 ns in `func_a` against the 3.7 ns edge of the centring aim. Sign-off's
mutation run caught 28 of 30, as on route-g, whose five survivors were worked
through as four equivalent and one that shows only as a latency the
specification leaves open (`runs/mutants_g.rst`). Route-h and route-i drew
the same mutants with the same verdicts, since the RTL has not changed since
route-g.

The ECO stage frees every net whose routed wire ends on a detailed-route
worker edge over one of its own pins, the cause of the reset pins without an
access point (DRT-1231) that stopped the ECO runs of route-e to route-g
(`runs/eco_access.rst`). With its repair on, it routed clean on a copy of
route-g's build. The repair stays off by default, route-h and route-i did not
need it, and the fix has not yet run inside a closing run.

`make switch-faults` shows the clock-switch checks failing on mutated copies of
the RTL: the 32-cycle latency bound (bench, and the netlist testbench run on
the RTL, not on the routed netlist), the bench's time-based check for an output
after the drain window, and the check that a `BANK_SWAP` starts no pause. The
last two fire first only with the check that would otherwise speak first left
out by a testbench option. The block has no metal fill, and its LVS treats the
SRAMs as black boxes.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, the sky130A kit with its SRAM macros in
`$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, bench, mutants and coverage, the flow through placement, the cell count and the floorplan check with their faults, and `signoff --early` in every mode |
| `make signoff` | from an empty `build/`: the flow to GDS with its ECO stage, the whole sign-off run, the clock report, the hand-off views, the cell count, the floorplan check, the netlist runs and the layout picture; it fails when any of them fails (2 hours 53 minutes at 8 threads for route-i) |
| `make final` | the flow to the GDS in `build/flow`, each stage after the one whose inputs changed |
| `signoff run signoff/pcc.toml` | the whole sign-off of `build/flow`, in every mode and corner |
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
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration guide and design review |
| `runs/` | run table, run records, report excerpts and layout pictures |
