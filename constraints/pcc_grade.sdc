# Clock periods of the speed grade
#
# A grade's mode file sets ::pcc_clk_a_period and ::pcc_aclk_period (ns)
# before it reads the mode's constraints. Without one, the periods are the
# 75 MHz grade's: clk_a 13.333 ns and aclk 26.667 ns.
if {![info exists ::pcc_clk_a_period]} { set ::pcc_clk_a_period 13.333 }
if {![info exists ::pcc_aclk_period]} { set ::pcc_aclk_period 26.667 }
