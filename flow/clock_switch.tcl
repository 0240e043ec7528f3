# Clock switch placement

# Move the clock switch beside the clock pins, west of the keep-out, so that
# the clock inputs and the switch's own outputs drive short wires. Left to the
# placer, the switch sat in the middle of the die and the tree's root came
# 5 ns late. A placement region for it made global placement diverge
# (GPL-0304), so the cells are moved after it and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set keep_out_x [expr {[$die xMax] - 250 * $dbu}]
set switch_x2 [expr {$keep_out_x - 20 * $dbu}]
set switch_x1 [expr {$switch_x2 - 120 * $dbu}]
set switch_y2 [expr {[$core yMax] - 5 * $dbu}]
set switch_y1 [expr {$switch_y2 - 40 * $dbu}]

# Spread the cells over the box in rows
set switch_cells {}
foreach inst [$block getInsts] {
  if {[string match "clock_mux/*" [$inst getName]]} { lappend switch_cells $inst }
}
if {![llength $switch_cells]} { error "clock_switch: no clock switch cells found" }
set columns 8
set step_x [expr {($switch_x2 - $switch_x1) / $columns}]
set step_y [expr {5.44 * $dbu}]
set index 0
foreach inst $switch_cells {
  set x [expr {$switch_x1 + ($index % $columns) * $step_x}]
  set y [expr {round($switch_y2 - (1 + $index / $columns) * $step_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
puts "clock_switch: [llength $switch_cells] cells moved to\
  [expr {$switch_x1 / double($dbu)}] [expr {$switch_y1 / double($dbu)}] to\
  [expr {$switch_x2 / double($dbu)}] [expr {$switch_y2 / double($dbu)}] um"
