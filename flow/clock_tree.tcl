# Core clock trunk and H-tree

source $::env(PCC_ROOT)/flow/tie_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set rib_master [[ord::get_db] findMaster $::env(PCC_RIB_CELL)]
set spine_master [[ord::get_db] findMaster $::env(PCC_SPINE_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(PCC_LEAF_CELL)]
set trunk_spacing [expr {$::env(PCC_TRUNK_SPACING) * $dbu}]
set trunk_delays $::env(PCC_TRUNK_DELAYS)
set ::clock_tree_cells {}

# Find the net that a clock test mux drives
proc test_mux_net {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "clock_tree: no cell matches $pattern"
}

# Keep a point out of the macros and their halos
set ::macro_boxes {}
set margin [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} { return $box }
  }
  return {}
}
proc free_point {x y} {
  for {set step 0} {$step < 8} {incr step} {
    set box [inside_macro $x $y]
    if {$box eq {}} { return [list $x $y] }
    lassign $box x1 y1 x2 y2
    set moves [lsort -real -index 0 [list \
      [list [expr {$x - $x1}] [expr {$x1 - 1}] $y] [list [expr {$x2 - $x}] [expr {$x2 + 1}] $y] \
      [list [expr {$y - $y1}] $x [expr {$y1 - 1}]] [list [expr {$y2 - $y}] $x [expr {$y2 + 1}]]]]
    set moved 0
    foreach move $moves {
      lassign $move distance new_x new_y
      if {[inside_macro $new_x $new_y] eq {}} {
        set x $new_x
        set y $new_y
        set moved 1
        break
      }
    }
    if {!$moved} { lassign [lindex $moves 0] distance x y }
  }
  error "clock_tree: no free point near $x $y"
}

# Add one clock cell driving a new net
proc add_clock_cell {master name input_net x y} {
  set block [ord::get_db_block]
  lassign [free_point $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { $iterm connect $input_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_tree_cells $inst
  return $net
}

# Drive a far load of a clock net through a chain of buffers, since the
# AXI test mux sits by the AXI pins on the south edge and the clock pins on
# the north
proc chain_to_load {net load spacing name} {
  set block [ord::get_db_block]
  set driver {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getAvgXY] } }
  if {$driver eq {}} {
    set bterm [lindex [$net getBTerms] 0]
    set driver [$bterm getFirstPinLocation]
  }
  lassign $driver found start_x start_y
  lassign [$load getAvgXY] found end_x end_y
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set count [expr {int($length / $spacing)}]
  if {$count == 0} { return }
  $load disconnect
  set chain $net
  for {set i 0} {$i < $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set chain [add_clock_cell $::buffer_master ${name}_$i $chain \
      [expr {$start_x + $fraction * ($end_x - $start_x)}] [expr {$start_y + $fraction * ($end_y - $start_y)}]]
  }
  $load connect $chain
  puts [format "clock_tree: %d buffers over %.0f um from %s to %s" $count \
    [expr {$length / [$block getDbUnitsPerMicron]}] [$net getName] [[$load getInst] getName]]
}

# Size up the switch's output mux, which drives the trunk
set core_mux [$block findInst clock_mux/core_test_mux/mux_cell]
if {$core_mux eq "NULL"} { error "clock_tree: no core test mux found" }
$core_mux swapMaster [[ord::get_db] findMaster $::env(PCC_CORE_MUX_CELL)]

# Size the switch's clock gates down, since each drives one OR input and
# dlclkp_1 takes about 30 ps less than dlclkp_4 there at the slow corner
if {![info exists ::env(PCC_CLOCK_GATE_CELL)]} { set ::env(PCC_CLOCK_GATE_CELL) sky130_fd_sc_hd__dlclkp_1 }
foreach name {clock_mux/gate_a/gate_cell clock_mux/gate_b/gate_cell} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "clock_tree: no clock gate $name" }
  $gate swapMaster [[ord::get_db] findMaster $::env(PCC_CLOCK_GATE_CELL)]
}

# Hold the clock switch where it was placed, since timing repair otherwise
# moves the AXI test mux to its loads by the south edge. Global routing
# frees the cells again, because repair must buffer the nets into them.
foreach inst [$block getInsts] {
  if {[string match clock_mux/* [$inst getName]]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus FIRM
  }
}

# Buffer both clocks of the AXI test mux from their pins
set axi_mux {}
foreach inst [$block getInsts] {
  if {[string match clock_mux/axi_test_mux/* [$inst getName]]} { set axi_mux $inst }
}
if {$axi_mux eq {}} { error "clock_tree: no AXI test mux found" }
foreach pin {A0 A1} {
  set iterm [$axi_mux findITerm $pin]
  chain_to_load [$iterm getNet] $iterm [expr {$::env(PCC_PORT_SPACING) * $dbu}] clock_port_$pin
}

# Buffer each switch clock at its pin, and give the switch's own
# synchronizers a second buffer, so that the clock gate sees a light net and
# no clock port drives logic directly
foreach port {clk_a clk_b} {
  set port_net [$block findNet $port]
  set registers {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *dlclkp* [$master getName]]} { lappend registers $iterm }
  }
  if {![llength $registers]} continue
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y
  set port_loads [$port_net getITerms]
  set head [add_clock_cell [[ord::get_db] findMaster $::env(PCC_PORT_CELL)] clock_port_$port $port_net $pin_x [expr {$pin_y - 20 * $dbu}]]
  foreach iterm $port_loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $head
    $load setDoNotTouch $kept
  }
  set local [add_clock_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_sync_$port $head $pin_x [expr {$pin_y - 30 * $dbu}]]
  foreach iterm $registers {
    set register [$iterm getInst]
    set kept [$register isDoNotTouch]
    $register setDoNotTouch 0
    $iterm disconnect
    $iterm connect $local
    $register setDoNotTouch $kept
  }
  puts "clock_tree: [llength $registers] registers of $port behind a buffer"
}

# Gather the core clock sinks and take them off the switch output
set root_net [test_mux_net clock_mux/core_test_mux/*]
set root_inst {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_inst [$iterm getInst]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend sinks [list $iterm $x $y]
}
foreach sink $sinks { [lindex $sink 0] disconnect }
puts "clock_tree: [llength $sinks] core clock sinks on [$root_net getName]"

# Lay the trunk south from the switch, then west and south to the core centre,
# so that it passes east of the capture bank and north of the coefficient banks
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set ::centre_x $centre_x
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set root_box [$root_inst getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0}]
set root_y [expr {[$root_box yMin] - 0.0}]
set turn_y [expr {$centre_y + 0.15 * ([$core yMax] - [$core yMin])}]
set path [list [list $root_x $root_y] [list $root_x $turn_y] [list $centre_x $turn_y] [list $centre_x $centre_y]]
set length 0.0
foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
  set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
}
set trunk_count [expr {max(1, int(ceil($length / $trunk_spacing)))}]

# Build the trunk from inverters where asked, since an inverter stage on a
# long wire takes about 0.25 ns less than a clock buffer at the slow corner.
# Add a stage where the spine and ribs would otherwise invert the clock.
set trunk_master [[ord::get_db] findMaster $::env(PCC_TRUNK_CELL)]
set inversions [expr {[string match *inv* $::env(PCC_SPINE_CELL)] + [string match *inv* $::env(PCC_RIB_CELL)]}]
if {[string match *inv* $::env(PCC_TRUNK_CELL)]} {
  if {($trunk_count + $inversions) % 2} { incr trunk_count }
} elseif {$inversions % 2} {
  error "clock_tree: the spine and rib cells invert the clock an odd number of times"
}

# Set the insertion delay with delay cells right after the switch
set net $root_net
for {set i 0} {$i < $trunk_delays} {incr i} {
  set net [add_clock_cell $delay_master clock_trunk_delay_$i $net \
    [expr {$root_x - 10 * $dbu * ($i + 1)}] [expr {$root_y - 20 * $dbu}]]
}

# Place the trunk buffers at equal steps along the path
for {set i 1} {$i <= $trunk_count} {incr i} {
  set distance [expr {$length * ($i - 1) / $trunk_count}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set segment [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$distance <= $segment + 1} {
      set fraction [expr {$segment > 0 ? $distance / $segment : 0.0}]
      set x [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}]
      set y [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]
      break
    }
    set distance [expr {$distance - $segment}]
  }
  set net [add_clock_cell $trunk_master clock_trunk_$i $net $x $y]
}
puts [format "clock_tree: trunk of %.0f um with %d buffers and %d delay cells" \
  [expr {$length / $dbu}] $trunk_count $trunk_delays]

# Split the core into columns, each with ribs north and south of a spine
# through the centre. Each side of the spine has drivers of its own for
# groups of columns, near to far, so that no spine net carries every rib.
set ribs $::env(PCC_TREE_RIBS)
set column_width [expr {([$core xMax] - [$core xMin]) / double($ribs)}]
set half [expr {$ribs / 2}]
set spine_drivers [dict create]
set group_index 0
# Column offsets from PCC_SPINE_SPLIT on have a spine driver for each side
if {![info exists ::env(PCC_SPINE_SPLIT)]} { set ::env(PCC_SPINE_SPLIT) 4 }
set spine_split $::env(PCC_SPINE_SPLIT)
foreach group $::env(PCC_SPINE_GROUPS) {
  foreach side {west east} {
    set name clock_spine_${side}_$group_index
    set x [expr {$centre_x + ($side eq "west" ? -15 : 15) * $dbu}]
    set y [expr {$centre_y + (10 * $group_index - 10) * $dbu}]
    set driver [add_clock_cell $spine_master $name $net $x $y]
    set drivers [dict create north $driver south $driver]
    # Give the far groups' north and south ribs drivers of their own, since
    # a far driver carries over a millimetre of spine wire and up to 19 ribs,
    # which gave it a 0.64 ns edge
    if {[tcl::mathfunc::min {*}$group] >= $spine_split} {
      dict set drivers south [add_clock_cell $spine_master ${name}_south $net $x [expr {$y - 5 * $dbu}]]
    }
    foreach offset $group {
      set column [expr {$side eq "west" ? $half - 1 - $offset : $half + $offset}]
      foreach rib_side {north south} {
        dict set spine_drivers "$column $rib_side" [dict get $drivers $rib_side]
      }
    }
  }
  incr group_index
}
if {[dict size $spine_drivers] != 2 * $ribs} { error "clock_tree: PCC_SPINE_GROUPS must name every column offset from 0 to [expr {$half - 1}] once" }
set groups [dict create]
foreach sink $sinks {
  lassign $sink iterm x y
  set column [expr {min($ribs - 1, int(($x - [$core xMin]) / $column_width))}]
  set side [expr {$y >= $centre_y ? "north" : "south"}]
  dict lappend groups "$column $side" $sink
}

# Cut a group of sinks in halves along its longer side until each fits a
# leaf in count and in size
proc split_sinks {sinks limit reach} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set diameter [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $diameter)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] \
    [split_sinks [lrange $sorted $half end] $limit $reach]]
}

# Find where a rib runs from the spine to a leaf. A rib that would cross a
# macro runs beside it instead, because its routed wire otherwise detours
# around the macro and its leaves come late (route-e: 0.3 ns by the
# coefficient banks).
proc crossing_macro {x y1 y2} {
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x > $bx1 && $x < $bx2 && $high > $by1 && $low < $by2} { return $box }
  }
  return {}
}
proc rib_path {rib_x spine_y leaf_x leaf_y} {
  set box [crossing_macro $rib_x $spine_y $leaf_y]
  if {$box eq {}} { return $rib_x }
  set core [[ord::get_db_block] getCoreArea]
  lassign $box bx1 by1 bx2 by2
  # Take the side that needs the least wire from the spine centre to the
  # leaf: route-g took the side nearest the leaf, which stretched the far
  # spines to the core edge (1.5 mm, a 0.7 ns edge at the slow corner).
  set sides {}
  if {$bx1 - 1 > [$core xMin]} { lappend sides [list [expr {abs($leaf_x - $bx1) + abs($bx1 - $::centre_x)}] [expr {$bx1 - 1}]] }
  if {$bx2 + 1 < [$core xMax]} { lappend sides [list [expr {abs($leaf_x - $bx2) + abs($bx2 - $::centre_x)}] [expr {$bx2 + 1}]] }
  foreach side [lsort -real -index 0 $sides] {
    set x [lindex $side 1]
    if {[crossing_macro $x $spine_y $leaf_y] eq {}} { return $x }
  }
  return $rib_x
}

# Place the leaf buffers at their clusters' centres, and hang them, nearest
# first, on rib buffers at the spine. A rib takes leaves until its estimated
# load (wire at the clock layer's capacitance and the leaves' inputs) reaches
# PCC_RIB_LOAD, since heavier ribs gave slow edges and late leaves.
set wire_capacitance [expr {$::env(PCC_CLOCK_WIRE_CAP) / double($dbu)}]
set leaf_input [get_property [lindex [get_lib_pins */[$leaf_master getName]/A] 0] capacitance]
set leaves 0
set rib_count 0
set split_leaves 0
set split_reach [expr {$::env(PCC_LEAF_SPLIT_REACH) * $dbu}]
dict for {key members} [dict create {*}[lsort -stride 2 -index 0 [dict get $groups]]] {
  lassign $key column side
  set rib_x [expr {[$core xMin] + ($column + 0.5) * $column_width}]
  set spine [dict get $spine_drivers "$column $side"]
  set offset [expr {$side eq "north" ? 10 : -10}]
  set clusters {}
  foreach leaf_sinks [split_sinks $members $::env(PCC_CLUSTER_SIZE) $::env(PCC_CLUSTER_DIAMETER)] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $leaf_sinks {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $leaf_sinks]
    set leaf_y [expr {$sum_y / $count}]
    lappend clusters [list [expr {abs($leaf_y - $centre_y)}] [expr {$sum_x / $count}] $leaf_y $leaf_sinks]
  }
  set clusters [lsort -real -index 0 $clusters]
  set open_ribs [dict create]
  foreach cluster $clusters {
    lassign $cluster distance leaf_x leaf_y leaf_sinks
    set path_x [rib_path $rib_x $centre_y $leaf_x $leaf_y]
    set branch [expr {abs($leaf_x - $path_x)}]
    if {[dict exists $open_ribs $path_x]} {
      lassign [dict get $open_ribs $path_x] rib rib_branches rib_leaves
      set load [expr {$wire_capacitance * ($distance + $rib_branches + $branch) + $leaf_input * ($rib_leaves + 1)}]
      if {$load > $::env(PCC_RIB_LOAD) || $rib_leaves >= $::env(PCC_RIB_LEAVES)} { dict unset open_ribs $path_x }
    }
    if {![dict exists $open_ribs $path_x]} {
      set rib [add_clock_cell $rib_master clock_rib_${column}_${side}_$leaves $spine \
        $path_x [expr {$centre_y + $offset * $dbu}]]
      dict set open_ribs $path_x [list $rib 0.0 0]
      incr rib_count
    }
    lassign [dict get $open_ribs $path_x] rib rib_branches rib_leaves
    # A leaf at the end of a long rib goes part of the way back towards the
    # spine along the rib's path, so that the rib buffer and the leaf each
    # drive a part of the wire. On rel-21 the latest sinks hung on leaves at
    # the end of single-leaf ribs of 1.2 to 1.6 mm by the core edge, whose
    # rib buffers took 0.8 ns into 0.5 to 0.57 ns edges at the leaves.
    set rib_y [expr {$centre_y + $offset * $dbu}]
    set vertical [expr {abs($leaf_y - $rib_y)}]
    set rib_length [expr {$vertical + $branch}]
    set place_x $leaf_x
    set place_y $leaf_y
    if {$rib_length > $split_reach} {
      # A leaf of flops stays within PCC_LEAF_TAIL of its end of the rib,
      # since its wire to them sets their clock-pin slew, which the
      # specification bounds at 150 ps at typical; the SRAMs' clock pins are
      # held to the electrical limits only
      set macros_only 1
      foreach sink $leaf_sinks {
        if {![[[[lindex $sink 0] getInst] getMaster] isBlock]} { set macros_only 0 }
      }
      set along [expr {$::env(PCC_LEAF_SPLIT) * $rib_length}]
      if {!$macros_only} { set along [expr {max($along, $rib_length - $::env(PCC_LEAF_TAIL) * $dbu)}] }
      if {$along <= $vertical} {
        set place_x $path_x
        set place_y [expr {$rib_y + ($leaf_y >= $rib_y ? $along : -$along)}]
      } else {
        set place_x [expr {$path_x + ($leaf_x >= $path_x ? 1 : -1) * ($along - $vertical)}]
      }
      incr split_leaves
    }
    # A rib that reaches a far leaf takes buf_16, about 70 ps faster than
    # clkbuf_16 on such a rib at the slow corner
    if {![info exists ::env(PCC_LONG_RIB_CELL)]} { set ::env(PCC_LONG_RIB_CELL) sky130_fd_sc_hd__buf_16 }
    if {$rib_length > $split_reach} {
      foreach iterm [$rib getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [[ord::get_db] findMaster $::env(PCC_LONG_RIB_CELL)] }
      }
    }
    set leaf [add_clock_cell $leaf_master clock_leaf_${column}_${side}_$leaves $rib $place_x $place_y]
    foreach sink $leaf_sinks { [lindex $sink 0] connect $leaf }
    dict set open_ribs $path_x [list $rib [expr {$rib_branches + $branch}] [expr {$rib_leaves + 1}]]
    incr leaves
  }
}
puts "clock_tree: spine with $rib_count rib buffers and $leaves leaf buffers, $split_leaves of them part way along ribs over $::env(PCC_LEAF_SPLIT_REACH) um"

# Connect the new cells to the supplies
global_connect

# Pad the leaves that come early with a delay cell ahead of them, since the
# leaves nearest the spine arrive first
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_insts {}
set leaf_arrivals {}
foreach inst $::clock_tree_cells {
  if {![string match clock_leaf_* [$inst getName]]} continue
  lappend leaf_insts $inst
  lappend leaf_arrivals [get_property [get_pins [$inst getName]/X] arrival_max_rise]
}
# Pad up to a high quantile of the arrivals rather than to the latest leaf,
# so that a few far leaves by the core edge do not lift the whole tree. Each
# early leaf takes the pad whose listed delay comes nearest to its shortfall
# below the level less the slack.
set ordered [lsort -real $leaf_arrivals]
set latest [lindex $ordered end]
set ::pad_level [lindex $ordered [expr {int($::env(PCC_PAD_QUANTILE) * ([llength $ordered] - 1))}]]
set ::pad_target [expr {$::pad_level - $::env(PCC_PAD_SLACK)}]

# Step down a pad that lifts its leaf above the level, since a listed delay
# is only the typical load's
proc smaller_pad {cell} {
  set smaller {}
  foreach {delay name} $::env(PCC_PAD_CELLS) {
    if {$name eq $cell} { return $smaller }
    set smaller $name
  }
  return {}
}

# One pass: pad each listed leaf that is early by its present arrival, then
# step down each new pad that lifts its leaf above the level
proc pad_pass {leaves} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set padded {}
  # Measure every leaf before any pad changes the ribs' loads
  set arrivals [lmap inst $leaves { get_property [get_pins [$inst getName]/X] arrival_max_rise }]
  foreach inst $leaves arrival $arrivals {
    set shortfall [expr {$::pad_target - $arrival}]
    set pad {}
    set error [expr {abs($shortfall)}]
    foreach {delay cell} $::env(PCC_PAD_CELLS) {
      if {abs($shortfall - $delay) < $error} {
        set pad $cell
        set error [expr {abs($shortfall - $delay)}]
      }
    }
    if {$pad eq {}} continue
    set input [$inst findITerm A]
    set rib_net [$input getNet]
    $input disconnect
    set box [$inst getBBox]
    set pad_net [add_clock_cell [[ord::get_db] findMaster $pad] [$inst getName]_pad $rib_net \
      [expr {[$box xMin] - 4 * $dbu}] [$box yMin]]
    $input connect $pad_net
    lappend padded [list $inst $arrival [[ord::get_db_block] findInst [$inst getName]_pad]]
  }
  global_connect
  estimate_parasitics -placement
  set stepped 0
  set removed 0
  foreach entry $padded {
    lassign $entry inst before pad
    set after [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    set cell [[$pad getMaster] getName]
    dict lappend ::pad_added $cell [expr {$after - $before}]
    if {$after > $::pad_level} {
      set smaller [smaller_pad $cell]
      incr stepped
      if {$smaller eq {}} {
        set pad_net [[$inst findITerm A] getNet]
        set rib_net [[$pad findITerm A] getNet]
        [$inst findITerm A] disconnect
        set ::clock_tree_cells [lsearch -all -inline -not -exact $::clock_tree_cells $pad]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        [$inst findITerm A] connect $rib_net
        incr removed
        continue
      }
      $pad swapMaster [[ord::get_db] findMaster $smaller]
    }
  }
  global_connect
  puts "clock_tree: pad pass over [llength $leaves] leaves added [llength $padded] pads, $stepped over the level stepped down, $removed of them removed"
}

# A pad's input loads its rib less than a leaf's does, so the first pass
# speeds up the ribs that it pads, and the leaves left on them unpadded come
# earlier: on rel-21's placement the earliest sinks hung on such leaves,
# about 0.15 ns under the pass's target. Later passes pad those leaves.
set ::pad_added [dict create]
pad_pass $leaf_insts
for {set pass 1} {$pass < $::env(PCC_PAD_PASSES)} {incr pass} {
  set unpadded [lmap inst $leaf_insts {
    if {[[ord::get_db_block] findInst [$inst getName]_pad] ne "NULL"} continue
    set inst
  }]
  pad_pass $unpadded
}
set pads [dict create]
foreach inst $::clock_tree_cells {
  if {[string match clock_leaf_*_pad [$inst getName]]} { dict incr pads [[$inst getMaster] getName] }
}
foreach cell [dict keys $::pad_added] {
  set delays [dict get $::pad_added $cell]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "clock_tree: %s added %.3f ns on average to %d leaves" $cell $mean [llength $delays]]
}
puts "clock_tree: latest leaf at [format %.3f $latest] ns, padded to [format %.3f $::pad_level] ns, pads added: $pads"

# Build the aclk tree as a trunk from its test mux to the AXI registers and
# leaves there, with delay cells at its head to bring it to the core tree's
# arrival, because in shift both trees carry the scan clock
set axi_root [test_mux_net clock_mux/axi_test_mux/*]
set axi_sinks {}
set axi_x 0.0
set axi_y 0.0
foreach iterm [$axi_root getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found root_x root_y
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend axi_sinks [list $iterm $x $y]
  set axi_x [expr {$axi_x + $x}]
  set axi_y [expr {$axi_y + $y}]
}
foreach sink $axi_sinks { [lindex $sink 0] disconnect }
set axi_x [expr {$axi_x / [llength $axi_sinks]}]
set axi_y [expr {$axi_y / [llength $axi_sinks]}]
set axi_length [expr {abs($axi_x - $root_x) + abs($axi_y - $root_y)}]
set axi_count [expr {max(1, int(ceil($axi_length / $trunk_spacing)))}]
set axi_head [add_clock_cell $::buffer_master clock_axi_trunk_0 $axi_root $root_x [expr {$root_y - 15 * $dbu}]]
set net $axi_head
for {set i 1} {$i < $axi_count} {incr i} {
  set fraction [expr {double($i) / $axi_count}]
  set net [add_clock_cell $::buffer_master clock_axi_trunk_$i $net \
    [expr {$root_x + $fraction * ($axi_x - $root_x)}] [expr {$root_y + $fraction * ($axi_y - $root_y)}]]
}
set axi_leaves {}
set index 0
# Keep the aclk leaves few, since one trunk buffer drives them all. With
# leaves of 20 sinks its 32 leaves had a 0.9 ns edge at global route.
foreach leaf_sinks [split_sinks $axi_sinks $::env(PCC_AXI_CLUSTER_SIZE) $::env(PCC_AXI_CLUSTER_DIAMETER)] {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $leaf_sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set count [llength $leaf_sinks]
  set leaf [add_clock_cell $::buffer_master clock_axi_leaf_$index $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach sink $leaf_sinks { [lindex $sink 0] connect $leaf }
  lappend axi_leaves clock_axi_leaf_$index
  incr index
}
global_connect
puts [format "clock_tree: aclk trunk of %.0f um with %d buffers and %d leaves for %d sinks" \
  [expr {$axi_length / $dbu}] $axi_count [llength $axi_leaves] [llength $axi_sinks]]

# Pad the head of the aclk trunk up to the core leaves' mean arrival
proc mean_arrival {names} {
  set total 0.0
  foreach name $names { set total [expr {$total + [get_property [get_pins $name/X] arrival_max_rise]}] }
  return [expr {$total / [llength $names]}]
}
estimate_parasitics -placement
set core_leaves [lmap inst $::clock_tree_cells {
  if {[string match clock_leaf_* [$inst getName]] && ![string match *_pad [$inst getName]]} { $inst getName } else { continue }
}]
set core_mean [mean_arrival $core_leaves]
set added {}
for {set i 0} {$i < 12} {incr i} {
  set deficit [expr {$core_mean - [mean_arrival $axi_leaves] - $::env(PCC_PAD_SLACK)}]
  set pad {}
  foreach {delay cell} $::env(PCC_PAD_CELLS) {
    if {$deficit >= $delay} { set pad $cell }
  }
  if {$pad eq {}} break
  set input [[$block findInst clock_axi_trunk_0] findITerm A]
  set head_net [$input getNet]
  $input disconnect
  $input connect [add_clock_cell [[ord::get_db] findMaster $pad] clock_axi_delay_$i $head_net \
    [expr {$root_x - 10 * $dbu * ($i + 1)}] [expr {$root_y - 25 * $dbu}]]
  global_connect
  estimate_parasitics -placement
  lappend added $pad
}
puts [format "clock_tree: core leaves at %.3f ns, aclk leaves at %.3f ns after %d delay cells" \
  $core_mean [mean_arrival $axi_leaves] [llength $added]]

# Keep repair off the tree
foreach inst $::clock_tree_cells { $inst setDoNotTouch 1 }

# Let the tree builder only repair the clock nets, with no tree of its own
set ::env(CTS_ARGS) [list -repair_clock_nets -clk_nets [list [$axi_root getName]]]
