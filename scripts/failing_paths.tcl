# Failing setup endpoints of one mode at the slow corner
#
# Usage: ODB=db.odb SPEF=slow.spef MODE=func_a SRAM_LIB=sram.lib OUT=paths.tsv \
#   [GRADE=80mhz] openroad -no_init -exit scripts/failing_paths.tcl
#
# SPEF may also be 'placement' or 'global_route', for the flow's estimate,
# and IDEAL_CLOCKS=1 keeps the clocks ideal before the tree is built.
# Writes one line per endpoint with negative setup slack (endpoint,
# startpoint, slack in ns, clocks) to OUT, worst first, and prints the five
# worst paths in full. GRADE names a folder of constraints/grade_GRADE whose
# mode files set that grade's periods; without it the 75 MHz grade's apply.

set root [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach name {ODB SPEF MODE SRAM_LIB OUT} {
  if {![info exists ::env($name)]} { puts "failing_paths: FAIL $name is not set"; exit 1 }
}
if {$::env(SPEF) ni {placement global_route} && ![file exists $::env(SPEF)]} {
  puts "failing_paths: FAIL no parasitics $::env(SPEF)"
  exit 1
}
set sdc $root/constraints/pcc_$::env(MODE).sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set sdc $root/constraints/grade_$::env(GRADE)/pcc_$::env(MODE).sdc
}
if {![file exists $sdc]} { puts "failing_paths: FAIL no constraints $sdc"; exit 1 }

# Load the routed design with sign-off's slow-corner parasitics
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(PCC_CONSTRAINTS) $root/constraints
read_sdc $sdc

# Keep the clocks ideal before the tree is built
if {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)} {
  unset_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
}

# Estimate the wires before routing, or read the extracted ones
if {$::env(SPEF) in {placement global_route}} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -$::env(SPEF)
} else {
  read_spef $::env(SPEF)
}

puts "failing_paths: $::env(MODE) at ss_100C_1v60 with [file tail [file dirname $sdc]]/[file tail $sdc]"
foreach clock [all_clocks] {
  puts [format "failing_paths: clock %s period %.3f ns" [get_full_name $clock] [get_property $clock period]]
}
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set channel [open $::env(OUT) w]
puts $channel "endpoint\tstartpoint\tslack_ns\tstart_clock\tend_clock"
foreach end $ends {
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $channel [format "%s\t%s\t%.4f\t%s\t%s" [get_full_name $stop] [get_full_name $start] \
    [get_property $end slack] \
    [expr {$start_clock eq "" ? "-" : [get_full_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_full_name $end_clock]}]]
}
close $channel
puts "failing_paths: [llength $ends] endpoints with negative setup slack, written to $::env(OUT)"
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3

# Report both stages of each SRAM read
set sram_outputs [get_pins -hierarchical -filter "direction == output" */sram/dout*]
if {![llength $sram_outputs]} {
  set sram_outputs {}
  foreach cell [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend sram_outputs $pin }
  }
}
if {![llength $sram_outputs]} { puts "failing_paths: FAIL no SRAM output pins found"; exit 1 }
set read_registers {}
foreach pin [get_fanout -from $sram_outputs -flat -endpoints_only] {
  lappend read_registers [get_cells -of_objects $pin]
}
set read_registers [lsort -unique $read_registers]
puts "failing_paths: [llength $sram_outputs] SRAM output pins reach [llength $read_registers] read registers"
puts "failing_paths: SRAM read, first stage (SRAM output to read register)"
report_checks -path_delay max -through $sram_outputs -group_path_count 1 -format end -digits 3
report_checks -path_delay max -through $sram_outputs -digits 3
puts "failing_paths: SRAM read, second stage (read register onward)"
report_checks -path_delay max -from $read_registers -group_path_count 1 -format end -digits 3
report_checks -path_delay max -from $read_registers -digits 3
