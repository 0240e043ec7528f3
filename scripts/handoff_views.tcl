# Hand-off views

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners [dict create \
  slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set extracted [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
set modes {func_a func_b shift}

# Constraints of each speed grade
set grades [dict create \
  75mhz [dict create title "75 MHz" constraints $root/constraints] \
  80mhz [dict create title "80 MHz" constraints $root/constraints/grade_80mhz]]

# The constraints are written in the slow corner's session. Their port delays
# refer to the register nearest the mean clock arrival at that corner, which
# is not the one that sign-off picks at the typical and fast corners.
set sdc_corner slow

# Write the abstract and the netlists
if {[info exists ::env(VIEW_SESSION)] && $::env(VIEW_SESSION) eq "layout"} {
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cover every occupied layer, so that the chip router keeps off the block
  # and joins it only at its edge pins
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/pcc.lef

  # Repeat the keep-out on every routing layer. The whole-die cover already
  # contains it, but the reserved corner should stay marked as such.
  set keep_out {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    append keep_out [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" [$layer getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  if {$keep_out eq ""} { puts "handoff_views: FAIL no routing obstruction in the database"; exit 1 }
  set channel [open $::env(OUT)/pcc.lef r]
  set lef [read $channel]
  close $channel
  if {![regsub {\n  END\nEND pcc} $lef "\n$keep_out  END\nEND pcc" lef]} {
    puts "handoff_views: FAIL no OBS section in the abstract"
    exit 1
  }
  set channel [open $::env(OUT)/pcc.lef w]
  puts -nonewline $channel $lef
  close $channel
  puts "handoff_views: abstract with [regexp -all {LAYER} $keep_out] keep-out obstructions"

  # Leave out the cells that have supply pins only, so that the netlist
  # names exactly the instances that the parasitics name.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
  }
  puts "handoff_views: timing netlist without [llength $physical] supply-only masters"
  write_verilog -remove_cells $physical $::env(OUT)/pcc.v

  # Keep every cell and its supplies in the netlist for LVS
  write_verilog -include_pwr_gnd $::env(OUT)/pcc_pg.v
  puts "handoff_views: LVS netlist with supply connections"
  exit 0
}

# Write the timing view of one mode at one corner
if {[info exists ::env(VIEW_SESSION)] && $::env(VIEW_SESSION) eq "timing"} {
  set grade $::env(VIEW_GRADE)
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  set grade_out $::env(OUT)/$grade
  set constraints [dict get $grades $grade constraints]/pcc_$mode.sdc
  set source_name [string range $constraints [expr {[string length $root] + 1}] end]
  read_liberty [dict get $corners $corner]
  read_liberty $::env(SRAM_LIB)
  read_db $::env(ODB)

  # Read the parasitics with the divider that their own header names
  set spef $::env(SPEF_DIR)/[dict get $extracted $corner].spef
  set channel [open $spef r]
  set divider ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  if {$divider eq ""} { puts "handoff_views: FAIL no *DIVIDER line in $spef"; exit 1 }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /

  # Check that every driver with a load got its parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "handoff_views: FAIL unparsed annotation report: [string range $annotation 0 200]"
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
  if {[llength $missing]} {
    puts "handoff_views: FAIL [llength $missing] loaded drivers have no parasitics in $spef, such as [lrange $missing 0 4]"
    exit 1
  }
  puts "handoff_views: parasitics on every loaded driver ($unannotated unannotated drivers have no load)"

  # Read the mode's constraints as sign-off does, but hold back the driving
  # cells, because write_timing_model would count the driver's delay into
  # every arc. They are set again before write_sdc.
  set ::clock_tree_built 1
  set ::env(PCC_CONSTRAINTS) $root/constraints
  set drives {}
  rename set_driving_cell ""
  proc set_driving_cell {args} { lappend ::drives $args }
  read_sdc $constraints
  puts "handoff_views: held back [llength $drives] set_driving_cell commands"
  set periods [lmap clock [all_clocks] {format "%s %.3f ns" [get_name $clock] [get_property $clock period]}]
  puts "handoff_views: $source_name gives [join $periods {, }]"

  # Name the library by its grade, so that both grades can be loaded together
  set library $grade_out/pcc_${mode}_$corner.lib
  write_timing_model -library_name pcc_${mode}_${corner}_$grade -cell_name pcc $library

  # Give the model its supplies as pg_pin groups and its footprint as area.
  # The model writer lists VDD and VSS as plain inputs, which a chip flow
  # would then try to time and to connect as signals.
  set voltage [dict get {slow 1.60 typical 1.80 fast 1.95} $corner]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set channel [open $library r]
  set text [read $channel]
  close $channel
  set edits [regsub {(\n\s*nom_voltage\s*:[^\n]*)} $text \
    "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
  incr edits [regsub {\n\s*area\s*:\s*[0-9.]+[ \t]*;?} $text [format "\n    area : %.3f;" $area] text]
  incr edits [regsub {\n\s*pin\("VSS"\)\s*\{[^\}]*\}} $text \
    "\n    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }" text]
  incr edits [regsub {\n\s*pin\("VDD"\)\s*\{[^\}]*\}} $text \
    "\n    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" text]
  set pins [regsub -all {(\n(\s*)pin\("[^"]+"\)\s*\{)} $text \
    "\\1\n\\2  related_power_pin : VDD;\n\\2  related_ground_pin : VSS;" text]
  if {$edits != 4 || $pins == 0} {
    puts "handoff_views: FAIL $library: $edits of 4 supply and area edits, $pins pins"
    exit 1
  }
  set channel [open $library w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff_views: VDD and VSS as pg_pin groups at $voltage V, $pins signal pins related to them"

  # Write the constraints with their driving cells
  if {$corner eq $sdc_corner} {
    foreach drive $drives { sta::set_driving_cell {*}$drive }
    set sdc $grade_out/pcc_$mode.sdc
    write_sdc -no_timestamp -digits 6 $sdc

    # Name the grade and the generator above the writer's own banner
    set channel [open $sdc r]
    set text [read $channel]
    close $channel
    set channel [open $sdc w]
    puts $channel "# Constraints of pcc in mode $mode at the [dict get $grades $grade title] grade, written by"
    puts $channel "# scripts/handoff_views.tcl from $source_name on [file tail $::env(ODB)]."
    puts $channel "# Port delays refer to the register nearest the mean clock arrival at the"
    puts $channel "# $corner corner."
    puts -nonewline $channel $text
    close $channel
  }
  exit 0
}

# Run every session
fconfigure stdout -buffering line
set start_all [clock seconds]

proc fail {message} {
  puts "handoff_views: FAIL $message"
  exit 1
}

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc require {path} {
  if {![file isfile $path]} { fail "missing input $path" }
  if {[file size $path] == 0} { fail "empty input $path" }
}

proc produced {path} {
  if {![file isfile $path]} { fail "no output $path" }
  if {[file size $path] == 0} { fail "empty output $path" }
  set name [string range $path [expr {[string length $::out] + 1}] end]
  puts [format "handoff_views: wrote %-28s %12d bytes" $name [file size $path]]
}

# Start one session in the background
proc start_session {name} {
  global out script sessions
  foreach path [dict get $sessions $name outputs] { file delete $path }
  set log [open $out/logs/$name.log w]
  set settings [dict get $sessions $name settings]
  dict for {key value} $settings { set ::env($key) $value }
  set pipe [open |[list openroad -threads 1 -no_init -exit $script 2>@1] r]
  foreach key [dict keys $settings] { unset ::env($key) }
  fconfigure $pipe -blocking 0
  fileevent $pipe readable [list session_output $name $pipe $log]
  dict set ::started $name [clock seconds]
  incr ::running
  puts "handoff_views: $name session started (log $out/logs/$name.log)"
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
  puts "handoff_views: $name session $verdict in [expr {[clock seconds] - [dict get $::started $name]}] s"
  incr ::running -1
}

foreach name {ODB GDS SRAM_LIB SPEF_DIR OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {ODB GDS SRAM_LIB SPEF_DIR OUT} { set ::env($name) [file normalize $::env($name)] }
set out $::env(OUT)

# Take the grades and the number of sessions side by side
set grade_names [dict keys $grades]
if {[info exists ::env(GRADES)] && [string trim $::env(GRADES)] ne ""} { set grade_names $::env(GRADES) }
foreach grade $grade_names {
  if {![dict exists $grades $grade]} { fail "unknown grade $grade, known are [dict keys $grades]" }
}
set jobs 1
if {[info exists ::env(VIEW_JOBS)] && $::env(VIEW_JOBS) ne ""} { set jobs $::env(VIEW_JOBS) }
if {![string is integer -strict $jobs] || $jobs < 1} { fail "VIEW_JOBS must be a positive count, not '$jobs'" }

# Check every input before the first session
require $::env(ODB)
require $::env(GDS)
require $::env(SRAM_LIB)
if {![file isdirectory $::env(SPEF_DIR)]} { fail "no parasitics folder $::env(SPEF_DIR)" }
dict for {corner library} $corners {
  require $library
  require $::env(SPEF_DIR)/[dict get $extracted $corner].spef
}
foreach grade $grade_names {
  foreach mode $modes { require [dict get $grades $grade constraints]/pcc_$mode.sdc }
}
file mkdir $out/logs
foreach grade $grade_names { file mkdir $out/$grade }
puts "handoff_views: views of $::env(ODB) into $out"
puts "handoff_views: grades $grade_names, at most $jobs sessions side by side"

# Remove the timing views of the single-grade layout, which kept them beside
# the layout views. Left there, they could be taken for either grade.
set stale 0
foreach mode $modes {
  foreach path [concat [list $out/pcc_$mode.sdc] [lmap corner [dict keys $corners] {string cat $out/pcc_${mode}_$corner.lib}]] {
    if {[file exists $path]} { file delete $path; incr stale }
  }
}
if {$stale} { puts "handoff_views: removed $stale timing views of a single-grade run from $out" }

# Copy the stream and the parasitics
file copy -force $::env(GDS) $out/pcc.gds
produced $out/pcc.gds
dict for {corner stem} $extracted {
  set spef $::env(SPEF_DIR)/$stem.spef
  set channel [open $spef r]
  set header [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"pcc"} $header]} { fail "$spef is not extracted from pcc" }
  file copy -force $spef $out/pcc_$corner.spef
  produced $out/pcc_$corner.spef
}

# List the sessions. Each mode and corner of each grade gets a session of its
# own, since with several corners loaded the fast view gets the slow
# corner's delays.
set sessions [dict create]
dict set sessions layout settings {VIEW_SESSION layout}
dict set sessions layout outputs [list $out/pcc.lef $out/pcc.v $out/pcc_pg.v]
foreach grade $grade_names {
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      set name ${grade}_${mode}_$corner
      dict set sessions $name settings [dict create VIEW_SESSION timing VIEW_GRADE $grade VIEW_MODE $mode VIEW_CORNER $corner]
      set outputs [list $out/$grade/pcc_${mode}_$corner.lib]
      if {$corner eq $sdc_corner} { lappend outputs $out/$grade/pcc_$mode.sdc }
      dict set sessions $name outputs $outputs
    }
  }
}

# Run the sessions side by side, and start no more after a failure
set running 0
set failed [dict create]
set started [dict create]
set waiting [dict keys $sessions]
while {1} {
  set any_failed [expr {[llength [lsearch -all -exact [dict values $failed] 1]] > 0}]
  while {[llength $waiting] && $running < $jobs && !$any_failed} {
    start_session [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
  }
  if {!$running} break
  vwait running
}

# Show what each session printed and check its outputs
foreach name [dict keys $sessions] {
  if {![dict exists $failed $name]} {
    puts "handoff_views: $name session not started"
    continue
  }
  set lines [split [slurp $out/logs/$name.log] "\n"]
  puts "handoff_views: $name"
  foreach line $lines {
    if {[string match "handoff_views: *" $line]} { puts "  [string range $line 15 end]" }
  }
  if {[dict get $failed $name]} {
    puts [join [lrange $lines end-15 end] "\n"]
    fail "$name session did not finish"
  }
  foreach path [dict get $sessions $name outputs] { produced $path }
}
if {[llength $waiting]} { fail "[llength $waiting] sessions not started" }

# Check each model and mark its SRAM arcs as estimates
foreach grade $grade_names {
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      set library $out/$grade/pcc_${mode}_$corner.lib
      set text [slurp $library]
      set arcs [regexp -all {timing\s*\(\s*\)} $text]
      if {$arcs == 0} { fail "$library has no timing arcs" }
      set note [join [list \
        "/* Timing view of pcc in mode $mode at the $corner corner ([file rootname [file tail [dict get $corners $corner]]])" \
        "   and the [dict get $grades $grade title] grade, written by scripts/handoff_views.tcl from [file tail $::env(ODB)] with" \
        "   sign-off's parasitics. Arcs through the SRAMs rest on their typical-only view at" \
        "   every corner and are estimates. */" ""] "\n"]
      set channel [open $library w]
      puts -nonewline $channel $note$text
      close $channel
      puts "handoff_views: $grade/pcc_${mode}_$corner.lib has $arcs arcs; SRAM arcs are typical-only estimates"
    }
  }
}

puts "handoff_views: PASS, views of grades $grade_names in $out in [expr {[clock seconds] - $start_all}] s"
