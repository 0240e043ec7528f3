# Hand-off views and clock report

SRAM_LIBERTY ?= $(WORK)/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: clock-report views check-views views-fault

# Clock latency and skew from the routed database with sign-off's parasitics.
# The report reads the flow's grade, 80 MHz. Insertion delay and skew do not
# depend on the clock periods, so it serves the 75 MHz grade as well.
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= build/signoff/pcc/parasitics
CLOCK_GRADE ?= 80mhz
clock-report:
	ODB=$(CLOCK_ODB) SPEF_DIR=$(CLOCK_SPEF) SRAM_LIB=$(SRAM_LIBERTY) GRADE=$(CLOCK_GRADE) \
	  $(if $(CLOCK_SINKS),CLOCK_SINKS=$(CLOCK_SINKS)) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_tree_report.tcl

# Hand-off views from the routed database with sign-off's parasitics. The
# layout views serve both grades, and each grade's constraints and timing
# models go in a folder of its own (75mhz, 80mhz). Three sessions run side by
# side, so that with the clock report beside them in make signoff no more
# than four run at once.
VIEWS ?= $(WORK)/views
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/6_final.gds
VIEWS_SPEF ?= build/signoff/pcc/parasitics
VIEWS_JOBS ?= 3
views:
	ODB=$(VIEWS_ODB) GDS=$(VIEWS_GDS) SPEF_DIR=$(VIEWS_SPEF) OUT=$(VIEWS) \
	  SRAM_LIB=$(SRAM_LIBERTY) VIEW_JOBS=$(VIEWS_JOBS) \
	  tclsh scripts/handoff_views.tcl
	VIEWS=$(VIEWS) VIEW_JOBS=$(VIEWS_JOBS) tclsh scripts/check_views.tcl

# Read the hand-off views back in fresh sessions
check-views:
	VIEWS=$(VIEWS) VIEW_JOBS=$(VIEWS_JOBS) tclsh scripts/check_views.tcl

# The read-back must refuse a copy of the views without one 80 MHz model,
# and a copy whose 80 MHz func_a constraints carry the 75 MHz clk_a period.
# Each must fail on its own message, so that a read-back which fails for
# another reason does not pass this target. The copies are made from the
# views that make views wrote, with the layout views linked, not copied.
VIEWS_FAULTS ?= build/faults/views
views-fault:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/missing $(VIEWS_FAULTS)/period
	for copy in missing period; do \
	  for view in $(abspath $(VIEWS))/pcc.* $(abspath $(VIEWS))/pcc_*; do ln -s $$view $(VIEWS_FAULTS)/$$copy/; done; \
	  cp -r $(VIEWS)/75mhz $(VIEWS)/80mhz $(VIEWS_FAULTS)/$$copy/ || exit 1; \
	done
	rm $(VIEWS_FAULTS)/missing/80mhz/pcc_shift_fast.lib
	VIEWS=$(VIEWS_FAULTS)/missing tclsh scripts/check_views.tcl > $(VIEWS_FAULTS)/missing.log 2>&1; \
	  status=$$?; cat $(VIEWS_FAULTS)/missing.log; \
	  test $$status -ne 0 && grep -qE 'FAIL missing or empty view .*/missing/80mhz/pcc_shift_fast\.lib$$' $(VIEWS_FAULTS)/missing.log
	sed -i 's/^create_clock -name clk_a -period 12\.500000 /create_clock -name clk_a -period 13.333000 /' $(VIEWS_FAULTS)/period/80mhz/pcc_func_a.sdc
	grep -q '^create_clock -name clk_a -period 13.333000 ' $(VIEWS_FAULTS)/period/80mhz/pcc_func_a.sdc
	VIEWS=$(VIEWS_FAULTS)/period VIEW_JOBS=$(VIEWS_JOBS) tclsh scripts/check_views.tcl > $(VIEWS_FAULTS)/period.log 2>&1; \
	  status=$$?; cat $(VIEWS_FAULTS)/period.log; \
	  test $$status -ne 0 && grep -qF 'FAIL 80mhz/pcc_func_a.sdc: clock clk_a at 13.333 ns, where the grade has 12.5 ns' $(VIEWS_FAULTS)/period.log
	@echo "views-fault: the read-back refused a missing 80 MHz model and 80 MHz func_a constraints at clk_a 13.333 ns as it should"
