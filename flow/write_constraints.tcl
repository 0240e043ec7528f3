# Constraints of the scan-replaced floorplan

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(ADDITIONAL_LIBS)
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb
read_sdc $::env(PCC_FLOW_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_1_floorplan.sdc
puts "write_constraints: [llength [all_registers]] registers constrained in 2_1_floorplan.sdc"
