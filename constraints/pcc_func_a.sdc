# Mode A constraints

set core_clock clk_a
source [file join [file dirname [info script]] pcc_functional.sdc]
