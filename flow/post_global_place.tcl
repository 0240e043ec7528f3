# After global placement

source $::env(PCC_ROOT)/flow/clock_switch.tcl
source $::env(PCC_ROOT)/flow/scan_stitch.tcl
source $::env(PCC_ROOT)/flow/sram_inputs.tcl
source $::env(PCC_ROOT)/flow/sram_outputs.tcl
