# Keep-out and scan replacement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Reserve the north-east corner for the sampling PLL
set keep_out [expr {250 * $dbu}]
set x1 [expr {[$die xMax] - $keep_out}]
set y1 [expr {[$die yMax] - $keep_out}]
set x2 [$die xMax]
set y2 [$die yMax]
set placement_blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
}
puts "floorplan: keep-out [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] to\
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] um blocked for placement and on every layer"

# Shorten the rows under the keep-out, so that no tap or rail enters it. The
# row just below it goes too, because its upper rail would touch the keep-out.
set rail_clearance [expr {1 * $dbu}]
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_clearance <= $y1 || [$box xMax] <= $x1} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set origin [$row getOrigin]
  set sites [expr {([lindex $origin 0] < $x1) ? ($x1 - [lindex $origin 0]) / $pitch : 0}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
  }
  incr shortened
}
puts "floorplan: $shortened rows shortened at the keep-out"

# Replace flops by their scan versions before placement
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Scan replacement makes each flop anew, which drops the constraints on its
# pins. Write the floorplan here, and its constraints from a fresh session.
write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
exec openroad -no_init -exit $::env(PCC_ROOT)/flow/write_constraints.tcl \
  >@ stdout 2>@ stderr
set ::env(WRITE_ODB_AND_SDC_EACH_STAGE) 0
