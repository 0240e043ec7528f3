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
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc)) flow/pcc.sdc
SYNTH_HOOKS = flow/synth.tcl
FLOORPLAN_HOOKS = flow/pins.tcl flow/floorplan.tcl flow/write_constraints.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl

.PHONY: all sram synth floorplan place cts grt route eco final clock-report check-floorplan

all: final

include tb/netlist/netlist.mk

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
	  $(STAMPS)/floorplan flow/config.mk flow/post_global_place.tcl flow/clock_switch.tcl flow/scan_stitch.tcl flow/sram_inputs.tcl flow/sram_outputs.tcl flow/data_buffers.tcl

cts: place
	@$(STAGE) $(STAMPS)/cts $(RESULTS)/4_cts.odb "$(ORFS) do-cts" \
	  $(STAMPS)/place flow/config.mk flow/clock_tree.tcl flow/cts_repair.tcl flow/data_buffers.tcl

grt: cts
	@$(STAGE) $(STAMPS)/grt $(RESULTS)/5_1_grt.odb "$(ORFS) do-5_1_grt" \
	  $(STAMPS)/cts flow/config.mk flow/pre_global_route.tcl flow/post_global_route.tcl flow/data_buffers.tcl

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

# Clock latency and skew from the routed database with sign-off's parasitics
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= build/signoff/pcc/parasitics
clock-report:
	ODB=$(CLOCK_ODB) SPEF_DIR=$(CLOCK_SPEF) SRAM_LIB=$(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_tree_report.tcl

check-floorplan: place
	ODB=$(RESULTS)/3_place.odb CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

# Hand-off views from the routed database with sign-off's parasitics
VIEWS ?= $(WORK)/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SPEF ?= build/signoff/pcc/parasitics
.PHONY: views check-views
views:
	ODB=$(VIEWS_ODB) GDS=$(VIEWS_GDS) SPEF_DIR=$(VIEWS_SPEF) OUT=$(VIEWS) \
	  SRAM_LIB=$(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  tclsh scripts/handoff_views.tcl
	VIEWS=$(VIEWS) tclsh scripts/check_views.tcl

# Read the hand-off views back in fresh sessions
check-views:
	VIEWS=$(VIEWS) tclsh scripts/check_views.tcl

# Whole sign-off from an empty build: the flow to GDS with its ECO stage,
# sign-off's run, the project's own scripts on the routed design, the layout
# picture, then the clock report and the hand-off views on sign-off's
# parasitics. Every step runs even after another has failed, and any failure
# fails the target.
.PHONY: signoff signoff-run
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-run cell-count check-floorplan \
	  netlist-scan netlist-four-state netlist-switch picture || status=1; \
	$(MAKE) --no-print-directory -k -j 2 clock-report views || status=1; \
	if [ $$status = 0 ]; then echo "signoff: every step passed"; \
	else echo "signoff: FAILED, see the steps above"; exit 1; fi

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --record

# Checks run on every landing
SIGNOFF_CONFIG = signoff/pcc.toml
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

# The floorplan check must refuse a flow that routes above met4
floorplan-fault: place
	mkdir -p build/faults
	sed 's/^export MAX_ROUTING_LAYER = met4/export MAX_ROUTING_LAYER = met5/' flow/config.mk > build/faults/config.mk
	! ODB=$(PLACED) CONFIG=build/faults/config.mk openroad -no_init -exit scripts/check_floorplan.tcl
	@echo "floorplan-fault: the check refused MAX_ROUTING_LAYER met5 as it should"

ci:
	@scripts/ci_steps.sh model-check bench-check place cell-count cell-count-fault check-floorplan floorplan-fault early-check

# Picture of a routed database
.PHONY: picture
picture: ODB ?= $(RESULTS)/6_final.odb
picture: OUT ?= $(BUILD)/layout.png
picture: RUN ?= $(shell git describe --always --dirty 2>/dev/null || echo local)
picture:
	$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --run "$(RUN)" $(ODB) $(OUT)
