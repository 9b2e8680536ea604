source $::env(FLOW_DIR)/stage_report.tcl

rbin_stage_report 5_1_grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
