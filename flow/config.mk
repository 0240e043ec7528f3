# Flow settings for pcc

export PCC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export PCC_BUILD ?= $(PCC_ROOT)/build/flow
export PCC_CONSTRAINTS = $(PCC_ROOT)/constraints
export PCC_FLOW_SDC = $(PCC_ROOT)/flow/pcc.sdc

export DESIGN_NAME = pcc
export PLATFORM = sky130hd
export NUM_CORES ?= 8

# Design sources
export VERILOG_FILES ?= $(sort $(wildcard $(PCC_ROOT)/rtl/*.v))
export SDC_FILE = $(PCC_FLOW_SDC)

# SRAM views made at run time
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(PCC_BUILD)/sram/$(SRAM).lef
export ADDITIONAL_LIBS = $(PCC_BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Timing corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HIERARCHICAL = 1
# Booth partial products, with adders left to ABC's delay script. Without
# Booth the netlist held 155,000 cells; with the kit's full-adder cells the
# multipliers missed by 5.9 ns at placement.
export SYNTH_ARGS = -booth
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# Synthesis targets the 80 MHz grade, which the layout closes for both grades
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_SCRIPT = $(PCC_ROOT)/flow/synth.tcl

# Floorplan
# The outline comes from scripts/floorplan_size.tcl on the trial-b synthesis
# (0.639 mm2 of cells with scan flops, 1.992 mm2 of SRAM, 45%, 1.6 to 1).
export DIE_AREA ?= 0 0 3103.16 1939.36
export CORE_AREA ?= 9.66 10.88 3093.50 1928.48
export FOOTPRINT_TCL = $(PCC_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PCC_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PCC_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PCC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PCC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PCC_ROOT)/flow/supply_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/data_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/tie_padding.tcl
# Spare groups: reach (um) where a cell's slack is under 1 ns at 80 MHz and
# elsewhere. The groups are planned that much nearer, and with a slack bar
# raised to 1.5 ns, since legalisation, repair buffers and the tree stage
# still move cells and slack after this step.
export PCC_SPARE_REACH ?= 100 200
export PCC_SPARE_MARGIN ?= 10
export PCC_SPARE_PLAN_SLACK ?= 1.5
# SRAM inputs driven from farther than the reach (um) get a buffer at the pin
export PCC_SRAM_INPUT_BUFFER ?= sky130_fd_sc_hd__buf_4
export PCC_SRAM_INPUT_REACH ?= 120
export PCC_SRAM_INPUT_OFFSET ?= 24

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCC_ROOT)/flow/cts_repair.tcl
# Repair hold with margin for the routed parasitics, which placement only estimates
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# The core tree (trunk, spine, ribs and leaves) comes from the project's own
# script, and the tree builder makes only the aclk tree.
export PRE_CTS_TCL = $(PCC_ROOT)/flow/clock_tree.tcl
export PCC_TRUNK_SPACING ?= 1100
export PCC_TRUNK_DELAYS ?= 0
export PCC_TRUNK_CELL ?= sky130_fd_sc_hd__clkinv_16
# The switch gives its mux2_4 in the RTL, which took 0.4 ns into the trunk
export PCC_CORE_MUX_CELL ?= sky130_fd_sc_hd__mux2_8
export PCC_PORT_SPACING ?= 700
export PCC_TREE_RIBS ?= 12
export PCC_RIB_LEAVES ?= 12
# Column offsets from the centre that share a spine driver, near to far.
# One driver a column kept the spine edge near 0.3 ns, against 0.6 ns with
# pairs on route-f, and took 0.1 ns off the tree.
export PCC_SPINE_GROUPS ?= {0} {1} {2} {3} {4} {5}
# Estimated rib load at most (pF), with clock wire at met3's 0.215 fF/um
export PCC_RIB_LOAD ?= 0.22
export PCC_CLOCK_WIRE_CAP ?= 0.000215
export PCC_SPINE_CELL ?= sky130_fd_sc_hd__clkbuf_16
export PCC_RIB_CELL ?= sky130_fd_sc_hd__clkbuf_16
# The buffer that the electrical rules ask for at each clock port, and the
# leaf cell. The kit's buf_8 and buf_16 take about 50 ps less than clkbuf_8
# and clkbuf_16 at the slow corner under these loads, with edges as sharp.
export PCC_PORT_CELL ?= sky130_fd_sc_hd__buf_8
export PCC_LEAF_CELL ?= sky130_fd_sc_hd__buf_16
# Leaves of at most 20 sinks within 130 um, since route-g's leaves of 25
# sinks with long wires broke the clock-pin slew limit at typical
export PCC_CLUSTER_SIZE ?= 20
export PCC_CLUSTER_DIAMETER ?= 130
# A leaf whose rib would run over PCC_LEAF_SPLIT_REACH um stands at
# PCC_LEAF_SPLIT of the rib's path from the rib buffer, and drives the rest,
# but a leaf of flops stands no more than PCC_LEAF_TAIL um from its end of
# the rib, for their clock-pin slew at typical (at half way, 0.197 ns on
# rel-21's placement against the bar of 0.15)
export PCC_LEAF_SPLIT_REACH ?= 900
export PCC_LEAF_SPLIT ?= 0.5
export PCC_LEAF_TAIL ?= 300
# The aclk leaves all hang on the last aclk trunk buffer
export PCC_AXI_CLUSTER_SIZE ?= 26
export PCC_AXI_CLUSTER_DIAMETER ?= 160
# Leaves earlier than the padding level by more than the slack get the last pad
# whose listed delay (ns, slow corner) the shortfall covers
export PCC_PAD_SLACK ?= 0.10
# The padding level is this quantile of the leaf arrivals, so that a few
# far leaves by the core edge do not lift the whole tree. With each leaf
# padded to the nearest listed delay, 0.94 kept the placed tree's mean near
# 3.84 ns and its skew near 0.52 ns at the slow corner (runs/tree_g80.rst);
# rel-21's routed mean came out 3.717 ns with it. With the far leaves part
# way along their ribs, two passes and the clkbuf_8 pad, 0.90 gave a mean of
# 3.859 ns and a skew of 0.473 ns on rel-21's placement with placement
# parasitics, about 0.18 ns above and 0.05 ns below the routed figures
# (run tree-i).
export PCC_PAD_QUANTILE ?= 0.90
# Passes of padding: a later pass pads the leaves that an earlier one left
# unpadded and that have come early since
export PCC_PAD_PASSES ?= 2
# The listed delays choose the pad and are in the order of the pads' delays;
# on rel-21's placement clkbuf_8 added 0.145 ns and clkbuf_2 0.18 ns on
# average, and clkbuf_8 served the leaves whose shortfall clkbuf_2 overshot
export PCC_PAD_CELLS ?= 0.10 sky130_fd_sc_hd__clkbuf_8 0.15 sky130_fd_sc_hd__clkbuf_2 0.4 sky130_fd_sc_hd__clkdlybuf4s15_2 0.6 sky130_fd_sc_hd__clkdlybuf4s25_2

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(PCC_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PCC_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Slew margin (percent) for the repairs at global route. At 30, route-g kept
# a net whose routed slew came out 1.5 times the global-route figure
# (canceller/lms/wire22703/A, 0.7506 ns against 0.75, a 443 um net beside the
# capture bank)
export PCC_GRT_SLEW_MARGIN ?= 40
export PCC_GRT_CAP_MARGIN ?= 30

# ECO on the routed database
# Repair slew, capacitance and setup on the extracted wires, and split clock
# leaves over the slew limit. The first 80 MHz layout left an SRAM read net
# with a global-route detour (41.8 fF) and 18 slew misses after routing, which
# this repair cleared on a copy (runs/grade_a.rst). The nets that the router
# cut over their own pins are freed first (runs/eco_access.rst).
export PCC_ECO_REPAIR ?= 1
# Antenna repair rounds after the ECO's reroute, each decided by the checker;
# grade-a's ECO left one net over the rule after its single round
export PCC_ECO_ANTENNA_ROUNDS ?= 3
export PCC_ECO_SETUP_MARGIN ?= 0.1
export PCC_ECO_SLEW_MARGIN ?= 20
export PCC_ECO_CAP_MARGIN ?= 20
export PCC_ECO_HOLD ?= 0
# Clock leaves with a sink over this slew (ns) at the typical corner are split
export PCC_ECO_CLOCK_SLEW ?= 0.140

# Finishing
# No metal density fill: the flow's stream-out drops the fill shapes from the
# GDS, which then differs from the database, and sign-off checks no density.
export USE_FILL = 0
