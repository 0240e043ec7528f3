# After global routing

# Repair slew and capacitance again with margin for sign-off's extraction,
# which gives the long nets more capacitance than the global-route estimate.
# Free scan_mode for it, since its case analysis hides a slow net that runs
# from the south edge to every reset synchronizer and both test muxes.
unset_case_analysis [get_ports scan_mode]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_mux/* [$inst getName]]} { $inst setDoNotTouch 0 }
}
global_route -start_incremental
repair_design -slew_margin $::env(PCC_GRT_SLEW_MARGIN) -cap_margin $::env(PCC_GRT_CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_margin.rpt
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing

# Repair antennas with margin, since the routed wires come out longer than
# the guides and each repair after detailed routing costs another route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
