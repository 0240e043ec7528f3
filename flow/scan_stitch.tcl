# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Sort the scan flops by the clock that reaches them. The switch's own flops
# run on the source clocks and stay off the chains.
set axi_flops [dict create]
foreach cell [all_registers -cells -clock aclk] { dict set axi_flops [get_full_name $cell] 1 }
set core_flops [dict create]
foreach cell [all_registers -cells -clock clk_a] {
  set name [get_full_name $cell]
  if {![string match */clock_mux/* "/$name"]} { dict set core_flops $name 1 }
}

# Group each synchronizer's stages, so that a first stage feeds only its second
set units [dict create]
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] eq "NULL"} continue
  set name [$inst getName]
  set plain_name [string map {\\ ""} $name]
  if {[dict exists $axi_flops $plain_name]} {
    set domain axi
  } elseif {[dict exists $core_flops $plain_name]} {
    set domain core
  } else {
    lappend unchained $inst
    continue
  }
  set parent [file dirname $name]
  set register [file tail $name]
  if {[regexp {^(meta|q)\$} $register -> stage]} {
    set rank [expr {$stage eq "meta" ? 0 : 1}]
    dict set units $domain $parent $rank $inst
  } elseif {[regexp {^stages\\\[([0-9])\\\]\$} $register -> rank]} {
    dict set units $domain $parent $rank $inst
  } else {
    dict set units $domain $name 0 $inst
  }
}

# Tie off the scan inputs of the flops that no chain may hold
if {[llength $unchained]} {
  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
  set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
  set location [[lindex $unchained 0] getLocation]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm LO] connect $tie_net
  foreach inst $unchained {
    [$inst findITerm SCE] connect $tie_net
    [$inst findITerm SCD] connect $tie_net
  }
  puts "scan_stitch: [llength $unchained] switch flops left off the chains"
}

# Order the units in bands across the die, alternating direction
proc order_units {domain_units bands} {
  set placed {}
  dict for {key stages} $domain_units {
    set first [dict get $stages [lindex [lsort -integer [dict keys $stages]] 0]]
    lassign [$first getLocation] x y
    set flops {}
    foreach rank [lsort -integer [dict keys $stages]] { lappend flops [dict get $stages $rank] }
    lappend placed [list $x $y $flops]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_band [expr {int(ceil([llength $placed] / double($bands)))}]
  set chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set slice [lrange $placed [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set slice [lsort -integer -index 0 [expr {$band % 2 ? "-decreasing" : "-increasing"}] $slice]
    set chain {}
    foreach unit $slice { lappend chain {*}[lindex $unit 2] }
    lappend chains $chain
  }
  return $chains
}
set chains [order_units [dict get $units core] [expr {$chain_count - 1}]]
lappend chains {*}[order_units [dict get $units axi] 1]

# Stitch each chain from its scan_in port to its scan_out port. Each
# scan_out comes through an AND with scan_mode, placed by its pin, so that it
# is low outside scan mode, since the last flop of a chain may hold an
# unknown value after reset.
set enable_net [[$block findBTerm scan_en] getNet]
set mode_net [[$block findBTerm scan_mode] getNet]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach chain $chains {
  set previous_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous_net
    set output [$inst findITerm Q]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous_net
    }
  }

  # Drive the scan_out port from the chain's last flop
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[llength [$driver getITerms]] > 0 && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set used 0
        foreach term [$driver getITerms] { if {[$term getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $driver }
      }
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
  $gate setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + 4 * $dbu}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $mode_net

  # Drive the port from a buffer of its own, as every output port is
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated_net
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  $port_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMin] + $dbu}]
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $gated_net
  [$port_buffer findITerm X] connect $out_net
  puts "scan_stitch: chain $index holds [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
