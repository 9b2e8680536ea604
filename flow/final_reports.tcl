source $::env(FLOW_DIR)/stage_report.tcl

# the parasitics are read again for each corner, since one read served the slow corner alone
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
tee -file $::env(REPORTS_DIR)/6_final_clocks.rpt -quiet {report_clock_latency -digits 1}
tee -file $::env(REPORTS_DIR)/6_final_clocks.rpt -append -quiet {report_clock_skew -digits 1}
rbin_stage_report 6_final
