# ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Rename the cells and nets whose last name part holds a bus index, such as
# the SRAM pin buffers (macro_addr1[6]_buffer), since the parasitics reader
# splits them and sign-off found 615 nets without parasitics on route-f
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set parent [string range $name 0 [string last / $name]]
  set leaf [string range $name [string length $parent] end]
  if {![regexp {(^|[^\\])\[[0-9]+\](?=.)} $leaf]} continue
  regsub -all {(^|[^\\])\[([0-9]+)\](?=.)} $leaf {\1_\2} leaf
  $object rename $parent$leaf
  incr renamed
}
puts "eco: $renamed cells and nets renamed"

# Extract the routed wires, since placement estimates miss the detours and
# antenna diodes that made route-f's slew misses. The repair reads the
# slow-corner extraction. Extraction runs in a session of its own, because it
# leaves wires that the router then rejects as non-orthogonal (DRT-1010).
set_propagated_clock [all_clocks]
set ::env(ECO_DB) $::env(RESULTS_DIR)/5_4_eco_named.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::env(ECO_SPEF_NOMINAL) $::env(RESULTS_DIR)/5_4_eco_nominal.spef
set ::env(ECO_LEAVES) $::env(RESULTS_DIR)/5_4_eco_leaves.txt
write_db $::env(ECO_DB)
exec openroad -no_init -exit $::env(PCC_ROOT)/flow/eco_extract.tcl >@ stdout 2>@ stderr
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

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

# Give a spine driver buf_16 in place of clkbuf_16 when the latest clock pin
# below it comes within 0.1 ns of the top of the insertion-delay band, 3.5 ns
# +/- 0.4 ns at the slow corner (Specification, Clock tree), in this
# extraction. buf_16 drives a spine net faster than clkbuf_16 at the slow
# corner, as the tree stage found for its far ribs. On rel-50 seven flops
# between an SRAM and the south core edge, all below clock_spine_east_4_south,
# came at 3.902 to 3.904 ns. A trial on that routed database with sign-off's
# parasitics gave 3.861 ns at its latest pin with that spine driver swapped, and
# 3.841 ns with clock_spine_east_3 (latest 3.853 ns) swapped too; the earliest
# pin went from 3.383 to 3.398 ns and the mean from 3.630 to 3.639 ns.
set latency_top 3.9
set latency_margin 0.1
foreach inst [$block getInsts] {
  if {!$::env(PCC_ECO_REPAIR) || ![string match clock_spine_* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16"} continue
  set latest 0
  set count 0
  foreach pin [get_fanout -from [get_pins [$inst getName]/X] -flat -endpoints_only -trace_arcs all] {
    if {![get_property $pin is_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} continue
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {!$count} { error "eco: no timed clock pin below [$inst getName]" }
  if {$latest <= $latency_top - $latency_margin} continue
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */sky130_fd_sc_hd__buf_16] 0]
  $inst setDoNotTouch $kept
  puts [format "eco: spine driver %s given buf_16, its latest of %d clock pins at %.3f ns" [$inst getName] $count $latest]
}

source $::env(PCC_ROOT)/flow/data_buffers.tcl

# Keep the two weakest buffers out of this repair, since the nets of its new
# buffers have no extracted wires here and it sizes them for their pins
# alone. rel-21's first ECO put a buf_1 on a 142 fF route round a
# coefficient bank, 2.6 ns of slew at the slow corner.
set_dont_use [get_lib_cells */sky130_fd_sc_hd__buf_1]
set_dont_use [get_lib_cells */sky130_fd_sc_hd__buf_2]

# Repair slew and capacitance with margin for sign-off's extraction
global_route -start_incremental
if {$::env(PCC_ECO_REPAIR)} {
  repair_design -slew_margin $::env(PCC_ECO_SLEW_MARGIN) -cap_margin $::env(PCC_ECO_CAP_MARGIN) -verbose
}

# Repair setup with margin for sign-off's extraction, by sizing, pin swaps
# and cloning. Buffer removal is left out: it builds the net's tree from
# global routes, which this routed database holds only as guides, and on
# rel-42 its first move stopped the stage with RSZ-0074 (a net whose guide
# reaches one of its two pins); a trial on the same database passed with
# removal left out, and without global routes loaded the repair crashed.
# Buffer insertion is left out too, since the nets of new buffers have no
# extracted wires here.
if {$::env(PCC_ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(PCC_ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal -verbose
}

# Give every drive-1 and drive-2 logic cell that drives a stage of a path
# within 0.15 ns of failing the next drive that the kit has (buffers go to
# drive 4), then repair again, aiming at 0.15 ns. The first repair sizes the
# worst stage of the worst path and stops when that gains nothing or meets
# its margin: on rel-42 it resized 10 cells and left -0.03 ns at 80 MHz,
# with drive-1 buffers, NAND4 and AOI21 gates still on the path. A trial on
# rel-42's routed database gave 78 cells the next drive and +0.26 ns after
# the second repair (a second round gained nothing). The aim covers the
# differences left between this extraction and sign-off's. Flops, latches,
# delay and clock cells and macros keep their size.
proc upsize_weak {margin} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [get_cells -of_objects $pin]
      dict set names [get_full_name $inst] [get_property $inst ref_name]
    }
  }
  set sized 0
  dict for {name ref} $names {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(1|2)$} $ref -> base size]} continue
    if {[string match *df* $base] || [string match *dl* $base] || [string match *clk* $base]} continue
    set targets [expr {$base eq "sky130_fd_sc_hd__buf" ? {4} : {2 4}}]
    foreach to $targets {
      if {$to <= $size} continue
      set cell [get_lib_cells -quiet */${base}_$to]
      if {$cell eq ""} continue
      replace_cell [get_cells $name] [lindex $cell 0]
      incr sized
      break
    }
  }
  puts "eco: $sized weak cells on paths within $margin ns given the next drive"
}
if {$::env(PCC_ECO_REPAIR)} {
  upsize_weak 0.15
  repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_buffer_removal -verbose
  report_worst_slack -max
  report_worst_slack -min
}

# Split each clock leaf whose sinks came over the slew limit, and give the
# half of its sinks farther from it a new leaf at their centre, on the same rib
set clock_nets {}
set leaf_file [open $::env(ECO_LEAVES) r]
set leaf_names [split [string trim [read $leaf_file]] "\n"]
close $leaf_file
foreach name $leaf_names {
  if {$name eq "" || !$::env(PCC_ECO_REPAIR)} continue
  set leaf [$block findInst $name]
  if {$leaf eq "NULL"} { error "eco: no clock leaf $name" }
  set leaf_net [[$leaf findITerm X] getNet]
  set sinks {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} continue
    # Antenna diodes stay on the leaf's own net
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    puts "eco: clock leaf $name kept, it drives [llength $sinks] clock pin"
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  lassign [$leaf getLocation] leaf_x leaf_y
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set far [expr {abs([lindex $low 0 $axis] - ($axis == 1 ? $leaf_x : $leaf_y)) > abs([lindex $high end $axis] - ($axis == 1 ? $leaf_x : $leaf_y)) ? $low : $high}]
  set split [odb::dbInst_create $block [$leaf getMaster] ${name}_split]
  set split_net [odb::dbNet_create $block ${name}_split]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$leaf findITerm A] getNet]
  [$split findITerm X] connect $split_net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $split_net
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $split setPlacementStatus PLACED
  lappend clock_nets [$leaf_net getName] [$split_net getName] [[[$leaf findITerm A] getNet] getName]
  puts "eco: clock leaf $name split, [llength $far] of [llength $sinks] sinks moved"
}

# Drive the aclk leaves from a repeater at their centre when the net of the
# last aclk trunk buffer comes over the slew limit less the margin. That
# buffer stands two thirds of the way from the switch, and on rel-21's
# second run its 21 leaves, about 950 um on, saw 0.751 ns at sign-off.
set axi_leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_axi_leaf_* [$inst getName]]} { lappend axi_leaves $inst }
}
set axi_limit [expr {0.75 * (1 - $::env(PCC_ECO_SLEW_MARGIN) / 100.0)}]
set axi_slew 0
foreach leaf $axi_leaves {
  set axi_slew [expr {max($axi_slew, [get_property [get_pins [$leaf getName]/A] slew_max])}]
}
if {$::env(PCC_ECO_REPAIR) && [llength $axi_leaves] && $axi_slew > $axi_limit} {
  set trunk_net [[[lindex $axi_leaves 0] findITerm A] getNet]
  set repeater [odb::dbInst_create $block [[lindex $axi_leaves 0] getMaster] clock_axi_repeater]
  set repeater_net [odb::dbNet_create $block clock_axi_repeater_net]
  $repeater_net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach leaf $axi_leaves {
    set kept [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $repeater_net
    $leaf setDoNotTouch $kept
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  [$repeater findITerm A] connect $trunk_net
  [$repeater findITerm X] connect $repeater_net
  $repeater setLocation [expr {$sum_x / [llength $axi_leaves]}] [expr {$sum_y / [llength $axi_leaves]}]
  $repeater setPlacementStatus PLACED
  lappend clock_nets [$trunk_net getName] [$repeater_net getName]
  puts [format "eco: aclk leaves at %.3f ns of slew, over %.3f, driven from a repeater at their centre" $axi_slew $axi_limit]
} else {
  puts [format "eco: aclk leaves at %.3f ns of slew, within %.3f" $axi_slew $axi_limit]
}

# Put a buffer between each output port and the logic that drives it, as
# sign-off's electrical check asks of every port (the scan_out gates)
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {!$::env(PCC_ECO_REPAIR) || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq {} || [string match *buf* [[$driver getMaster] getName]]} continue
  set base [regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${base}_port_buffer]
  set inner [odb::dbNet_create $block ${base}_inner]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm disconnect; $iterm connect $inner } }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers output ports given a buffer"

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

  # Leave the sinks of a split leaf where they are, with their own nets
  # routed, since only their clock pins moved to another net
  if {[dict exists $before $name] && [[$inst getMaster] isSequential]
      && [lindex [dict get $before $name] 0] eq [lindex $now 0]} continue
  lappend changed $inst
  foreach net_name [lrange $now 1 end] { dict set nets $net_name 1 }
  if {[dict exists $before $name]} {
    foreach net_name [lrange [dict get $before $name] 1 end] { dict set nets $net_name 1 }
  }
}

foreach net_name $clock_nets { dict set nets $net_name 1 }

# Move every cell that stands within a site of a held tie, since conb_1
# beside some cells breaks npc.2. On rel-50 the route stage's antenna repair
# put a diode beside a spare group's tie.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set crowding 0
foreach tie [$block getInsts] {
  if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$tie getPlacementStatus] ni {FIRM FIXED}} continue
  set box [$tie getBBox]
  foreach neighbour [dict get $by_row [$box yMin]] {
    lassign $neighbour x1 x2 other
    if {$other eq $tie || [$other getPlacementStatus] ne "LOCKED" || $other in $changed} continue
    if {$x2 <= [$box xMin] - $site_width || $x1 >= [$box xMax] + $site_width} continue
    lappend changed $other
    foreach iterm [$other getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
    }
    incr crowding
    puts "eco: [$other getName] moved away from held tie [$tie getName]"
  }
}
puts "eco: $crowding cells within a site of a held tie"

# Keep the routed database as it is when nothing changed
if {![llength $changed]} {
  puts "eco: nothing to change"
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Legalize only those cells, a site clear of their neighbours
foreach inst $changed { $inst setPlacementStatus PLACED }
foreach inst $changed {
  set cell [get_cells -quiet [$inst getName]]
  if {$cell ne ""} { set_placement_padding -instances $cell -left 1 -right 1 }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Find the nets whose wire ends on a worker edge over one of their own pins.
# Detailed routing cuts its wires at the edges of its workers, which lie every
# seven global-routing cells, at offsets 0, 2 and 5 cells. An incremental run
# takes a pin into every worker that such a cut end reaches, and stops with
# DRT-1231 when none of the pin's access points lies inside that worker.
# Route-g's ECO stopped so at RESET_B of sdfrbp flops, whose met1 pin reaches
# 55 nm past a worker edge. Freed, such a net is routed from its guides.
proc cut_nets {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set origin_x [lindex $grid_x 0]
  set origin_y [lindex $grid_y 0]
  set step_x [expr {[lindex $grid_x 1] - $origin_x}]
  set step_y [expr {[lindex $grid_y 1] - $origin_y}]
  set decoder [odb::dbWireDecoder]
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue

    # Collect the segment ends on a worker edge
    set ends {}
    set previous {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode <= $::odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {} && $previous ne $point} {
          lassign $previous x0 y0
          lassign $point x1 y1
          foreach {x y} [list $x0 $y0 $x1 $y1] {
            set edge [expr {$y0 == $y1 ? ($x - $origin_x) : ($y - $origin_y)}]
            set step [expr {$y0 == $y1 ? $step_x : $step_y}]
            if {$edge % $step == 0 && ($edge / $step) % 7 in {0 2 5}} { lappend ends $layer $x $y }
          }
        }
        set previous $point
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
      }
    }
    if {![llength $ends]} continue

    # Keep the net if one of those ends lies on its own pin, on the same layer
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        foreach {layer x y} $ends {
          if {$layer ne [$shape_layer getName]} continue
          if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} continue
          dict set found [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  puts "eco: [dict size $found] nets with a wire cut on a worker edge over their pin: [join [dict values $found] { }]"
  return [dict keys $found]
}
foreach net_name [cut_nets] { dict set nets $net_name 1 }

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
global_connect

# Route the changed nets and repair their antennas. Fill comes after the
# antenna repair, because its diodes cannot be legalized among fillers
# (DPL-0036 on route-g's ECO).
# repair_antennas returns true even when it inserts nothing, so the checker
# decides each round. The nets that a pass cut over their pins are freed
# again before each reroute.
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_routed.log]
for {set round 1} {$violations && $round <= $::env(PCC_ECO_ANTENNA_ROUNDS)} {incr round} {
  repair_antennas -ratio_margin 10
  foreach net_name [cut_nets] { odb::dbWire_destroy [[$block findNet $net_name] getWire] }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_antenna_drc_$round.rpt -verbose 1
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas_$round.log]
}
puts "eco: $violations nets over the antenna rules after [expr {$round - 1}] repair rounds"
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
