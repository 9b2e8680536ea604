source $::env(FLOW_DIR)/checks.tcl
rbin_check_macros
