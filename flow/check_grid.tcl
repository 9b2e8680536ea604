source $::env(FLOW_DIR)/checks.tcl

# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

rbin_check_supplies -floorplanning
write_def $::env(RESULTS_DIR)/2_floorplan.def
