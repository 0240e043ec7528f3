# Mode B constraints

set core_clock clk_b
source [file join [file dirname [info script]] pcc_functional.sdc]
