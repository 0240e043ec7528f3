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
  read_sdc $views/pcc_$::env(CHECK_MODE).sdc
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
  read_sdc $views/pcc_[dict get $corner_modes $corner].sdc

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
  read_liberty $::env(VIEWS)/$name.lib
  set cell [get_lib_cells -quiet $name/pcc]
  if {$cell eq ""} { puts "check_views: FAIL no cell pcc in $name.lib"; exit 1 }
  set arcs 0
  foreach set [$cell timing_arc_sets] { incr arcs }
  puts "check_views: $name.lib has cell pcc with $arcs arc sets"
  puts "check_views: done"
  exit 0
}

# Run every session
fconfigure stdout -buffering line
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

proc session {name settings} {
  global logs script
  set log $logs/$name.log
  puts "check_views: $name session started (log $log)"
  set start [clock seconds]
  dict for {key value} $settings { set ::env($key) $value }
  set failed [catch {exec sta -threads 1 -no_init -no_splash -exit $script >& $log}]
  foreach key [dict keys $settings] { unset ::env($key) }
  set lines [split [slurp $log] "\n"]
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
  if {$failed || "check_views: done" ni $lines} {
    puts [join [lrange $lines end-10 end] "\n"]
    fail "$name session did not finish"
  }
  puts "check_views: $name session done in [expr {[clock seconds] - $start}] s"
  return $lines
}

if {![info exists ::env(VIEWS)] || $::env(VIEWS) eq ""} {
  puts "check_views: FAIL VIEWS is not set"
  exit 1
}
set ::env(VIEWS) [file normalize $::env(VIEWS)]
set views $::env(VIEWS)
set logs $views/logs/check
file mkdir $logs
puts "check_views: reading back the views in $views"

# Check that every view and kit file is there
set required [list pcc.gds pcc.lef pcc.v pcc_pg.v]
foreach corner [dict keys $cell_libs] {
  lappend required pcc_$corner.spef
  foreach mode $modes { lappend required pcc_${mode}_$corner.lib }
}
foreach mode $modes { lappend required pcc_$mode.sdc }
foreach name $required {
  set path $views/$name
  if {![file isfile $path] || [file size $path] == 0} { fail "missing or empty view $path" }
}
foreach path [concat [dict values $cell_libs] [list $sram_lib]] {
  if {![file isfile $path]} { fail "missing kit file $path" }
}
if {$failures} { puts "check_views: FAIL, $failures problems"; exit 1 }

# Compare the abstract with the stream
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set log $logs/layout.log
puts "check_views: layout check started (log $log)"
set start [clock seconds]
set failed [catch {exec $python $root/scripts/check_layout_view.py $views/pcc.lef $views/pcc.gds >& $log}]
foreach line [split [slurp $log] "\n"] {
  if {[string match "check_layout_view: *" $line]} { puts "  [string range $line 19 end]" }
}
if {$failed} { fail "the abstract does not match the stream" }
puts "check_views: layout check done in [expr {[clock seconds] - $start}] s"

# Pin names of the abstract, for the models
set lef_pins {}
foreach {- name} [regexp -all -inline {\n  PIN (\S+)} [slurp $views/pcc.lef]] {
  if {$name ni {VDD VSS}} { lappend lef_pins $name }
}
set lef_pins [lsort $lef_pins]

# Check the supplies and pins of each model
foreach corner [dict keys $cell_libs] {
  foreach mode $modes {
    set name pcc_${mode}_$corner.lib
    set text [slurp $views/$name]
    set problems {}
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
      puts "check_views: $name has VDD and VSS as pg_pin groups and the abstract's [llength $pins] pins, each related to them"
    }
    set lines [session model_${mode}_$corner [dict create CHECK_SESSION model CHECK_MODEL pcc_${mode}_$corner]]
    set warnings [lsearch -all -regexp $lines {^Warning}]
    if {[llength $warnings]} { fail "$name gave [llength $warnings] warnings when read, first [lindex $lines [lindex $warnings 0]]" }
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

# Read each mode's constraints alone
foreach mode $modes {
  set text [slurp $views/pcc_$mode.sdc]
  if {[regexp -line {^\s*source\s} $text] || [regexp {/opt/|PCC_|::env} $text]} {
    fail "pcc_$mode.sdc refers to a script or the environment"
  }
  set counts {}
  foreach command {create_clock set_case_analysis set_input_delay set_output_delay set_max_delay} {
    lappend counts "[regexp -all -line "^$command\\s" $text] $command"
  }
  puts "check_views: pcc_$mode.sdc holds [join $counts {, }]"

  set lines [session constraints_$mode [dict create CHECK_SESSION constraints CHECK_MODE $mode]]
  set inside 0
  set warnings 0
  foreach line $lines {
    if {[string match "check_views: read_sdc begins" $line]} { set inside 1 }
    if {[string match "check_views: read_sdc ends" $line]} { set inside 0 }
    if {$inside && [regexp {^(Warning|Error)} $line]} { incr warnings }
  }
  if {$warnings} { fail "pcc_$mode.sdc gave $warnings warnings or errors when read alone" }
}

# Time the netlist with each corner's parasitics
foreach corner [dict keys $cell_libs] {
  session parasitics_$corner [dict create CHECK_SESSION parasitics CHECK_CORNER $corner]
}

if {$failures} {
  puts "check_views: FAIL, $failures problems"
  exit 1
}
puts "check_views: PASS, every view in $views read back"
