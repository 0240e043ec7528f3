# Synthesis

source $::env(SCRIPTS_DIR)/synth.tcl

# Drop the signed keyword from the netlist's declarations. Kept hierarchy
# leaves it on the multiplier ports, and OpenROAD's Verilog reader stops at it.
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set channel [open $netlist r]
set text [read $channel]
close $channel
set count [regsub -all -line {^(\s*(?:input|output|inout|wire|reg))\s+signed\M} $text {\1} text]
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "synth: signed dropped from $count declarations"
