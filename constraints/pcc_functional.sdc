# Functional mode constraints

# Create source clocks. The grade sets the clk_a and aclk periods (aclk is
# clk_a divided by two in the chip's clock unit); without a grade's file
# they are the 75 MHz grade's.
source [file join [file dirname [info script]] pcc_grade.sdc]
create_clock -name clk_a -period $::pcc_clk_a_period [get_ports clk_a]
create_clock -name clk_b -period 16.667 [get_ports clk_b]
create_clock -name aclk -period $::pcc_aclk_period [get_ports aclk]

# Hold the test muxes on the functional clocks
set_case_analysis 0 [get_ports scan_mode]

# The flow leaves the scan enable free so that shift paths get their hold
# repair on the functional tree. Sign-off holds it low.
if {[info exists scan_enable_free] && $scan_enable_free} {
  set_input_delay 0 -clock $core_clock -min [get_ports scan_en]
  set_input_delay [expr {0.5 * [get_property [get_clocks $core_clock] period]}] -clock $core_clock -max [get_ports scan_en]
  # The enable itself is held steady around every capture by the test
  # controller and is never timed at sign-off, where it is a constant. Only
  # the shift paths that it opens are of interest here.
  set_false_path -from [get_ports scan_en]
} else {
  # Hold the scan enable low for capture
  set_case_analysis 0 [get_ports scan_en]
}

# Stop the unselected source at the switch
set source_gates [dict create]
foreach source {clk_a clk_b} {
  dict set source_gates $source {}
  foreach cell [get_fanout -from [get_ports $source] -flat -only_cells] {
    if {[string match sky130_fd_sc_hd__dlclkp* [get_property $cell ref_name]]} {
      dict lappend source_gates $source [get_full_name $cell]
    }
  }
}
foreach source {clk_a clk_b} {
  if {$source eq $core_clock} continue
  foreach gate [dict get $source_gates $source] {
    if {$gate in [dict get $source_gates $core_clock]} continue
    # The switch keeps the other source's gate closed while this mode runs
    set_case_analysis 0 [get_pins $gate/GCLK]
    # Cut the closed gate's clock arc as well, because check_setup ignores
    # constants when it counts the clocks at a register.
    set_disable_timing -from CLK -to GCLK [get_cells $gate]
  }
}

source [file join [file dirname [info script]] pcc_shared.sdc]

# Composite, reference and timing correction inputs
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks $core_clock] period]
set core_arrival [at_mean_arrival $core_clock]

set composite_inputs [get_ports {cmp_i[*] cmp_q[*] cmp_valid}]
set_input_delay {*}$core_arrival -min 0 $composite_inputs
set_input_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $composite_inputs

set reference_inputs [get_ports {ref_i[*] ref_q[*] ref_valid}]
set_input_delay {*}$core_arrival -min 0 $reference_inputs
set_input_delay {*}$core_arrival -max [expr {0.50 * $core_period}] $reference_inputs

set correction_inputs [get_ports {tc_value[*] tc_valid}]
set_input_delay {*}$core_arrival -min 0 $correction_inputs
set_input_delay {*}$core_arrival -max [expr {0.55 * $core_period}] $correction_inputs

# Demodulator, delay-memory reader and switch outputs
set core_outputs [get_ports {out_i[*] out_q[*] out_valid ref_ready switch_pause}]
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_output_delay {*}$core_arrival -max [expr {0.40 * $core_period}] $core_outputs

# AXI4-Lite on aclk
set axi_period [get_property [get_clocks aclk] period]
set axi_arrival [at_mean_arrival aclk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_input_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_output_delay {*}$axi_arrival -min 0 $axi_outputs
set_output_delay {*}$axi_arrival -max [expr {0.40 * $axi_period}] $axi_outputs

# Time each scan port on the clock of the chain behind it
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -flat -endpoints_only]
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  set arrival $core_arrival
  set period $core_period
  foreach cell [get_cells -quiet -of_objects $pins] {
    set name [get_full_name $cell]
    if {[dict exists $register_domains $name] && [dict get $register_domains $name] eq "aclk"} {
      set arrival $axi_arrival
      set period $axi_period
    }
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$arrival -min 0 $port
    set_input_delay {*}$arrival -max [expr {0.50 * $period}] $port
  } else {
    set_output_delay {*}$arrival -min 0 $port
    set_output_delay {*}$arrival -max [expr {0.40 * $period}] $port
  }
}
