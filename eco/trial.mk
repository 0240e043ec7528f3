# Trial of the metal-only change

# The trial runs after make signoff on the release's routed database, whose
# sign-off extraction gives the clock leaves' arrivals. The patched sources
# are synthesized by the flow's own synthesis in a work folder of their own,
# and the changed layout is the flow variant trial beside the release.
TRIAL = build/trial
TRIAL_SOURCE = $(TRIAL)/source
TRIAL_PATCH = eco/trial.patch
TRIAL_SYNTH_WORK = $(abspath $(TRIAL)/synth)
TRIAL_SYNTH = $(TRIAL_SYNTH_WORK)/results/sky130hd/pcc/trial/1_2_yosys.v
TRIAL_RESULTS = $(WORK)/results/sky130hd/pcc/trial
TRIAL_REPORTS = $(WORK)/reports/sky130hd/pcc/trial
# The 80 MHz sign-off runs first in make signoff, and its extraction is the
# layout's at either grade
TRIAL_BASE_SPEF = build/signoff/pcc_80mhz/parasitics/ss_100C_1v60.spef
TRIAL_THREADS = 4
TRIAL_ORFS = $(ORFS) FLOW_VARIANT=trial
TRIAL_CONFIG = eco/pcc_trial.toml
TRIAL_CONFIG_80MHZ = eco/pcc_trial_80mhz.toml
TRIAL_SIGNOFF = build/signoff/pcc_trial
TRIAL_SIGNOFF_80MHZ = build/signoff/pcc_trial_80mhz
TRIAL_NETLIST = NETLIST_RESULTS=$(TRIAL_RESULTS) NETLIST_BUILD=build/netlist_trial

.PHONY: trial trial-source trial-synth trial-layout trial-final
.PHONY: trial-signoff-run trial-signoff-run-80mhz trial-clock-report trial-scan trial-layers

trial-source:
	@$(STAGE) $(STAMPS)/trial_source $(TRIAL_SOURCE)/design_80mhz.json "eco/trial_source.sh $(TRIAL_SOURCE) $(TRIAL_PATCH)" \
	  eco/trial_source.sh $(TRIAL_PATCH) design.json scripts/grade_design.py $(RTL) tb/pcc_tb.v model/pcc_model.py

trial-synth: trial-source sram
	@$(STAGE) $(STAMPS)/trial_synth $(TRIAL_SYNTH) \
	  "mkdir -p $(TRIAL_SYNTH_WORK) && cd $(TRIAL_SYNTH_WORK) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	   DESIGN_CONFIG=$(CURDIR)/flow/config.mk PCC_BUILD=$(WORK) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=trial \
	   VERILOG_FILES='$(addprefix $(abspath $(TRIAL_SOURCE))/,$(RTL))' clean_synth synth" \
	  $(STAMPS)/trial_source $(STAMPS)/sram flow/config.mk $(SYNTH_HOOKS) $(CONSTRAINTS)

# Copy the release's routed database and run the stage on the copy with the
# trial's change script
trial-layout: final trial-source
	@test -f $(TRIAL_BASE_SPEF) || { echo "trial: no $(TRIAL_BASE_SPEF), run make signoff first" >&2; exit 1; }
	@$(STAGE) $(STAMPS)/trial_layout $(TRIAL_RESULTS)/6_1_fill.odb \
	  "mkdir -p $(TRIAL_RESULTS) $(TRIAL_REPORTS) && cp $(RESULTS)/6_final.odb $(TRIAL_RESULTS)/6_0_base.odb && \
	   cp $(RESULTS)/6_final.sdc $(TRIAL_RESULTS)/6_1_fill.sdc && cp $(RESULTS)/6_final.sdc $(TRIAL_RESULTS)/5_route.sdc && \
	   ODB=$(TRIAL_RESULTS)/6_0_base.odb OUT=$(TRIAL_RESULTS)/6_1_fill.odb SOURCE=$(TRIAL_SOURCE) CHANGE=eco/trial.tcl \
	   SPEF=$(TRIAL_BASE_SPEF) SRAM_LIB=$(SRAM_LIBERTY) REPORTS=$(TRIAL_REPORTS) THREADS=$(TRIAL_THREADS) FLOW_HOME=$(FLOW_HOME) \
	   openroad -no_init -threads $(TRIAL_THREADS) -exit eco/metal_only.tcl" \
	  $(STAMPS)/final $(STAMPS)/trial_source eco/metal_only.tcl eco/trial.tcl flow/eco.tcl $(TRIAL_BASE_SPEF) $(CONSTRAINTS)

# GDS, netlist and DEF of the changed database
trial-final: trial-layout
	@$(STAGE) $(STAMPS)/trial_final $(TRIAL_RESULTS)/6_final.gds "$(TRIAL_ORFS) do-6_final.sdc do-6_report do-gds" \
	  $(STAMPS)/trial_layout flow/config.mk

trial-signoff-run-80mhz: trial-final trial-synth
	signoff run $(TRIAL_CONFIG_80MHZ) -j $(NUM_CORES) --record --out $(TRIAL_SIGNOFF_80MHZ)

trial-signoff-run: trial-final trial-synth
	signoff run $(TRIAL_CONFIG) -j $(NUM_CORES) --record --out $(TRIAL_SIGNOFF)

# Clock report on the trial's sign-off parasitics, with the new sink listed
trial-clock-report: trial-final
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(TRIAL_RESULTS)/6_final.odb \
	  CLOCK_SPEF=$(TRIAL_SIGNOFF_80MHZ)/parasitics CLOCK_SINKS="$$(cat $(TRIAL_REPORTS)/trial_sinks.txt)"

# Scan shift through every chain of the trial's netlist, at both grades in
# turn, since two makes writing one netlist at once corrupt it
trial-scan: trial-final
	$(MAKE) --no-print-directory netlist-scan $(TRIAL_NETLIST) NETLIST_PERIOD=$(PERIOD_80MHZ)
	$(MAKE) --no-print-directory netlist-scan $(TRIAL_NETLIST) NETLIST_PERIOD=$(PERIOD_75MHZ)

# GDS layers and via cells of the top cell that the trial changed, against the
# release's GDS
trial-layers: trial-final
	$(or $(PYTHON_EXE),python3) scripts/gds_layer_diff.py $(RESULTS)/6_final.gds $(TRIAL_RESULTS)/6_final.gds

# The whole trial: the sign-off runs one after the other, then the clock
# report, the scan shift and the changed GDS layers, then both sign-off
# verdicts. Every step runs even after another has failed, and any failure
# fails the target; sign-off exits 0 on an OPEN verdict, which is why the
# verdicts are printed at the end.
trial: trial-final trial-synth
	@status=0; \
	$(MAKE) --no-print-directory -k trial-signoff-run-80mhz || status=1; \
	$(MAKE) --no-print-directory -k trial-signoff-run || status=1; \
	$(MAKE) --no-print-directory -k trial-clock-report || status=1; \
	$(MAKE) --no-print-directory -k trial-scan || status=1; \
	$(MAKE) --no-print-directory -k trial-layers || status=1; \
	for run in $(TRIAL_SIGNOFF_80MHZ) $(TRIAL_SIGNOFF); do \
	  $(or $(PYTHON_EXE),python3) -c 'import json, sys; r = json.load(open(sys.argv[1])); print("trial: " + r["name"] + " SIGNOFF " + r["verdict"])' \
	    $$run/report.json || { echo "trial: no verdict in $$run/report.json"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "trial: every step ended without a failure (an OPEN verdict means that all that failed is on signoff/pending)"; \
	else echo "trial: FAILED, see the steps above"; exit 1; fi
