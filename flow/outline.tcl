source $::env(FLOW_DIR)/scan_twin.tcl

# the floorplan step repairs timing before any later step sets the list
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# constraints as read
set synth_log $::env(LOG_DIR)/1_synth.log
if { ![file exists $synth_log] } {
  error "cannot check the constraints as read: $synth_log is missing"
}
set log [open $synth_log]
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-[0-9]+\].*$} [read $log]]
close $log
if { [llength $messages] > 0 } {
  puts [join $messages "\n"]
  error "reading the constraints gave [llength $messages] warnings"
}

tee -variable setup_report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
puts $setup_report
if { [regexp -nocase {unconstrained|unclocked|no clock} $setup_report] } {
  error "check_setup finds unconstrained endpoints or unclocked registers"
}

# cell area of the scan netlist and macro area with halos
set halo_pin $::env(RBIN_HALO_PIN_EDGE)
set halo_other $::env(RBIN_HALO_OTHER)
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + ($width + $halo_pin + $halo_other) * ($height + 2 * $halo_other) }]
    incr macro_count
    continue
  }
  set twin [rbin_scan_twin [$master getName]]
  if { $twin != "" } {
    set twin_master [$db findMaster $twin]
    if { $twin_master == "NULL" } {
      error "scan twin $twin of [$master getName] is not in the libraries"
    }
    set width [expr { [$twin_master getWidth] / double($dbu) }]
  }
  set cell_area [expr { $cell_area + $width * $height }]
}

# outline from a 1.5:1 rectangle with its northeast corner cut away
set utilization $::env(RBIN_TARGET_UTILIZATION)
set l_area [expr { $cell_area / $utilization + $macro_area }]
set height [expr { sqrt($l_area / 1.2) }]
# the small offsets keep a product that is exact in decimal from rounding up a step
set height [expr { ceil($height / 1.08 - 1e-6) * 1.08 }]

# the outline was fixed at RTL freeze, so the formula above is only reported against it
if {[info exists ::env(RBIN_FROZEN_HEIGHT)] && $::env(RBIN_FROZEN_HEIGHT) ne ""} {
  set height $::env(RBIN_FROZEN_HEIGHT)
}
set width [expr { ceil(1.5 * $height / 0.54 - 1e-6) * 0.54 }]
set corner_x [expr { 0.6 * $width }]
set corner_y [expr { 0.5 * $height }]

set die [list 0 0 $width 0 $width $corner_y $corner_x $corner_y $corner_x $height 0 $height]
set margin 0.54
set core [list $margin $margin \
  [expr { $width - $margin }] $margin \
  [expr { $width - $margin }] [expr { $corner_y - $margin }] \
  [expr { $corner_x - $margin }] [expr { $corner_y - $margin }] \
  [expr { $corner_x - $margin }] [expr { $height - $margin }] \
  $margin [expr { $height - $margin }]]
set ::env(DIE_AREA) [join [lmap v $die { format %.3f $v }]]
set ::env(CORE_AREA) [join [lmap v $core { format %.3f $v }]]

set summary [format "cell area of the scan netlist A = %.1f um2\nmacros %d, area with halos M = %.1f um2\nL area = A / %.2f + M = %.1f um2, drawn %.1f um2\nW = %.2f um, H = %.2f um, notch %.2f x %.2f um\ndie polygon %s\ncore polygon %s" \
  $cell_area $macro_count $macro_area $utilization $l_area [expr { 0.8 * $width * $height }] \
  $width $height [expr { $width - $corner_x }] [expr { $height - $corner_y }] $::env(DIE_AREA) $::env(CORE_AREA)]
puts $summary
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report $summary
close $report
