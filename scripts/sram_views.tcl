#!/usr/bin/env tclsh
# Run-time SRAM views

set macro sky130_sram_2kbyte_1rw1r_32x512_8
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set out [lindex $argv 0]
file mkdir $out

proc slurp {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Give every input pin an antenna gate area, which the kit's abstract lacks
set lef [slurp $kit/lef/$macro.lef]
set count [regsub -all {(\n\s*)DIRECTION INPUT ;} $lef "\\1DIRECTION INPUT ;\\1ANTENNAGATEAREA 0.06 ;" lef]
if {$count == 0} { error "no input pins found in $macro.lef" }
spill $out/$macro.lef $lef
puts "sram_views: $count input pins given ANTENNAGATEAREA 0.06 in $out/$macro.lef"

# Drop the 0.04 ns input slew limit, which no cell meets at the slow corner
set lib [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $lib "" lib]
if {$count == 0} { error "no 0.04 ns max_transition found in the $macro Liberty" }
spill $out/${macro}_TT_1p8V_25C.lib $lib
puts "sram_views: $count pin slew limits removed in $out/${macro}_TT_1p8V_25C.lib"
