# Tanigawa-PCC

Tanigawa-PCC is the paired-carrier interference canceller of a satellite hub
modem. It removes the hub's own wide carrier, which comes back from the
satellite on top of a narrow remote carrier, by synthesizing the echo with a
32-tap complex filter from the transmitted reference and subtracting it. A
block-LMS engine adapts the taps and estimates echo drift, and a polyphase
resampler decimates the residual to two samples per narrow symbol for the
demodulator. It is one flat block, `pcc`, in sky130hd at 75 MHz (ss, 1.60 V,
100 C), with seven 512 x 32 SRAMs.

![Placed layout](runs/place_c.png)

The picture is the placed design with its trial clock tree (run place-c in
`runs/`), with the power straps hidden. The design is **not signed off**:
it has not been routed yet.

## Targets and results

Figures come from the runs named, recorded in `runs/`, on the RTL and flow of
this commit.
Figures that involve the SRAMs rest on their typical-only timing view and are
estimates.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 8 core cycles per sample | 8 | bench `test=workload` |
| Composite to output latency | 32 cycles at most | 11 | bench `test=workload` |
| Cells | 35,000 planned, 70,000 ceiling | 98,178 at synthesis | trial-b |
| Starting utilization | 45% | 45.0% at floorplan, 46.5% placed | place-c |
| Setup at placement, slow | no worse than -0.67 ns in `func_a` | -0.18 (`func_a`), +2.95 (`func_b`), +5.79 (`shift`) ns | place-c |
| Hold at placement, slow | not negative | +0.36, +0.36, +0.52 ns | place-c |
| Constraints before routing | `signoff --early` passes | passes in all three modes | trial-b |
| Clock insertion delay, slow | 3.5 +/- 0.4 ns | 7.3 ns (fails) | place-c tree |
| Clock skew, every mode | 0.6 ns | 0.81 ns (fails) | place-c tree |
| Setup and hold, all modes and corners, extracted | met | not run | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Clock-switching run on the routed netlist | passes | not run | |

## What is closed and what is open

Closed: the specification and interface, the reference model, the RTL at full
size, the self-checking testbench (eleven runs, all passing), the constraints for
the three modes, and the flow through placement with a designed floorplan,
pins, macros, power grid and scan chains. Open items stand in `signoff/pending`
with their figures. The largest are the clock tree's insertion delay, routing
and everything after it, and the cell count.

## Using it

You need the machine's installed tools: OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, KLayout, Python 3 with NumPy, the sky130A kit
in `$PDK_ROOT`, and `signoff`, the sign-off command, which judges every result.
Make `build/` a link to a roomy folder, or let the Makefile create it.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model checks, bench, mutants and coverage, flow through placement, floorplan check and its fault, and `signoff --early` in every mode |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make final` | the whole flow to the GDS in `build/flow`, each stage after the one that changed |
| `make clock-report` | insertion delay and skew per mode and corner from the routed database |
| `make check-floorplan` | holds the placed design to the floorplan targets |
| `python3 model/gen_cases.py` | rewrites the test vectors in `tests/cases` |

Stages rerun only when the content of their inputs changes.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, records and the layout picture |
