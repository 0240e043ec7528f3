# Worst setup paths of one mode at the slow corner
#
# Usage: ODB=db.odb SPEF=slow.spef MODE=func_a SRAM_LIB=sram.lib openroad -no_init -exit scripts/worst_paths.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach name {ODB SPEF MODE SRAM_LIB} {
  if {![info exists ::env($name)]} { puts "worst_paths: FAIL $name is not set"; exit 1 }
}
if {![file exists $::env(SPEF)]} { puts "worst_paths: FAIL no parasitics $::env(SPEF)"; exit 1 }

# Load the routed design with sign-off's parasitics
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(PCC_CONSTRAINTS) $root/constraints
read_sdc $root/constraints/pcc_$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# List the ten worst endpoints
puts "worst_paths: $::env(MODE) at ss_100C_1v60"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format summary -digits 3
