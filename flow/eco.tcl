# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Estimate the wires from placement, since repair ignores extracted
# parasitics (EST-0027). The margins below cover the difference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free scan_mode for repair, since its case analysis hides a slow net that
# reaches every reset synchronizer and both test muxes
unset_case_analysis [get_ports scan_mode]

# Lock every cell, so that only new and resized cells move
remove_fillers
proc connections {inst} {
  set pins [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $pins
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [connections $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Repair slew and capacitance with margin for sign-off's extraction
global_route -start_incremental
if {$::env(PCC_ECO_REPAIR)} {
  repair_design -slew_margin $::env(PCC_ECO_SLEW_MARGIN) -cap_margin $::env(PCC_ECO_CAP_MARGIN) -verbose
}

# Repair hold in the flow's mode where asked
if {$::env(PCC_ECO_HOLD)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Find the cells that were added, resized or reconnected, and the nets that
# they touch now or touched before
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [connections $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
  foreach net_name [lrange $now 1 end] { dict set nets $net_name 1 }
  if {[dict exists $before $name]} {
    foreach net_name [lrange [dict get $before $name] 1 end] { dict set nets $net_name 1 }
  }
}

# Keep the routed database as it is when nothing changed
if {![llength $changed]} {
  puts "eco: nothing to change"
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Legalize only those cells
foreach inst $changed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Add the nets of their neighbours, since the router stops at a pin of an
# untouched cell beside a moved one that lost its access (DRT-1231)
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  set row [expr {[$box yMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach other [dict get $bins $key] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - 2000 || [$other_box xMin] > [$box xMax] + 2000} continue
        if {[$other_box yMax] < [$box yMin] - 2000 || [$other_box yMin] > [$box yMax] + 2000} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells added"

# Reroute their nets
set rerouted 0
foreach net_name [dict keys $nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] cells added, resized or reconnected, $rerouted nets to reroute"
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect

# Route the changed nets and repair their antennas
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {[repair_antennas -ratio_margin 10]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
