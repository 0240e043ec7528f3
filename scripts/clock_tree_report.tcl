# Clock latency and skew
#
# Usage: ODB=db.odb SRAM_LIB=sram.lib [SPEF_DIR=folder of CORNER.spef] [GRADE=80mhz]
#   [PATCH_SPEF=nets.spef] [CLOCK_SINKS=pattern,...] openroad -no_init -exit scripts/clock_tree_report.tcl
# GRADE names the speed grade whose constraints are read, 75mhz by default.
# Insertion delay and skew do not depend on the clock periods, so either
# grade's report serves for both.
# PATCH_SPEF replaces the parasitics of the nets it holds, such as the clock
# nets of a placed ECO, and CLOCK_SINKS lists the arrival at every clock pin
# of the cells that the patterns name.
# Every mode and corner is measured in a session of its own, so that no corner
# lends its latency to another.

set root [file normalize [file join [file dirname [info script]] ..]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners [dict create \
  slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set modes {func_a func_b shift}

# Constraints of each speed grade
set grade_folders [dict create 75mhz $root/constraints 80mhz $root/constraints/grade_80mhz]
set grade 75mhz
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set grade $::env(GRADE) }
if {![dict exists $grade_folders $grade]} {
  puts "clock_tree_report: FAIL unknown grade $grade, known are [dict keys $grade_folders]"
  exit 1
}
set constraints [dict get $grade_folders $grade]

set target_latency 3.5
set latency_tolerance 0.4
# The closure aim keeps the functional modes' mean within 0.2 ns of the
# target, so that later repairs have room inside the specification's band
set centring_tolerance 0.2
set target_skew 0.6
set skew_aim 0.55

# Measure one mode at one corner
if {[info exists ::env(CLOCK_MODE)]} {
  read_liberty [dict get $corners $::env(CLOCK_CORNER)]
  read_liberty $::env(SRAM_LIB)
  read_db $::env(ODB)
  set ::clock_tree_built 1
  set ::env(PCC_CONSTRAINTS) $root/constraints
  read_sdc $constraints/pcc_$::env(CLOCK_MODE).sdc
  set_propagated_clock [all_clocks]
  foreach clock [all_clocks] {
    puts [format "PERIOD %s %.3f" [get_name $clock] [get_property $clock period]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set extracted [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
  if {[info exists ::env(SPEF_DIR)]} {
    set spef $::env(SPEF_DIR)/[dict get $extracted $::env(CLOCK_CORNER)].spef
    if {![file exists $spef]} { puts "clock_tree_report: FAIL no parasitics $spef"; exit 1 }
    read_spef $spef
    if {[info exists ::env(PATCH_SPEF)]} { read_spef $::env(PATCH_SPEF) }
  } else {
    estimate_parasitics -placement
  }

  # Collect the sinks: flop clock pins and both SRAM clock pins, each once,
  # since all_registers returns the SRAMs' clock pins as well
  set sinks {}
  set seen [dict create]
  set srams [get_cells -hier -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
  foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $srams -filter "name == clk0 || name == clk1"]] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    lappend sinks $pin
  }

  # Split off the sinks that sit ahead of the core tree, such as the switch synchronizers
  set core_sinks [dict create]
  foreach pin [get_fanout -from [get_pins -hier */core_test_mux/*/X] -flat -trace_arcs all] {
    dict set core_sinks [get_full_name $pin] 1
  }
  set arrivals [dict create]
  set core_arrivals {}
  set flop_arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set group [expr {[dict exists $core_sinks $name] ? "core" : "other"}]
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq "" || $rise > 1e6} continue
    if {$group eq "core"} {
      lappend core_arrivals [list $name $rise]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend macro_arrivals [list $name $rise]
      } else {
        lappend flop_arrivals [list $name $rise]
      }
    }
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals "[get_full_name $clock] $group" $rise
    }
  }
  # List the named sinks
  if {[info exists ::env(CLOCK_SINKS)]} {
    foreach pattern [split $::env(CLOCK_SINKS) ,] {
      set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "is_clock"]
      if {![llength $pins]} { puts "clock_tree_report: FAIL no clock pin on $pattern"; exit 1 }
      foreach pin $pins {
        puts [format "SINK %s %s %s %.3f" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) [get_full_name $pin] [get_property $pin arrival_max_rise]]
      }
    }
  }

  # Name the sinks that set the skew
  set core_arrivals [lsort -real -index 1 $core_arrivals]
  foreach {edge range} {earliest {0 2} latest {end-4 end}} {
    foreach sink [lrange $core_arrivals {*}$range] {
      puts [format "EDGE %s %s %s %s %.3f" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $edge {*}$sink]
    }
  }

  # Give the flops' range and every flop outside the band, and the SRAM
  # clock pins' range
  foreach {kind list} [list flops $flop_arrivals sram $macro_arrivals] {
    if {![llength $list]} continue
    set ordered [lsort -real -index 1 $list]
    puts [format "SPAN %s %s %s %d %.3f %.3f" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $kind [llength $ordered] \
      [lindex $ordered 0 1] [lindex $ordered end 1]]
  }
  foreach sink $flop_arrivals {
    lassign $sink name rise
    if {$rise < $::target_latency - $::latency_tolerance || $rise > $::target_latency + $::latency_tolerance} {
      puts [format "OUTSIDE %s %s %s %.3f" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) $name $rise]
    }
  }

  dict for {key values} $arrivals {
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set mean [expr {$total / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "RESULT %s %s %s %s %d %.3f %.3f %.3f %.3f" $::env(CLOCK_MODE) $::env(CLOCK_CORNER) \
      {*}$key [llength $values] $mean $low $high [expr {$high - $low}]]
  }
  exit 0
}

# Run every mode and corner
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
set ::env(GRADE) $grade
set relative [string range $constraints [expr {[string length $root] + 1}] end]
puts "clock_tree_report: $grade grade, constraints [join [lmap mode $modes {string cat $relative/pcc_$mode.sdc}] {, }]"
set results {}
set sink_lines {}
set edge_lines {}
set span_lines {}
set outside_lines {}
foreach mode $modes {
  foreach corner [dict keys $corners] {
    puts "clock_tree_report: measuring $mode at $corner"
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -threads 1 -no_init -exit [info script] 2>@1} output]} {
      puts $output
      puts "clock_tree_report: FAIL $mode at $corner did not run"
      exit 1
    }
    set periods {}
    foreach line [split $output "\n"] {
      if {[string match "RESULT *" $line]} { lappend results [lrange $line 1 end] }
      if {[string match "SINK *" $line]} { lappend sink_lines [lrange $line 1 end] }
      if {[string match "EDGE *" $line] && $corner eq "slow"} { lappend edge_lines [lrange $line 1 end] }
      if {[string match "PERIOD *" $line]} { lappend periods "[lindex $line 1] [lindex $line 2] ns" }
      if {[string match "SPAN *" $line]} { lappend span_lines [lrange $line 1 end] }
      if {[string match "OUTSIDE *" $line] && $corner eq "slow"} { lappend outside_lines [lrange $line 1 end] }
    }
    if {![llength $periods]} { puts "clock_tree_report: FAIL $mode at $corner read no clock"; exit 1 }
    if {$corner eq "slow"} { puts "clock_tree_report: $mode clocks [join $periods {, }]" }
  }
}
unset ::env(CLOCK_MODE)

# Report against the targets
set failures 0
puts [format "%-7s %-8s %-9s %-7s %6s %7s %7s %7s %7s  %s" mode corner clock sinks count mean min max skew verdict]
foreach result $results {
  lassign $result mode corner clock group count mean low high skew
  set verdict ""
  if {$group eq "core" && $corner eq "slow"} {
    set misses {}
    if {$skew > $target_skew} { lappend misses skew }
    set outside [llength [lsearch -all -index 0 $outside_lines $mode]]
    if {$mode in {func_a func_b} && $outside} { lappend misses "$outside flops outside the band" }
    if {$mode in {func_a func_b} && abs($mean - $target_latency) > $centring_tolerance} {
      lappend misses centring
    }
    set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]
    if {[string match FAIL* $verdict]} { incr failures }
  }
  puts [format "%-7s %-8s %-9s %-7s %6d %7.3f %7.3f %7.3f %7.3f  %s" $mode $corner $clock $group $count $mean $low $high $skew $verdict]
}
foreach line $span_lines {
  puts [format "span    %-7s %-8s %-6s %6d sinks from %s to %s ns" {*}$line]
}
foreach mode {func_a func_b} {
  set lines [lsearch -all -inline -index 0 $outside_lines $mode]
  foreach line [lrange [lsort -real -decreasing -index 3 $lines] 0 19] {
    puts [format "outside %-7s %-8s %s at %s ns" {*}$line]
  }
  if {[llength $lines] > 20} { puts "outside $mode: [expr {[llength $lines] - 20}] more" }
}
foreach line $sink_lines {
  puts [format "sink    %-7s %-8s %s at %s ns" {*}[lrange $line 0 2] [lindex $line 3]]
}

# Name the earliest and latest core sinks at slow, and judge the skew aim,
# which the report prints but does not fail on
foreach line $edge_lines {
  puts [format "edge    %-7s %-8s %-8s %s at %s ns" {*}$line]
}
foreach result $results {
  lassign $result mode corner clock group count mean low high skew
  if {$group ne "core" || $corner ne "slow"} continue
  set aim [expr {$skew <= $skew_aim ? "within" : "over"}]
  puts [format "clock_tree_report: %s skew %.3f ns at slow, %s the closure aim of %.2f ns" $mode $skew $aim $skew_aim]
}
if {[info exists ::env(CLOCK_SINKS)] && ![llength $sink_lines]} { puts "clock_tree_report: FAIL no named sink measured"; exit 1 }
if {![llength $results]} { puts "clock_tree_report: FAIL no arrivals measured"; exit 1 }
if {![llength $span_lines]} { puts "clock_tree_report: FAIL no flop arrivals measured"; exit 1 }
puts "clock_tree_report: targets at slow, core tree: every flop at $target_latency +/- $latency_tolerance ns in func_a and func_b, their mean within $centring_tolerance ns of $target_latency (closure aim), skew at most $target_skew ns in every mode; the SRAM clock pins' span is listed, not judged"
if {$failures} { puts "clock_tree_report: FAIL ($failures)"; exit 1 }
puts "clock_tree_report: PASS"
