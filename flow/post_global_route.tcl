# After global routing

# Repair slew and capacitance with margin for sign-off's extraction, which
# gives the long nets more capacitance than the global-route estimate. Free
# scan_mode for it, since its case analysis hides a slow net that runs from
# the south edge to every reset synchronizer and both test muxes.
proc repair_with_margin {congestion_report} {
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_mode]
  global_route -start_incremental
  repair_design -slew_margin $::env(PCC_GRT_SLEW_MARGIN) -cap_margin $::env(PCC_GRT_CAP_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$congestion_report
  set_case_analysis 0 [get_ports scan_mode]
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_mux/* [$inst getName]]} { $inst setDoNotTouch 0 }
}
repair_with_margin congestion_post_margin.rpt

# Repair antennas with margin, since the routed wires come out longer than
# the guides and each repair after detailed routing costs another route
repair_antennas -iterations 5 -ratio_margin 30

# Repair again, because the diodes load long nets that the first repair left
# just inside the limits. The wires are estimated only inside the repair:
# an estimate ahead of the antenna repair records its diodes as changes, and
# the next repair then stops on them (EST-0104).
repair_with_margin congestion_post_antenna.rpt

# Mend antennas on the nets that the second repair split
repair_antennas -iterations 3 -ratio_margin 30

# Legalize once more, because the antenna repair places its diodes without
# the cells' padding. On one trial a diode beside a fixed reset synchronizer
# flop failed the placement check (DPL-0033).
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
