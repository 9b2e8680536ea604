set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(IDLE_RESULTS)/6_final.def

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
set ::picture_resolution [expr { $width / 1200.0 }]
set ::picture_file $::env(IDLE_REPORTS)/idle_cells.png
set file [open $::env(IDLE_REPORTS)/idle_added.txt]
set ::picture_added [split [string trim [read $file]] "\n"]
close $file

# Macros and the added cells alone, highlighted, so that the new cells show at the scale of the
# die; then one view zoomed on each group of them.
set ::picture_views {}
foreach { label names } { distributor u_dist.tu_started* corner u_merger.ready_seen* crossings u_idle.core_idle* } {
  set inst [$block findInst [lindex [lsearch -all -inline -glob $::picture_added $names] 0]]
  if { $inst == "NULL" } {
    error "no added cell matches $names"
  }
  set box [$inst getBBox]
  set half [expr { 15 * [$block getDbUnitsPerMicron] }]
  lappend ::picture_views $label [list [expr { ([$box xMin] - $half) / double([$block getDbUnitsPerMicron]) }] \
    [expr { ([$box yMin] - $half) / double([$block getDbUnitsPerMicron]) }] \
    [expr { ([$box xMin] + $half) / double([$block getDbUnitsPerMicron]) }] \
    [expr { ([$box yMin] + $half) / double([$block getDbUnitsPerMicron]) }]]
}

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach name $::picture_added {
    gui::highlight_inst $name 1
  }
  save_image -resolution $::picture_resolution $::picture_file
  gui::set_display_controls "Instances/StdCells/*" visible true
  foreach { label area } $::picture_views {
    save_image -area $area -resolution 0.03 [string map [list .png _$label.png] $::picture_file]
  }
} false
