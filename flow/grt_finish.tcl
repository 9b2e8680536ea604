source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# the scan enable tree again, on the global routes, whose wires the placement's estimate fell short of
global_route -start_incremental
rbin_repair_scan_enable -global_routing
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

rbin_stage_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
