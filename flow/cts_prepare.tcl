# the platform's clock wire values are a mean over all layers, well above the tree's own layer
set_wire_rc -clock -layer $::env(RBIN_CLOCK_WIRE_LAYER)
set_cts_config -buf_list $::env(RBIN_CLOCK_BUFFERS)

# The SRAM clock pins leave the clock net before the tree is built, since the tree builder would
# give them a macro tree of their own. cts_finish.tcl hangs them on the register tree.
set ::rbin_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net == "NULL" } {
    error "[$inst getName] has no clock"
  }
  lappend ::rbin_sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "clock tree: [expr { [llength $::rbin_sram_clocks] / 2 }] SRAM clock pins taken off the clock"

# the tree starts at the centroid of the L, reached by a trunk from the clock pin on the south edge
source $::env(FLOW_DIR)/regions.tcl
set regions [rbin_regions]
set width [dict get $regions width]
set height [dict get $regions height]
set notch_width [expr { $width - [dict get $regions corner_x] }]
set notch_height [expr { $height - [dict get $regions corner_y] }]
set area [expr { $width * $height - $notch_width * $notch_height }]
set centroid_x [expr { ($width * $height * $width / 2.0 - $notch_width * $notch_height * ($width - $notch_width / 2.0)) / $area }]
set centroid_y [expr { ($width * $height * $height / 2.0 - $notch_width * $notch_height * ($height - $notch_height / 2.0)) / $area }]
set trunk [insert_buffer -buffer_cell [lindex $::env(RBIN_CLOCK_BUFFERS) 0] -net core_clk -location [list $centroid_x $centroid_y] \
  -buffer_name clock_trunk -net_name clock_trunk]
# kept as it stands, so that the tree is built below it
set_dont_touch $trunk
puts [format "clock tree: trunk buffer %s at the centroid (%.1f, %.1f)" [get_full_name $trunk] $centroid_x $centroid_y]
