# After global routing

# Repair antennas with margin, since the routed wires come out longer than
# the guides and each repair after detailed routing costs another route
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
