# scan_en is held in both modes, which hides its buffer tree from repair, but sign-off holds its
# pins to the slew limit. The case analysis is lifted for one repair of slew, with a margin for the
# wires still to come.
proc rbin_repair_scan_enable { estimate } {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics $estimate
  repair_design -slew_margin $::env(RBIN_SCAN_ENABLE_SLEW_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics $estimate
}
