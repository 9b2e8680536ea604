source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/supply_rc.tcl

rbin_check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
