# Macro placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.46
set row_height 2.72

proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $pattern matches [llength $found] SRAMs, expected $count"
  }
  return [lsort -dictionary $found]
}

proc place_sram {name x y orientation} {
  upvar core_x1 core_x1 core_y1 core_y1 site_width site_width row_height row_height
  set x [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
  set y [expr {$core_y1 + round(($y - $core_y1) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macros: %-50s %8.2f %8.2f %s" $name $x $y $orientation]
}

set master [[[ord::get_db_block] findInst [lindex [find_macros *delay_buffer*bank* 4] 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Channels between macros and toward the core edge
set channel 70.0
set coefficient_channel 100.0
set resampler_strip 150.0

# Place the fine-delay banks as a 2 x 2 array in the west half, both rows
# facing their port-1 edges into the filter channel
set delay_banks [find_macros *delay_buffer*bank* 4]
set left [expr {$core_x1 + $channel}]
set right [expr {$left + $sram_width + $channel}]
set lower [expr {$core_y1 + $channel}]
set upper [expr {$core_y2 - $channel - $sram_height}]
place_sram [lindex $delay_banks 0] $left $lower R0
place_sram [lindex $delay_banks 1] $right $lower R0
place_sram [lindex $delay_banks 2] $left $upper MX
place_sram [lindex $delay_banks 3] $right $upper MX
set delay_east [expr {$right + $sram_width}]

# Place the capture bank in the middle third, read port toward the LMS below it
set capture [find_macros *lms*capture* 1]
set capture_x [expr {$delay_east + $channel + 10}]
place_sram $capture $capture_x $upper MX

# Stack the coefficient banks on the east below the keep-out, read ports
# facing each other and the resampler strip to their east
set coefficient_banks [find_macros *resampler*bank* 2]
set coefficient_x [expr {$core_x2 - $resampler_strip - $sram_width}]
set coefficient_upper [expr {$lower + $sram_height + $coefficient_channel}]
place_sram [lindex $coefficient_banks 0] $coefficient_x $lower R0
place_sram [lindex $coefficient_banks 1] $coefficient_x $coefficient_upper MX

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# Keep placement out of the channels between macros, which global routing needs
proc soft_blockage {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  puts [format "macros: soft blockage %.1f %.1f %.1f %.1f" $x1 $y1 $x2 $y2]
}
soft_blockage [expr {$left + $sram_width}] $lower $right [expr {$lower + $sram_height}]
soft_blockage [expr {$left + $sram_width}] $upper $right [expr {$upper + $sram_height}]
soft_blockage $coefficient_x [expr {$lower + $sram_height}] [expr {$coefficient_x + $sram_width}] $coefficient_upper
