set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FLOW_WORK)/results/$::env(PICTURE_STAGE).def

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
set ::picture_resolution [expr { $width / 800.0 }]
set ::picture_file $::env(FLOW_WORK)/reports/$::env(PICTURE_NAME).png

# Signal wires, cells, macros and pins, since the grid would cover them. The placement shows the
# engines and shared units in colours, which would hide the wires of a routed layout.
set ::picture_units [expr { ![string match 5_* $::env(PICTURE_STAGE)] && ![string match 6_* $::env(PICTURE_STAGE)] }]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach inst [expr { $::picture_units ? [[ord::get_db_block] getInsts] : {} }] {
    set name [$inst getName]
    if { [regexp {^gen_engine\W+([0-3])\W} $name -> engine] } {
      gui::highlight_inst $name $engine
    } elseif { [string match u_dist.* $name] } {
      gui::highlight_inst $name 4
    } elseif { [string match u_merger.* $name] } {
      gui::highlight_inst $name 5
    }
  }
  save_image -resolution $::picture_resolution $::picture_file
} false
