# Block build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
NUM_CORES ?= 8
FLOW_ARGS ?=

WORK = $(abspath $(BUILD))
RESULTS = $(WORK)/results/sky130hd/pcc/base
STAMPS = $(WORK)/stamps
ORFS = cd $(WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk PCC_BUILD=$(WORK) NUM_CORES=$(NUM_CORES) $(FLOW_ARGS)
STAGE = STAGE_SETTINGS="$(FLOW_ARGS)" scripts/stage.sh

RTL = $(sort $(wildcard rtl/*.v))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/grade_*/*.sdc)) flow/pcc.sdc
SYNTH_HOOKS = flow/synth.tcl
FLOORPLAN_HOOKS = flow/pins.tcl flow/revision_ties.tcl flow/floorplan.tcl flow/write_constraints.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl

.PHONY: all sram synth floorplan place cts grt route eco final check-floorplan check-floorplan-routed

all: final

include tb/netlist/netlist.mk
include scripts/footprint.mk
include scripts/views.mk

sram:
	@$(STAGE) $(STAMPS)/sram $(WORK)/sram "tclsh scripts/sram_views.tcl $(WORK)/sram" scripts/sram_views.tcl

synth: sram
	@$(STAGE) $(STAMPS)/synth $(RESULTS)/1_synth.odb "$(ORFS) clean_synth synth" \
	  $(STAMPS)/sram flow/config.mk $(SYNTH_HOOKS) $(RTL) $(CONSTRAINTS)

floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan $(RESULTS)/2_floorplan.odb "$(ORFS) do-floorplan" \
	  $(STAMPS)/synth flow/config.mk $(FLOORPLAN_HOOKS)

place: floorplan
	@$(STAGE) $(STAMPS)/place $(RESULTS)/3_place.odb "$(ORFS) do-place" \
	  $(STAMPS)/floorplan flow/config.mk flow/post_global_place.tcl flow/clock_switch.tcl flow/scan_stitch.tcl flow/sram_inputs.tcl flow/sram_outputs.tcl flow/data_buffers.tcl \
	  flow/spare_cells.tcl flow/tie_padding.tcl

cts: place
	@$(STAGE) $(STAMPS)/cts $(RESULTS)/4_cts.odb "$(ORFS) do-cts" \
	  $(STAMPS)/place flow/config.mk flow/clock_tree.tcl flow/cts_repair.tcl flow/data_buffers.tcl flow/tie_padding.tcl

grt: cts
	@$(STAGE) $(STAMPS)/grt $(RESULTS)/5_1_grt.odb "$(ORFS) do-5_1_grt" \
	  $(STAMPS)/cts flow/config.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/data_buffers.tcl flow/tie_padding.tcl

route: grt
	@$(STAGE) $(STAMPS)/route $(RESULTS)/5_route.odb \
	  "$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(STAMPS)/grt flow/config.mk

eco: route
	@$(STAGE) $(STAMPS)/eco $(RESULTS)/5_route.odb "$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco" \
	  $(STAMPS)/route flow/config.mk flow/eco.tcl flow/eco_extract.tcl flow/data_buffers.tcl

final: eco
	@$(STAGE) $(STAMPS)/final $(RESULTS)/6_final.gds "$(ORFS) do-finish do-gds" \
	  $(STAMPS)/eco flow/config.mk

# The floorplan check times the placement for the spares' reach
CHECK_FLOORPLAN = PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" \
  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan: place
	ODB=$(RESULTS)/3_place.odb SDC=$(RESULTS)/3_place.sdc CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# The same check on the routed database, where the revision ties and the
# spare groups must still stand as placed
check-floorplan-routed: final
	ODB=$(RESULTS)/6_final.odb SDC=$(RESULTS)/3_place.sdc CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

# Whole sign-off from an empty build: the flow to GDS once, the sign-off of
# the 80 MHz grade beside the project's scripts and the netlist runs of both
# grades, then the sign-off of the 75 MHz grade on the same layout, and last
# the clock report and the hand-off views of both grades. The two sign-off
# runs go one after the other, because side by side they outgrew the
# machine's 48 GB. Every step runs even after another has failed, and any
# failure fails the target.
.PHONY: signoff signoff-run signoff-run-80mhz release
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-run-80mhz cell-count check-floorplan check-floorplan-routed spare-fault \
	  check-footprint netlist-runs picture spare-list || status=1; \
	$(MAKE) --no-print-directory -k signoff-run || status=1; \
	$(MAKE) --no-print-directory -k -j 2 clock-report views || status=1; \
	$(MAKE) --no-print-directory -k views-fault || status=1; \
	if [ $$status = 0 ]; then echo "signoff: every step passed"; \
	else echo "signoff: FAILED, see the steps above"; exit 1; fi

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record

signoff-run-80mhz: final
	signoff run $(SIGNOFF_CONFIG_80MHZ) -j $(NUM_CORES) --record

# The release bars of both grades, each in its own folder
release: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_80MHZ) --release -j $(NUM_CORES) --out build/signoff/release_80mhz || status=1; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(NUM_CORES) --out build/signoff/release_75mhz || status=1; \
	exit $$status

# Checks run on every landing
SIGNOFF_CONFIG = signoff/pcc.toml
SIGNOFF_CONFIG_80MHZ = signoff/pcc_80mhz.toml
PLACED = $(RESULTS)/3_place.odb

.PHONY: model-check bench-check early-check floorplan-fault cell-count cell-count-fault ci

# Synthesized cells against the specification's plan of about 98,000
SYNTH_STAT = $(WORK)/reports/sky130hd/pcc/base/synth_stat.txt
cell-count: synth
	python3 scripts/cell_count.py $(SYNTH_STAT)

# The count must fail against a plan half the size
cell-count-fault: synth
	! python3 scripts/cell_count.py $(SYNTH_STAT) --plan 49000
	@echo "cell-count-fault: the check refused a plan of 49,000 as it should"

model-check:
	python3 model/test_model.py

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/function

early-check: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) -j $(NUM_CORES) --out build/signoff/early

# The 80 MHz grade's bench runs, description and constraints before routing
.PHONY: bench-check-80mhz grade-check early-check-80mhz
bench-check-80mhz: grade-check
	signoff run $(SIGNOFF_CONFIG_80MHZ) --only design,bench -j $(NUM_CORES) --out build/signoff/function_80mhz

grade-check:
	python3 scripts/grade_design.py 80mhz --check

early-check-80mhz: place
	signoff run $(SIGNOFF_CONFIG_80MHZ) --early $(PLACED) -j $(NUM_CORES) --out build/signoff/early_80mhz

# The floorplan check must refuse a flow that routes above met4
floorplan-fault: place
	mkdir -p build/faults
	sed 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' flow/config.mk > build/faults/config.mk
	! ODB=$(PLACED) SDC=$(RESULTS)/3_place.sdc CONFIG=build/faults/config.mk $(CHECK_FLOORPLAN)
	@echo "floorplan-fault: the check refused MAX_ROUTING_LAYER met5 as it should"

# The check must refuse a placement with one spare group taken out, on the
# spares' reach
.PHONY: spare-fault
spare-fault: place
	mkdir -p build/faults
	ODB=$(PLACED) OUT=build/faults/spare_fault.odb openroad -no_init -exit scripts/spare_fault.tcl
	ODB=build/faults/spare_fault.odb SDC=$(RESULTS)/3_place.sdc CONFIG=flow/config.mk $(CHECK_FLOORPLAN) \
	  > build/faults/spare_fault.log 2>&1; test $$? -ne 0
	grep "check_floorplan: FAIL spare reach" build/faults/spare_fault.log
	@echo "spare-fault: the check refused the placement with a group taken out, on the reach, as it should"

ci:
	@scripts/ci_steps.sh model-check bench-check bench-check-80mhz switch-faults reset-probe start-states place cell-count cell-count-fault \
	  check-floorplan floorplan-fault spare-fault check-footprint footprint-fault early-check early-check-80mhz

# Spare cells and revision ties of the routed database, for the hand-off
.PHONY: spare-list
SPARE_LIST ?= $(BUILD)/spares.csv
spare-list: final
	ODB=$(RESULTS)/6_final.odb OUT=$(SPARE_LIST) RUN="$(shell git describe --always --dirty 2>/dev/null || echo local)" \
	  openroad -no_init -exit scripts/spare_list.tcl

# Picture of a routed database
.PHONY: picture
picture: ODB ?= $(RESULTS)/6_final.odb
picture: OUT ?= $(BUILD)/layout.png
picture: RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo local)
picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --run "$(RUN)" $(PICTURE_ARGS) $(ODB) $(OUT)

# Clock-switch checks on bad RTL
# Each fault run gives one check of the switch runs a mutated copy of the RTL
# and must fail first on that check's own message. The frozen RTL must pass
# the same testbenches. The netlist testbench runs here on RTL in place of
# the routed netlist, which takes about ten minutes a run and cannot be
# mutated by line.
SWITCH_FAULTS = build/switch_faults
SWITCH_FAULT_LIMIT = 300

# Run at the clk_a period of each grade. The run arguments take the period
# from the stem of switch-faults-%.
SWITCH_PERIODS ?= 13.333 12.5
SWITCH_BENCH = +test=switch +case=resampler_r5 +seed=4 +period_ns=$*
SWITCH_NETLIST_BENCH = +case=$(SWITCH_RTL_CASE) +seed=$(SWITCH_SEED) +period_ns=$*
SWITCH_RTL_CASE = $(SWITCH_FAULTS)/case_$(SWITCH_SAMPLES)_$(SWITCH_SEED)
SWITCH_COMPILE = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -I tb/netlist -I $(SWITCH_FAULTS) \
  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SWITCH_FAULTS)/sram.v
SWITCH_TB = tb/netlist/clock_switch_tb.v tb/netlist/axi_master.vh tb/netlist/pcc_functional.vh
LATE_RTL = $(filter-out rtl/pcc_resampler.v,$(RTL)) $(SWITCH_FAULTS)/late_output/pcc_resampler.v
PAUSE_RTL = $(filter-out rtl/pcc_core_regs.v,$(RTL)) $(SWITCH_FAULTS)/pause_on_any_control/pcc_core_regs.v

.PHONY: switch-faults $(SWITCH_PERIODS:%=switch-faults-%)

# Kit SRAM model and the core clock of the RTL
$(SWITCH_FAULTS)/sram.v: $(SRAM_KIT_MODEL) tb/netlist/sram_model.py
	@mkdir -p $(@D)
	python3 tb/netlist/sram_model.py $< $@

$(SWITCH_FAULTS)/core_clock.vh:
	@mkdir -p $(@D)
	printf '%s\n' '// generated by the Makefile; do not edit' \
	  '`define CORE_CLOCK dut.clock_mux.core_test_mux.mux_cell.X' \
	  '`define GATE_B_ENABLE dut.clock_mux.gate_b.gate_cell.GATE' > $@

# Mutated copies, refused when the edit changed nothing
$(SWITCH_FAULTS)/late_output/pcc_resampler.v: rtl/pcc_resampler.v tb/faults/late_output.sed
	@mkdir -p $(@D)
	sed -f tb/faults/late_output.sed $< > $@.edit
	! cmp -s $< $@.edit
	mv $@.edit $@

$(SWITCH_FAULTS)/pause_on_any_control/pcc_core_regs.v: rtl/pcc_core_regs.v tb/faults/pause_on_any_control.sed
	@mkdir -p $(@D)
	sed -f tb/faults/pause_on_any_control.sed $< > $@.edit
	! cmp -s $< $@.edit
	mv $@.edit $@

# Bench and netlist testbench on each RTL
$(SWITCH_FAULTS)/bench.vvp: tb/pcc_tb.v $(RTL) $(SWITCH_FAULTS)/sram.v
	$(SWITCH_COMPILE) -o $@ $(RTL) tb/pcc_tb.v

$(SWITCH_FAULTS)/bench_late_%.vvp: tb/pcc_tb.v $(LATE_RTL) $(SWITCH_FAULTS)/sram.v
	$(SWITCH_COMPILE) -DLATE_CYCLES=$* -o $@ $(LATE_RTL) tb/pcc_tb.v

$(SWITCH_FAULTS)/bench_pause.vvp: tb/pcc_tb.v $(PAUSE_RTL) $(SWITCH_FAULTS)/sram.v
	$(SWITCH_COMPILE) -o $@ $(PAUSE_RTL) tb/pcc_tb.v

$(SWITCH_FAULTS)/clock_switch.vvp: $(SWITCH_TB) $(RTL) $(SWITCH_FAULTS)/sram.v $(SWITCH_FAULTS)/core_clock.vh
	$(SWITCH_COMPILE) -o $@ $(RTL) tb/netlist/clock_switch_tb.v

$(SWITCH_FAULTS)/clock_switch_late_%.vvp: $(SWITCH_TB) $(LATE_RTL) $(SWITCH_FAULTS)/sram.v $(SWITCH_FAULTS)/core_clock.vh
	$(SWITCH_COMPILE) -DLATE_CYCLES=$* -o $@ $(LATE_RTL) tb/netlist/clock_switch_tb.v

$(SWITCH_RTL_CASE)/meta.hex: tb/netlist/switch_case.py model/pcc_model.py model/gen_cases.py
	OMP_NUM_THREADS=1 python3 tb/netlist/switch_case.py --out $(SWITCH_RTL_CASE) --samples $(SWITCH_SAMPLES) --seed $(SWITCH_SEED)

# Outputs 22 cycles late give 33 cycles and must fail the latency bound in
# both testbenches. Outputs 40 cycles late come after the drain window and
# must fail the bench's time check, with the latency checks left out because
# they would speak first. A pause on every CTRL write must fail the check of
# the write behind each pause and, with that check left out, the BANK_SWAP check.
switch-faults: $(SWITCH_PERIODS:%=switch-faults-%)
	@echo "switch-faults: every fault run failed on its own check, and the frozen RTL passed, at clk_a $(SWITCH_PERIODS) ns"

$(SWITCH_PERIODS:%=switch-faults-%): switch-faults-%: $(SWITCH_FAULTS)/bench.vvp $(SWITCH_FAULTS)/clock_switch.vvp $(SWITCH_RTL_CASE)/meta.hex \
  $(SWITCH_FAULTS)/bench_late_22.vvp $(SWITCH_FAULTS)/bench_late_40.vvp $(SWITCH_FAULTS)/bench_pause.vvp \
  $(SWITCH_FAULTS)/clock_switch_late_22.vvp
	$(NETLIST_RUN) BENCH $(SWITCH_FAULTS)/bench_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/bench.vvp $(SWITCH_BENCH)
	$(NETLIST_RUN) CLOCK-SWITCH $(SWITCH_FAULTS)/clock_switch_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/clock_switch.vvp $(SWITCH_NETLIST_BENCH)
	$(NETLIST_RUN) --expect-fail --message "cycles from sample" BENCH $(SWITCH_FAULTS)/bench_late_22_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/bench_late_22.vvp $(SWITCH_BENCH)
	$(NETLIST_RUN) --expect-fail --message "cycles after sample" CLOCK-SWITCH $(SWITCH_FAULTS)/clock_switch_late_22_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/clock_switch_late_22.vvp $(SWITCH_NETLIST_BENCH)
	$(NETLIST_RUN) --expect-fail --message "into switch_pause, after the drain window" BENCH $(SWITCH_FAULTS)/bench_late_40_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/bench_late_40.vvp $(SWITCH_BENCH) +no_latency_check
	$(NETLIST_RUN) --expect-fail --message "with no change of CTRL.CLK_SEL" BENCH $(SWITCH_FAULTS)/bench_pause_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/bench_pause.vvp $(SWITCH_BENCH)
	$(NETLIST_RUN) --expect-fail --message "BANK_SWAP write started a pause" BENCH $(SWITCH_FAULTS)/bench_pause_bank_swap_$*ns.log $(SWITCH_FAULT_LIMIT) \
	  vvp -n $(SWITCH_FAULTS)/bench_pause.vvp $(SWITCH_BENCH) +no_pause_cause_check
	@echo "switch-faults-$*: every fault run failed on its own check, and the frozen RTL passed"

# Reset-crossing probe
# The bench's reset-crossing tests run on the RTL under Icarus beside a probe
# of the registers that each reset may reach only through their own clock.
RESET_PROBE = build/reset_probe
RESET_PROBE_LIMIT = 300
RESET_PROBE_BENCH = +test=axi_reset_crossing,core_reset_crossing

.PHONY: reset-probe

$(RESET_PROBE)/bench.vvp: tb/pcc_tb.v tb/pcc_reset_probe.v $(RTL) $(SWITCH_FAULTS)/sram.v
	@mkdir -p $(@D)
	$(SWITCH_COMPILE) -o $@ $(RTL) tb/pcc_tb.v tb/pcc_reset_probe.v

reset-probe: $(RESET_PROBE)/bench.vvp
	$(NETLIST_RUN) BENCH $(RESET_PROBE)/resets_13.333ns.log $(RESET_PROBE_LIMIT) vvp -n $< $(RESET_PROBE_BENCH) +period_ns=13.333
	$(NETLIST_RUN) BENCH $(RESET_PROBE)/resets_12.5ns.log $(RESET_PROBE_LIMIT) vvp -n $< $(RESET_PROBE_BENCH) +period_ns=12.5

# Power-up states
# Sign-off's bench starts every register and memory at zero, so a register
# left out of a reset looks reset there. Here every bench run of both grades
# runs on the RTL under Verilator from all ones and from two random starts,
# and reset then acts as the bench applies it. The fault run removes the core
# reset of the settings request (tb/faults/setting_valid_reset.sed) and must
# fail the FINE_DELAY read-back of the axi run from all ones at both grades.
START_STATES = build/start_states
START_JOBS ?= $(NUM_CORES)
START_FILES = tb/start/kit_cells.v tb/pcc_tb.v $(SWITCH_FAULTS)/sram.v
START_DESIGNS = --design design.json --design design_80mhz.json
SETTING_RESET_RTL = $(filter-out rtl/pcc_core_regs.v,$(RTL)) $(START_STATES)/setting_valid_reset/pcc_core_regs.v

.PHONY: start-states start-benches

$(START_STATES)/setting_valid_reset/pcc_core_regs.v: rtl/pcc_core_regs.v tb/faults/setting_valid_reset.sed
	@mkdir -p $(@D)
	sed -f tb/faults/setting_valid_reset.sed $< > $@.edit
	! cmp -s $< $@.edit
	mv $@.edit $@

$(START_STATES)/bench/bench: tb/start/verilate.sh $(START_FILES) $(RTL)
	JOBS=$(START_JOBS) tb/start/verilate.sh $(@D) $(START_FILES) $(RTL)

$(START_STATES)/fault/bench: tb/start/verilate.sh $(START_FILES) $(SETTING_RESET_RTL)
	JOBS=$(START_JOBS) tb/start/verilate.sh $(@D) $(START_FILES) $(SETTING_RESET_RTL)

# The two builds take about 7 minutes each, most of it in one file, so they
# run side by side
start-benches:
	$(MAKE) --no-print-directory -j2 $(START_STATES)/bench/bench $(START_STATES)/fault/bench

start-states: start-benches
	python3 tb/start/run_starts.py --bench $(START_STATES)/bench/bench $(START_DESIGNS) \
	  --start ones --start seed1 --start seed2 --jobs $(START_JOBS) --out $(START_STATES)/runs
	python3 tb/start/run_starts.py --bench $(START_STATES)/fault/bench $(START_DESIGNS) \
	  --start ones --only "+test=axi,flags" --expect-fail "read of 008: got 00000000" --out $(START_STATES)/fault_runs
	@echo "start-states: every bench run passed from each start, and the run without the settings request's reset failed on its read-back"
