source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/supply_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

write_def $::env(RESULTS_DIR)/3_place.def

rbin_check_macros
rbin_check_supplies

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
puts $setup_report
if { [regexp -nocase {unconstrained|unclocked|no clock} $setup_report] } {
  error "check_setup finds unconstrained endpoints or unclocked registers after scan insertion"
}

# timing at the slow corner
tee -file $reports/place_timing.rpt -quiet {report_worst_slack -max -digits 3}
tee -file $reports/place_timing.rpt -append -quiet {report_tns -digits 3}
tee -file $reports/place_timing.rpt -append -quiet {report_checks -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3}

set loop_registers [get_cells $::env(RBIN_LOOP_REGISTERS)]
if { [llength $loop_registers] == 0 } {
  error "no register matches RBIN_LOOP_REGISTERS ($::env(RBIN_LOOP_REGISTERS))"
}
tee -file $reports/place_loop.rpt -quiet [list report_checks -path_delay max -from $loop_registers \
  -to $loop_registers -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3]

# threshold voltage mix
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] } {
    dict incr counts $vt
  }
  incr cells
}
set vt_report [open $reports/place_vt.rpt w]
foreach vt {L R SL} {
  puts $vt_report [format "%-4s %7d cells %5.1f%%" ${vt}VT [dict get $counts $vt] [expr { 100.0 * [dict get $counts $vt] / $cells }]]
}
close $vt_report

# utilization of each engine region, less the macros and their halos
set regions [rbin_regions]
set halo_pin $::env(RBIN_HALO_PIN_EDGE)
set halo_other $::env(RBIN_HALO_OTHER)
set region_report [open $reports/place_regions.rpt w]
puts $region_report [format "%-8s %10s %10s %10s %6s %12s" region area blocked cells util own_flops]
for { set engine 0 } { $engine < 4 } { incr engine } {
  lassign [dict get $regions $engine] x0 y0 x1 y1
  set area [expr { ($x1 - $x0) * ($y1 - $y0) }]
  set blocked 0.0
  set cell_area 0.0
  set own 0
  set own_inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set lx [expr { [$box xMin] / double($dbu) }]
    set ly [expr { [$box yMin] / double($dbu) }]
    set ux [expr { [$box xMax] / double($dbu) }]
    set uy [expr { [$box yMax] / double($dbu) }]
    set cx [expr { ($lx + $ux) / 2.0 }]
    set cy [expr { ($ly + $uy) / 2.0 }]
    set inside [expr { $cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1 }]
    if { [[$inst getMaster] isBlock] } {
      if { [lsearch -exact {R0 MX} [$inst getOrient]] >= 0 } {
        set lx [expr { $lx - $halo_pin }]
        set ux [expr { $ux + $halo_other }]
      } else {
        set lx [expr { $lx - $halo_other }]
        set ux [expr { $ux + $halo_pin }]
      }
      set ly [expr { $ly - $halo_other }]
      set uy [expr { $uy + $halo_other }]
      set dx [expr { min($ux, $x1) - max($lx, $x0) }]
      set dy [expr { min($uy, $y1) - max($ly, $y0) }]
      if { $dx > 0 && $dy > 0 } {
        set blocked [expr { $blocked + $dx * $dy }]
      }
      continue
    }
    if { $inside } {
      set cell_area [expr { $cell_area + ($ux - $lx) * ($uy - $ly) }]
    }
    if { [string match SDF* [[$inst getMaster] getName]] && [regexp "gen_engine\\W*$engine\\W" [$inst getName]] } {
      incr own
      incr own_inside $inside
    }
  }
  puts $region_report [format "engine %d %10.1f %10.1f %10.1f %5.1f%% %5d of %5d" $engine $area $blocked $cell_area \
    [expr { 100.0 * $cell_area / ($area - $blocked) }] $own_inside $own]
}

# where the shared units settled, by their flops
puts $region_report ""
foreach unit {u_dist u_merger u_ctu u_regs} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if { [string match "${unit}.*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]] } {
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + $x / double($dbu) }]
      set sum_y [expr { $sum_y + $y / double($dbu) }]
      incr count
    }
  }
  if { $count > 0 } {
    puts $region_report [format "%-8s %5d flops centred at (%.1f, %.1f)" $unit $count [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }
}
close $region_report

# scan enable tree
set enable_net [[$block findBTerm scan_en] getNet]
set worst 0
set fanout {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if { $se != "NULL" && [$se getNet] != "NULL" } {
    dict incr fanout [[$se getNet] getName]
  }
}
foreach { net loads } $fanout {
  set worst [expr { max($worst, $loads) }]
}
set tree_report [open $reports/scan_enable.rpt w]
puts $tree_report "scan_en port net [$enable_net getName] drives [llength [$enable_net getITerms]] pins"
puts $tree_report "scan enable pins on [dict size $fanout] nets, at most $worst on one"
close $tree_report
if { $worst > 64 } {
  error "scan_en reaches $worst scan pins on one net: the enable has no buffer tree"
}

foreach name {place_timing place_loop place_vt place_regions scan_enable scan_chains} {
  puts "== $name"
  puts [exec head -n 40 $reports/$name.rpt]
}
