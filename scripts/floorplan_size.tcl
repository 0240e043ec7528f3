# Die and core size from the synthesized netlist
#
# Usage: openroad -no_init -exit scripts/floorplan_size.tcl, with SYNTH_ODB
# set to the synthesized database.

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum the cells with every flop counted as its scan twin, and the macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} { error "floorplan_size: no scan twin for [$master getName]" }
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan_size: %d flops counted as scan flops" $flops]
puts [format "floorplan_size: cells %.3f mm2, macros %.3f mm2" [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# Size the core for 45% utilization over the core less the keep-out
set utilization 0.45
set keep_out 250.0
set core_target [expr {($cell_area + $macro_area) / $utilization + $keep_out * $keep_out}]
puts [format "floorplan_size: core %.3f mm2 including the keep-out" [expr {$core_target / 1e6}]]

# Solve for a die 1.6 times as wide as tall around that core
set ratio 1.6
set margin_x 9.66
set margin_y 10.88
set a $ratio
set b [expr {-2 * $margin_x - 2 * $ratio * $margin_y}]
set c [expr {4 * $margin_x * $margin_y - $core_target}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap the die to the placement grid
set site 0.46
set row 2.72
set core_height [expr {ceil(($height - 2 * $margin_y) / $row) * $row}]
set core_width [expr {ceil(($ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site) * $site}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan_size: die %.2f x %.2f um (ratio %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
set free [expr {$core_width * $core_height - $keep_out * $keep_out}]
puts [format "floorplan_size: utilization %.1f%% over the core less the keep-out" \
  [expr {100 * ($cell_area + $macro_area) / $free}]]
puts [format "export DIE_AREA ?= 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA ?= %.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
