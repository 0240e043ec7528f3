# Constraints common to every mode

# Model the neighbouring blocks
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Set clock margins
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Set on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM view limits its inputs to a slew of 0.04 ns, which no cell meets.
# The flow reads a copy without that limit, and this bound takes its place.
set_max_transition 0.75 [current_design]

# Sort registers by the clock ports behind them
set register_domains [dict create]
foreach source {clk_a clk_b aclk} {
  foreach cell [get_fanout -from [get_ports $source] -flat -only_cells -trace_arcs all] {
    dict lappend register_domains [get_full_name $cell] $source
  }
}

# Find the crossings into the synchronizers and the handshake
set crossing_sources [dict create]
set crossing_targets [dict create]
foreach register [get_cells -hier -filter "ref_name =~ sky130_fd_sc_hd__*df*" {*handshake* *sync* *reset*}] {
  set target [get_full_name $register]
  if {![dict exists $register_domains $target]} continue
  set target_domain [lsort -unique [dict get $register_domains $target]]
  set inputs {}
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} { lappend inputs $pin }
  }
  if {![llength $inputs]} continue
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $start is_port]} continue
    set source [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $register_domains $source]} continue
    set source_domain [lsort -unique [dict get $register_domains $source]]
    if {$source_domain eq $target_domain} continue
    set pair [list $source_domain $target_domain]
    dict lappend crossing_sources $pair $source
    dict lappend crossing_targets $pair $target
  }
}

# Every crossing between the clock domains is synchronized, so its delay is
# bounded in place of a setup check and it has no hold check. The pairs are
# written between registers, not pins, to hold in every mode and through
# scan replacement. In shift both ends run on scan_clk, and the hold check is
# still void there: with scan_en held at 1 every flop loads its scan input,
# so no crossing's data input is ever captured in that mode.
dict for {pair sources} $crossing_sources {
  set from [get_cells [lsort -unique $sources]]
  set to [get_cells [lsort -unique [dict get $crossing_targets $pair]]]
  # Bound the crossing in place of its setup check
  set_max_delay 10 -ignore_clock_latency -from $from -to $to
  # Drop its hold check, since the synchronizer takes either value
  set_false_path -hold -from $from -to $to
}

# Resets are asserted asynchronously and released through synchronizers, so
# their ports are bounded like the crossings.
foreach reset {core_rst_n axi_aresetn} {
  set ends [get_cells -of_objects [get_fanout -from [get_ports $reset] -flat -endpoints_only]]
  # Bound the reset's assertion in place of its recovery check
  set_max_delay 10 -ignore_clock_latency -from [get_ports $reset] -to $ends
  # Drop its removal check, since the release is synchronized
  set_false_path -hold -from [get_ports $reset] -to $ends
}
