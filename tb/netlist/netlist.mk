# Gate-level simulations of the netlist

NETLIST_RESULTS ?= build/flow/results/sky130hd/pcc/base
NETLIST_BUILD = build/netlist
NETLIST ?= $(NETLIST_BUILD)/6_final.v

SWITCH_SAMPLES ?= 1600
SWITCH_SEED ?= 1
FOUR_STATE_SEED ?= 1
SCAN_SEED ?= 1
NETLIST_TIME_LIMIT ?= 2400
NETLIST_DELAY ?= auto

# clk_a period in ns of the grade under test. It has no default, so that a run
# without a grade fails in its testbench.
NETLIST_PERIOD ?=
PERIOD_75MHZ = 13.333
PERIOD_80MHZ = 12.5

NETLIST_NAME = $(basename $(notdir $(NETLIST)))
NETLIST_WORK = $(NETLIST_BUILD)/$(NETLIST_NAME)$(if $(filter zero,$(NETLIST_DELAY)),_zero_delay)
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_KIT_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
NETLIST_TOOL = python3 tb/netlist/netlist_tool.py
NETLIST_RUN = tb/netlist/run_sim.sh
NETLIST_SOURCES = tb/netlist/netlist.mk tb/netlist/netlist_tool.py tb/netlist/axi_master.vh tb/netlist/pcc_functional.vh

# The cell delay header comes first, because it defines UNIT_DELAY for the cell models
NETLIST_COMPILE = iverilog -g2012 -DFUNCTIONAL -I tb/netlist -I $(NETLIST_WORK) \
  $(NETLIST_WORK)/cell_delay.vh $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
  $(NETLIST_BUILD)/sram.v

.PHONY: netlist-switch netlist-four-state netlist-scan netlist-faults
.PHONY: netlist-switch-fault netlist-four-state-fault netlist-scan-fault netlist-period-fault
.PHONY: netlist-runs netlist-runs-75mhz netlist-runs-80mhz

# Netlists of the placed and routed databases
$(NETLIST_BUILD)/%.v: $(NETLIST_RESULTS)/%.odb tb/netlist/write_netlist.tcl
	@mkdir -p $(NETLIST_BUILD)
	ODB=$< OUT=$@ openroad -no_init -exit tb/netlist/write_netlist.tcl

# Kit SRAM model, edited for Icarus
$(NETLIST_BUILD)/sram.v: $(SRAM_KIT_MODEL) tb/netlist/sram_model.py
	@mkdir -p $(NETLIST_BUILD)
	python3 tb/netlist/sram_model.py $< $@

# Clock names and cell delay of one netlist
$(NETLIST_WORK)/core_clock.vh $(NETLIST_WORK)/cell_delay.vh &: $(NETLIST) $(NETLIST_SOURCES)
	@mkdir -p $(NETLIST_WORK)
	$(NETLIST_TOOL) clocks $(NETLIST) $(NETLIST_WORK) --delay $(NETLIST_DELAY)

# Clock switching under traffic
$(NETLIST_WORK)/clock_switch.vvp: tb/netlist/clock_switch_tb.v $(NETLIST_WORK)/core_clock.vh $(NETLIST_BUILD)/sram.v
	$(NETLIST_COMPILE) -o $@ tb/netlist/clock_switch_tb.v $(NETLIST)

SWITCH_CASE = $(NETLIST_BUILD)/switch/case_$(SWITCH_SAMPLES)_$(SWITCH_SEED)
SWITCH_FAULT_CASE = $(NETLIST_BUILD)/switch/fault_$(SWITCH_SEED)

$(SWITCH_CASE)/meta.hex: tb/netlist/switch_case.py model/pcc_model.py model/gen_cases.py
	python3 tb/netlist/switch_case.py --out $(SWITCH_CASE) --samples $(SWITCH_SAMPLES) --seed $(SWITCH_SEED)

SWITCH_INPUTS = $(NETLIST_WORK)/clock_switch.vvp $(SWITCH_CASE)/meta.hex
netlist-switch: $(SWITCH_INPUTS)
	$(NETLIST_RUN) CLOCK-SWITCH $(NETLIST_WORK)/clock_switch_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +case=$(SWITCH_CASE) +seed=$(SWITCH_SEED) +period_ns=$(NETLIST_PERIOD)

# The clk_b gate held open must give clock phases shorter than half the clk_a
# period, and one wrong model output must fail the output check. Each fault
# run must fail on its own check's message, so that a run without a period,
# which also fails, cannot pass it.
netlist-switch-fault: $(SWITCH_INPUTS)
	$(NETLIST_RUN) --expect-fail --message "shorter than" CLOCK-SWITCH $(NETLIST_WORK)/clock_switch_gate_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +case=$(SWITCH_CASE) +seed=$(SWITCH_SEED) +period_ns=$(NETLIST_PERIOD) +fault=gate_b_open
	python3 tb/netlist/switch_case.py --out $(SWITCH_FAULT_CASE) --samples 600 --seed $(SWITCH_SEED) --corrupt 200
	$(NETLIST_RUN) --expect-fail --message "output 200 is" CLOCK-SWITCH $(NETLIST_WORK)/clock_switch_output_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +case=$(SWITCH_FAULT_CASE) +seed=$(SWITCH_SEED) +period_ns=$(NETLIST_PERIOD)

# Control outputs after both resets
$(NETLIST_WORK)/four_state.vvp: tb/netlist/four_state_tb.v $(NETLIST_WORK)/cell_delay.vh $(NETLIST_BUILD)/sram.v
	$(NETLIST_COMPILE) -o $@ tb/netlist/four_state_tb.v $(NETLIST)

FOUR_STATE_INPUTS = $(NETLIST_WORK)/four_state.vvp
netlist-four-state: $(FOUR_STATE_INPUTS)
	$(NETLIST_RUN) FOUR-STATE $(NETLIST_WORK)/four_state_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +seed=$(FOUR_STATE_SEED) +period_ns=$(NETLIST_PERIOD)

# Without a reset the control outputs must show X
netlist-four-state-fault: $(FOUR_STATE_INPUTS)
	$(NETLIST_RUN) --expect-fail --message "is x" FOUR-STATE $(NETLIST_WORK)/four_state_fault_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +seed=$(FOUR_STATE_SEED) +period_ns=$(NETLIST_PERIOD) +reset_ns=0

# Scan shift through the chains, with lengths counted from the netlist
$(NETLIST_WORK)/chains.hex: $(NETLIST) $(NETLIST_SOURCES)
	@mkdir -p $(NETLIST_WORK)
	$(NETLIST_TOOL) chains $(NETLIST) $@

$(NETLIST_WORK)/scan_shift.vvp: tb/netlist/scan_shift_tb.v $(NETLIST_WORK)/cell_delay.vh $(NETLIST_BUILD)/sram.v
	$(NETLIST_COMPILE) -o $@ tb/netlist/scan_shift_tb.v $(NETLIST)

SCAN_INPUTS = $(NETLIST_WORK)/scan_shift.vvp $(NETLIST_WORK)/chains.hex
netlist-scan: $(SCAN_INPUTS)
	$(NETLIST_RUN) SCAN-SHIFT $(NETLIST_WORK)/scan_shift_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $< +lengths=$(NETLIST_WORK)/chains.hex +seed=$(SCAN_SEED) +period_ns=$(NETLIST_PERIOD)

# A chain with one SCD pin tied low must fail the trace, and shifting it with
# the lengths of the intact netlist must fail the simulation
NETLIST_BROKEN = $(NETLIST_WORK)/broken_chain
netlist-scan-fault: $(NETLIST_WORK)/chains.hex $(NETLIST_WORK)/cell_delay.vh $(NETLIST_BUILD)/sram.v
	@mkdir -p $(NETLIST_BROKEN)
	$(NETLIST_TOOL) break-chain $(NETLIST) $(NETLIST_BROKEN)/netlist.v --chain 3
	! $(NETLIST_TOOL) chains $(NETLIST_BROKEN)/netlist.v $(NETLIST_BROKEN)/chains.hex
	@echo "netlist-scan-fault: the chain trace refused the broken chain"
	$(NETLIST_COMPILE) -o $(NETLIST_BROKEN)/scan_shift.vvp tb/netlist/scan_shift_tb.v $(NETLIST_BROKEN)/netlist.v
	$(NETLIST_RUN) --expect-fail --message "chain 3 cycle" SCAN-SHIFT $(NETLIST_BROKEN)/scan_shift_$(NETLIST_PERIOD)ns.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_BROKEN)/scan_shift.vvp +lengths=$(NETLIST_WORK)/chains.hex +seed=$(SCAN_SEED) +period_ns=$(NETLIST_PERIOD)

# Each testbench must refuse to run without a clk_a period, and with the empty
# one that a make without NETLIST_PERIOD passes
netlist-period-fault: $(SWITCH_INPUTS) $(FOUR_STATE_INPUTS) $(SCAN_INPUTS)
	$(NETLIST_RUN) --expect-fail --message "no +period_ns" CLOCK-SWITCH $(NETLIST_WORK)/clock_switch_no_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/clock_switch.vvp +case=$(SWITCH_CASE) +seed=$(SWITCH_SEED)
	$(NETLIST_RUN) --expect-fail --message "no +period_ns" FOUR-STATE $(NETLIST_WORK)/four_state_no_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/four_state.vvp +seed=$(FOUR_STATE_SEED)
	$(NETLIST_RUN) --expect-fail --message "no +period_ns" SCAN-SHIFT $(NETLIST_WORK)/scan_shift_no_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/scan_shift.vvp +lengths=$(NETLIST_WORK)/chains.hex +seed=$(SCAN_SEED)
	$(NETLIST_RUN) --expect-fail --message "is not positive" CLOCK-SWITCH $(NETLIST_WORK)/clock_switch_empty_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/clock_switch.vvp +case=$(SWITCH_CASE) +seed=$(SWITCH_SEED) +period_ns=
	$(NETLIST_RUN) --expect-fail --message "is not positive" FOUR-STATE $(NETLIST_WORK)/four_state_empty_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/four_state.vvp +seed=$(FOUR_STATE_SEED) +period_ns=
	$(NETLIST_RUN) --expect-fail --message "is not positive" SCAN-SHIFT $(NETLIST_WORK)/scan_shift_empty_period.log $(NETLIST_TIME_LIMIT) \
	  vvp -n $(NETLIST_WORK)/scan_shift.vvp +lengths=$(NETLIST_WORK)/chains.hex +seed=$(SCAN_SEED) +period_ns=

netlist-faults: netlist-switch-fault netlist-four-state-fault netlist-scan-fault netlist-period-fault switch-faults

# Both grades on one netlist. The files that the runs share are made here,
# once, because two makes that write one netlist at the same time corrupt it.
netlist-runs-75mhz netlist-runs-80mhz: $(SWITCH_INPUTS) $(FOUR_STATE_INPUTS) $(SCAN_INPUTS)

netlist-runs-75mhz:
	$(MAKE) --no-print-directory netlist-switch netlist-four-state netlist-scan NETLIST_PERIOD=$(PERIOD_75MHZ)

netlist-runs-80mhz:
	$(MAKE) --no-print-directory netlist-switch netlist-four-state netlist-scan NETLIST_PERIOD=$(PERIOD_80MHZ)

netlist-runs: netlist-runs-75mhz netlist-runs-80mhz
