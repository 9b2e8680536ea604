source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/scan_enable.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# SRAMs back onto the register tree, and a buffer at any clock port left without a tree
set buffer_cell [lindex $::env(RBIN_CLOCK_BUFFERS) 0]
rbin_hang_srams $::rbin_sram_clocks $::env(RBIN_SRAM_CLOCK_LEVELS)
rbin_buffer_bare_clocks $buffer_cell
estimate_parasitics -placement
rbin_balance_clock hclk core_clk $buffer_cell $::env(RBIN_CLOCK_BALANCE_BIAS) $::env(RBIN_CLOCK_BALANCE)

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(RBIN_SDC)
rbin_repair_scan_enable -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $::env(REPORTS_DIR)/4_cts_clocks.rpt -quiet {report_clock_latency -digits 1}
tee -file $::env(REPORTS_DIR)/4_cts_clocks.rpt -append -quiet {report_clock_skew -digits 1}
rbin_stage_report 4_cts
write_def $::env(RESULTS_DIR)/4_cts.def
