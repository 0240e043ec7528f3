# Flow constraints

# Run the flow in mode A at the 80 MHz grade with the scan enable free, so
# that repair sees the shift paths too and the layout closes at both grades.
# Sign-off reads each grade's and mode's own file.
set scan_enable_free 1
source $::env(PCC_CONSTRAINTS)/grade_80mhz/pcc_func_a.sdc
