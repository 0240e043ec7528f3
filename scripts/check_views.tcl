# Hand-off view read-back

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set cell_libs [dict create \
  slow $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set modes {func_a func_b shift}
set grades {75mhz 80mhz}

# Clock periods of each grade in ns, and the clocks of each mode
set grade_periods [dict create \
  75mhz {clk_a 13.333 aclk 26.667 clk_b 16.667 scan_clk 40.0} \
  80mhz {clk_a 12.5 aclk 25.0 clk_b 16.667 scan_clk 40.0}]
set mode_clocks [dict create func_a {clk_a clk_b aclk} func_b {clk_a clk_b aclk} shift {scan_clk clk_a clk_b}]

# Each corner's parasitics are read with one mode, so that every mode's
# constraints are also read once against a routed netlist
set corner_modes [dict create slow func_a typical func_b fast shift]

# Read one mode's constraints alone on the netlist
if {[info exists ::env(CHECK_SESSION)] && $::env(CHECK_SESSION) eq "constraints"} {
  set views $::env(VIEWS)
  read_liberty [dict get $cell_libs slow]
  read_liberty $sram_lib
  read_verilog $views/pcc.v
  link_design pcc

  puts "check_views: read_sdc begins"
  read_sdc $views/$::env(CHECK_GRADE)/pcc_$::env(CHECK_MODE).sdc
  puts "check_views: read_sdc ends"

  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts [format "check_views: clock %-8s %8.3f ns on %s" [get_name $clock] [get_property $clock period] $sources]
  }
  puts "check_views: done"
  exit 0
}

# Time the netlist with one corner's parasitics
if {[info exists ::env(CHECK_SESSION)] && $::env(CHECK_SESSION) eq "parasitics"} {
  set views $::env(VIEWS)
  set corner $::env(CHECK_CORNER)
  read_liberty [dict get $cell_libs $corner]
  read_liberty $sram_lib
  read_verilog $views/pcc.v
  link_design pcc

  read_spef $views/pcc_$corner.spef
  read_sdc $views/$::env(CHECK_GRADE)/pcc_[dict get $corner_modes $corner].sdc

  # Count the loaded drivers that got no parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "check_views: FAIL unparsed annotation report: [string range $annotation 0 200]"
    exit 1
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin_error port [get_ports $name]] }
    if {$pin eq ""} { lappend missing $name; continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { lappend missing $name }
  }
  puts "check_views: $unannotated drivers without parasitics, [llength $missing] of them loaded"
  if {[llength $missing]} {
    puts "check_views: FAIL loaded drivers without parasitics, such as [lrange $missing 0 4]"
    exit 1
  }

  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
  puts [format "check_views: worst setup %.3f ns, worst hold %.3f ns" \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts "check_views: done"
  exit 0
}

# Read one timing model
if {[info exists ::env(CHECK_SESSION)] && $::env(CHECK_SESSION) eq "model"} {
  set name $::env(CHECK_MODEL)
  set library $::env(CHECK_LIBRARY)
  read_liberty $::env(VIEWS)/$name.lib
  set cell [get_lib_cells -quiet $library/pcc]
  if {$cell eq ""} { puts "check_views: FAIL no cell pcc in a library $library in $name.lib"; exit 1 }
  set arcs 0
  foreach set [$cell timing_arc_sets] { incr arcs }
  puts "check_views: $name.lib has cell $library/pcc with $arcs arc sets"
  puts "check_views: done"
  exit 0
}

# Run every session
fconfigure stdout -buffering line
set start_all [clock seconds]
set failures 0

proc fail {message} {
  puts "check_views: FAIL $message"
  incr ::failures
}

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Start one session in the background
proc start_session {name settings} {
  global logs script
  set log [open $logs/$name.log w]
  dict for {key value} $settings { set ::env($key) $value }
  set pipe [open |[list sta -threads 1 -no_init -no_splash -exit $script 2>@1] r]
  foreach key [dict keys $settings] { unset ::env($key) }
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list session_output $name $pipe $log]
  dict set ::started $name [clock seconds]
  incr ::running
  puts "check_views: $name session started (log $logs/$name.log)"
}

# Copy a session's output to its log and note its end
proc session_output {name pipe log} {
  puts -nonewline $log [read $pipe]
  if {![eof $pipe]} return
  fconfigure $pipe -blocking 1
  set failed [catch {close $pipe}]
  close $log
  dict set ::failed $name $failed
  set verdict [expr {$failed ? "failed" : "done"}]
  puts "check_views: $name session $verdict in [expr {[clock seconds] - [dict get $::started $name]}] s"
  incr ::running -1
}

# Show a finished session's lines, count its errors and return its lines
proc session_lines {name} {
  global logs
  set lines [split [slurp $logs/$name.log] "\n"]
  puts "check_views: $name"
  foreach line $lines {
    if {[string match "check_views: *" $line] && $line ne "check_views: done"} { puts "  [string range $line 13 end]" }
  }
  set errors 0
  foreach line $lines {
    if {[regexp {^(\[ERROR|Error)|not found} $line]} {
      incr errors
      if {$errors <= 5} { puts "  $line" }
    }
  }
  if {$errors} { fail "$name session gave $errors errors or unmatched names" }
  if {[dict get $::failed $name] || "check_views: done" ni $lines} {
    puts [join [lrange $lines end-10 end] "\n"]
    fail "$name session did not finish"
  }
  return $lines
}

if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
  puts "check_views: FAIL VIEWS is not set"
  exit 1
}
set ::env(VIEWS) [file normalize $::env(VIEWS)]
set views $::env(VIEWS)
set jobs 1
if {[info exists ::env(VIEW_JOBS)] && $::env(VIEW_JOBS) ne ""} { set jobs $::env(VIEW_JOBS) }
if {![string is integer -strict $jobs] || $jobs < 1} {
  puts "check_views: FAIL VIEW_JOBS must be a positive count, not '$jobs'"
  exit 1
}
set logs $views/logs/check
file mkdir $logs
puts "check_views: reading back the views of grades $grades in $views, at most $jobs sessions side by side"

# Check that every view of every grade and every kit file is there
set required [list pcc.gds pcc.lef pcc.v pcc_pg.v]
foreach corner [dict keys $cell_libs] { lappend required pcc_$corner.spef }
foreach grade $grades {
  foreach mode $modes {
    lappend required $grade/pcc_$mode.sdc
    foreach corner [dict keys $cell_libs] { lappend required $grade/pcc_${mode}_$corner.lib }
  }
}
foreach name $required {
  set path $views/$name
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty view $path" }
}
foreach path [concat [dict values $cell_libs] [list $sram_lib]] {
  if {![file isfile $path]} { fail "missing kit file $path" }
}

# Refuse timing views without a grade beside the layout views
foreach mode $modes {
  foreach name [concat [list pcc_$mode.sdc] [lmap corner [dict keys $cell_libs] {string cat pcc_${mode}_$corner.lib}]] {
    if {[file exists $views/$name]} { fail "$views/$name has no grade" }
  }
}
if {$failures} { puts "check_views: FAIL, $failures problems"; exit 1 }
puts "check_views: all [llength $required] views are there"

# Compare the abstract with the stream
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set log $logs/layout.log
puts "check_views: layout check started (log $log)"
set start [clock seconds]
set layout_failed [catch {exec $python $root/scripts/check_layout_view.py $views/pcc.lef $views/pcc.gds >& $log}]
foreach line [split [slurp $log] "\n"] {
  if {[string match "check_layout_view: *" $line]} { puts "  [string range $line 19 end]" }
}
if {$layout_failed} { fail "the abstract does not match the stream" }
puts "check_views: layout check done in [expr {[clock seconds] - $start}] s"

# Pin names of the abstract, for the models
set lef_pins {}
foreach {- name} [regexp -all -inline {\n  PIN (\S+)} [slurp $views/pcc.lef]] {
  if {$name ni {VDD VSS}} { lappend lef_pins $name }
}
set lef_pins [lsort $lef_pins]

# Check the name, supplies and pins of each model
foreach grade $grades {
  foreach mode $modes {
    foreach corner [dict keys $cell_libs] {
      set name $grade/pcc_${mode}_$corner.lib
      set text [slurp $views/$name]
      set problems {}
      if {![regexp -line {^library \((\S+)\)} $text -> library] || $library ne "pcc_${mode}_${corner}_$grade"} {
        lappend problems "not library pcc_${mode}_${corner}_$grade"
      }
      if {![regexp {pg_pin \(VDD\) \{\s*voltage_name : VDD;\s*pg_type : primary_power;} $text]} { lappend problems "no VDD pg_pin" }
      if {![regexp {pg_pin \(VSS\) \{\s*voltage_name : VSS;\s*pg_type : primary_ground;} $text]} { lappend problems "no VSS pg_pin" }
      if {![regexp {voltage_map \(VDD, [0-9.]+\);} $text]} { lappend problems "no VDD voltage_map" }
      if {[regexp {pin\("(VDD|VSS)"\)} $text]} { lappend problems "a supply as a signal pin" }
      set pins {}
      foreach {- pin} [regexp -all -inline {pin\("([^"]+)"\)} $text] { lappend pins $pin }
      set pins [lsort $pins]
      set related [regexp -all {pin\("[^"]+"\)\s*\{\s*related_power_pin : VDD;\s*related_ground_pin : VSS;} $text]
      if {$related != [llength $pins]} { lappend problems "[expr {[llength $pins] - $related}] pins without related supplies" }
      if {$pins ne $lef_pins} { lappend problems "pins differ from the abstract's" }
      if {[llength $problems]} {
        fail "$name: [join $problems {, }]"
      } else {
        puts "check_views: $name is library pcc_${mode}_${corner}_$grade, has VDD and VSS as pg_pin groups and the abstract's [llength $pins] pins, each related to them"
      }
    }
  }
}

# Check the LVS netlist's supplies
set header [slurp $views/pcc_pg.v]
set macros [regexp -all {\.vccd1\(VDD\)} $header]
if {![regexp {inout VDD;} $header] || ![regexp {inout VSS;} $header] || $macros != 7} {
  fail "pcc_pg.v lacks the VDD and VSS ports or the seven SRAM supplies ($macros found)"
} else {
  puts "check_views: pcc_pg.v has VDD and VSS ports and supplies all 7 SRAMs"
}
unset header

# Check that each mode's constraints stand alone
foreach grade $grades {
  foreach mode $modes {
    set text [slurp $views/$grade/pcc_$mode.sdc]
    if {[regexp -line {^\s*source\s} $text] || [regexp {/opt/|PCC_|::env} $text]} {
      fail "$grade/pcc_$mode.sdc refers to a script or the environment"
    }
    set counts {}
    foreach command {create_clock set_case_analysis set_input_delay set_output_delay set_max_delay} {
      lappend counts "[regexp -all -line "^$command\\s" $text] $command"
    }
    puts "check_views: $grade/pcc_$mode.sdc holds [join $counts {, }]"
  }
}

# List the sessions: each corner's parasitics, each mode's constraints and
# each model, for every grade
set sessions [dict create]
foreach grade $grades {
  foreach corner [dict keys $cell_libs] {
    dict set sessions ${grade}_parasitics_$corner [dict create CHECK_SESSION parasitics CHECK_GRADE $grade CHECK_CORNER $corner]
  }
}
foreach grade $grades {
  foreach mode $modes {
    dict set sessions ${grade}_constraints_$mode [dict create CHECK_SESSION constraints CHECK_GRADE $grade CHECK_MODE $mode]
  }
}
foreach grade $grades {
  foreach mode $modes {
    foreach corner [dict keys $cell_libs] {
      dict set sessions ${grade}_model_${mode}_$corner [dict create CHECK_SESSION model \
        CHECK_MODEL $grade/pcc_${mode}_$corner CHECK_LIBRARY pcc_${mode}_${corner}_$grade]
    }
  }
}

# Run the sessions side by side
set running 0
set failed [dict create]
set started [dict create]
set waiting [dict keys $sessions]
while {1} {
  while {[llength $waiting] && $running < $jobs} {
    set name [lindex $waiting 0]
    start_session $name [dict get $sessions $name]
    set waiting [lrange $waiting 1 end]
  }
  if {!$running} break
  vwait running
}

# Time the netlist with each corner's parasitics
foreach grade $grades {
  foreach corner [dict keys $cell_libs] {
    session_lines ${grade}_parasitics_$corner
  }
}

# Read each mode's constraints alone and hold the clocks to the grade's periods
foreach grade $grades {
  foreach mode $modes {
    set name $grade/pcc_$mode.sdc
    set lines [session_lines ${grade}_constraints_$mode]
    set inside 0
    set warnings 0
    set clocks [dict create]
    foreach line $lines {
      if {[string match "check_views: read_sdc begins" $line]} { set inside 1 }
      if {[string match "check_views: read_sdc ends" $line]} { set inside 0 }
      if {$inside && [regexp {^(Warning|Error)} $line]} { incr warnings }
      if {[regexp {^check_views: clock (\S+)\s+(\S+) ns on} $line -> clock period]} { dict set clocks $clock $period }
    }
    if {$warnings} { fail "$name gave $warnings warnings or errors when read alone" }

    set expected [dict get $grade_periods $grade]
    set problems {}
    foreach clock [dict get $mode_clocks $mode] {
      if {![dict exists $clocks $clock]} { lappend problems "no clock $clock" }
    }
    dict for {clock period} $clocks {
      if {![dict exists $expected $clock]} {
        lappend problems "clock $clock, which the grade does not know"
      } elseif {![string is double -strict $period] || abs($period - [dict get $expected $clock]) > 0.0005} {
        lappend problems "clock $clock at $period ns, where the grade has [dict get $expected $clock] ns"
      }
    }
    if {[llength $problems]} {
      fail "$name: [join $problems {, }]"
    } else {
      set periods [lmap clock [dict keys $clocks] {string cat "$clock " [dict get $clocks $clock] " ns"}]
      puts "check_views: $name has the $grade grade's periods: [join $periods {, }]"
    }
  }
}

# Read each model
foreach grade $grades {
  foreach mode $modes {
    foreach corner [dict keys $cell_libs] {
      set name $grade/pcc_${mode}_$corner.lib
      set lines [session_lines ${grade}_model_${mode}_$corner]
      set warnings [lsearch -all -regexp $lines {^Warning}]
      if {[llength $warnings]} { fail "$name gave [llength $warnings] warnings when read, first [lindex $lines [lindex $warnings 0]]" }
    }
  }
}

if {$failures} {
  puts "check_views: FAIL, $failures problems"
  exit 1
}
puts "check_views: PASS, every view of grades $grades in $views read back in [expr {[clock seconds] - $start_all}] s"
