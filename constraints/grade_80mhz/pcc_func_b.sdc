# Mode B constraints at the 80 MHz grade: clk_a 12.5 ns, aclk 25.0 ns

set ::pcc_clk_a_period 12.5
set ::pcc_aclk_period 25.0
source [file join [file dirname [info script]] .. pcc_func_b.sdc]
unset ::pcc_clk_a_period ::pcc_aclk_period
