# Scan shift constraints

# Create the shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Create the sources that still clock the switch synchronizers. The aclk
# test mux passes scan_clk, so aclk reaches no register here.
source [file join [file dirname [info script]] pcc_grade.sdc]
create_clock -name clk_a -period $::pcc_clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 16.667 [get_ports clk_b]

# Select scan_clk at both test muxes
set_case_analysis 1 [get_ports scan_mode]

# Shift through the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]

# Find the test muxes and their scan_clk inputs
set shift_clock_pins {}
foreach pin [get_fanout -from [get_ports scan_clk] -flat -levels 1] {
  lappend shift_clock_pins [get_full_name $pin]
}
foreach cell [get_fanout -from [get_ports scan_clk] -flat -only_cells -levels 1] {
  if {![string match sky130_fd_sc_hd__mux2* [get_property $cell ref_name]]} continue
  foreach input {A0 A1} {
    set pin [get_full_name $cell]/$input
    if {$pin in $shift_clock_pins} continue
    # Cut the functional clock input of the test mux, because check_setup
    # ignores constants when it counts the clocks at a register.
    set_disable_timing -from $input -to X [get_cells [get_full_name $cell]]
  }
}

source [file join [file dirname [info script]] pcc_shared.sdc]

# Time every data port on scan_clk
source /opt/signoff/sdc.tcl
set shift_period [get_property [get_clocks scan_clk] period]
set shift_arrival [at_mean_arrival scan_clk]

set clock_and_control [get_ports {clk_a clk_b aclk scan_clk core_rst_n axi_aresetn scan_mode scan_en}]
set data_inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_and_control} { lappend data_inputs $port }
}
set_input_delay {*}$shift_arrival -min 0 $data_inputs
set_input_delay {*}$shift_arrival -max [expr {0.50 * $shift_period}] $data_inputs

set_output_delay {*}$shift_arrival -min 0 [all_outputs]
set_output_delay {*}$shift_arrival -max [expr {0.40 * $shift_period}] [all_outputs]
