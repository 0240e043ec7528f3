# Footprint check

set root [file normalize [file join [file dirname [info script]] ..]]
set footprint_procs_only 1
source $root/scripts/footprint_list.tcl

proc fail {reason} {
  puts "check_footprint: FAIL $reason"
  exit 1
}

foreach name {ODB FOOTPRINT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  if {![file isfile $::env($name)]} { fail "no file $::env($name)" }
}

# Read the list, refusing any line that is not a comment or an item
puts "check_footprint: reading $::env(FOOTPRINT)"
set channel [open $::env(FOOTPRINT) r]
set text [read $channel]
close $channel
if {[string index $text end] eq "\n"} { set text [string range $text 0 end-1] }
set listed {}
set unparsed 0
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[string match "#*" $line]} {
    if {[regexp {release (\S+) \(run (\S+), commit (\S+)\)} $line -> release run commit]} {
      puts "check_footprint: list of release $release, run $run, commit $commit"
    }
    continue
  }
  if {[footprint_parse $line]} { lappend listed $line; continue }
  puts "check_footprint: line $number not understood: $line"
  incr unparsed
}
if {$unparsed} { fail "$unparsed lines of $::env(FOOTPRINT) not understood" }
if {[llength $listed] == 0} { fail "$::env(FOOTPRINT) lists no items" }
puts "check_footprint: [llength $listed] items listed ([footprint_counts $listed])"

# Build the same items from the database
puts "check_footprint: reading $::env(ODB)"
read_db $::env(ODB)
set found [footprint_items [ord::get_db_block]]
puts "check_footprint: [llength $found] items in the database ([footprint_counts $found])"

# Match items exactly, counting repeats
set balance [dict create]
foreach item $listed { dict incr balance $item 1 }
foreach item $found { dict incr balance $item -1 }
set missing [dict create]
set extra [dict create]
dict for {item count} $balance {
  for {set i 0} {$i < abs($count)} {incr i} {
    if {$count > 0} { dict lappend missing [footprint_key $item] $item } else { dict lappend extra [footprint_key $item] $item }
  }
}

# Report a shape that changed alone as moved, and the rest as missing or extra
set differences {}
foreach key [lsort -dictionary -unique [concat [dict keys $missing] [dict keys $extra]]] {
  set gone [expr {[dict exists $missing $key] ? [dict get $missing $key] : {}}]
  set new [expr {[dict exists $extra $key] ? [dict get $extra $key] : {}}]
  if {[llength $gone] == 1 && [llength $new] == 1} {
    set length [string length $key]
    lappend differences "moved $key:[string range [lindex $gone 0] $length end] in the list,\
      [string range [lindex $new 0] $length+1 end] in the database"
    continue
  }
  foreach item $gone { lappend differences "missing $item" }
  foreach item $new { lappend differences "extra $item" }
}
foreach difference $differences { puts "check_footprint: $difference" }

set summary "compared [llength $listed] listed items with [llength $found] in the database"
set count [llength $differences]
if {$count} { fail "$summary, $count difference[expr {$count == 1 ? "" : "s"}]" }
puts "check_footprint: $summary, no difference"
puts "check_footprint: PASS"
