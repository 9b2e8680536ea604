# worst slack over the path groups of one corner
proc rbin_worst_slack { side corner } {
  tee -variable text -quiet [list report_checks -path_delay $side -corner $corner -format slack_only]
  set worst ""
  foreach { line group slack } [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] {
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "no $side paths found at the $corner corner"
  }
  return $worst
}

proc rbin_number { command } {
  tee -variable text -quiet $command
  if { ![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value] } {
    error "no figure in the output of $command: $text"
  }
  return $value
}

# timing at both corners, the loop margin, cells and threshold voltages of one stage
proc rbin_stage_report { stage } {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]

  set setup [rbin_worst_slack max slow]
  set hold [rbin_worst_slack min fast]
  set setup_tns [rbin_number {report_tns -max -digits 1}]
  set hold_tns [rbin_number {report_tns -min -digits 1}]
  set hold_slow [rbin_worst_slack min slow]

  tee -file $reports/${stage}_timing.rpt -quiet {report_checks -path_delay max -corner slow -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1}
  tee -file $reports/${stage}_timing.rpt -append -quiet {report_checks -path_delay min -corner fast -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1}

  # the loop keeps a setup margin for the slower cells of a kit update
  set loop_registers [get_cells $::env(RBIN_LOOP_REGISTERS)]
  tee -variable loop_text -quiet [list report_checks -path_delay max -corner slow \
    -from $loop_registers -to $loop_registers -format end -group_path_count 1]
  if { ![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $loop_text -> loop] } {
    error "no path found among the loop registers"
  }
  tee -file $reports/${stage}_loop.rpt -quiet [list report_checks -path_delay max -corner slow -from $loop_registers \
    -to $loop_registers -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]

  # cells without taps, fill and macros, by threshold voltage
  set counts [dict create L 0 R 0 SL 0]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] } {
      dict incr counts $vt
    }
    incr cells
  }
  set slvt [expr { 100.0 * [dict get $counts SL] / $cells }]

  set line [format "%-6s setup %7.1f ps (TNS %9.1f) at slow, hold %6.1f ps at fast, %6.1f ps at slow (TNS %7.1f), loop %6.1f ps, %6d cells, LVT %4.1f%% RVT %4.1f%% SLVT %4.1f%%" \
    $stage $setup $setup_tns $hold $hold_slow $hold_tns $loop $cells \
    [expr { 100.0 * [dict get $counts L] / $cells }] [expr { 100.0 * [dict get $counts R] / $cells }] $slvt]
  puts $line
  set summary [open $reports/stage_results.txt a]
  puts $summary $line
  close $summary

  if { $loop < $::env(RBIN_LOOP_SETUP_MARGIN) } {
    puts "warning: the loop keeps $loop ps of setup slack at the slow corner, under its margin of $::env(RBIN_LOOP_SETUP_MARGIN) ps"
  }
  if { $slvt >= 25.0 } {
    puts "warning: SLVT cells make up $slvt% of the cells"
  }
}
