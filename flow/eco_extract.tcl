# Extraction for the ECO

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(ADDITIONAL_LIBS) { read_liberty $lib }
read_db $::env(ECO_DB)

# Give the contacts and vias the kit's nominal resistances, which the flow's
# technology LEF leaves out
set kit_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set cut ""
foreach line [split [read $kit_lef] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> cut]} continue
  if {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms] && $cut in {mcon via via2 via3 via4}} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
}
close $kit_lef

# Extract with the kit's slow-corner rules for the timing repair, and with
# its nominal rules for the clock slew check below. The flow's own rules
# left rel-42's stage 0.42 ns more optimistic than sign-off at the slow
# corner.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules.max.calibre
write_spef $::env(ECO_SPEF)
extract_parasitics -ext_model_file $rules.nom.calibre
write_spef $::env(ECO_SPEF_NOMINAL)

# List the clock leaves whose sinks come over the slew limit at the typical
# corner, where sign-off holds clock pins to 150 ps
set ::clock_tree_built 1
read_sdc $::env(PCC_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF_NOMINAL)
set leaves {}
foreach pin [all_registers -clock_pins] {
  # all_registers returns the SRAMs' clock pins too, which sign-off holds to
  # the electrical limits only; their leaves stand part way along long ribs,
  # and splitting one (one pin and its antenna diodes) stopped rel-21b's
  # first run
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $::env(PCC_ECO_CLOCK_SLEW)} continue
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set leaf [get_full_name [get_cells -of_objects $driver]]
  if {[string match clock_leaf_* $leaf] && $leaf ni $leaves} { lappend leaves $leaf }
}
set file [open $::env(ECO_LEAVES) w]
puts $file [join $leaves "\n"]
close $file
puts "eco: [llength $leaves] clock leaves with sinks over $::env(PCC_ECO_CLOCK_SLEW) ns at the typical corner: $leaves"
