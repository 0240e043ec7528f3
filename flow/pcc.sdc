# Flow constraints

# Run the flow in mode A with the scan enable free, so that repair sees the
# shift paths too. Sign-off reads each mode's own file.
set scan_enable_free 1
source $::env(PCC_CONSTRAINTS)/pcc_func_a.sdc
