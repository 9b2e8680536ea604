# The router's own log has overflow and usage by layer. This picture repeats the global route of
# the same placement with the open global router, whose congestion map the viewer can draw.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(FLOW_WORK)/results/5_1_grt.def

# the flow's layers and adjustment
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count $::env(NUM_CORES)
global_route -verbose -allow_congestion -congestion_report_file $::env(FLOW_WORK)/reports/congestion_open_router.rpt

set block [ord::get_db_block]
set width [expr { [[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) }]
set ::picture_resolution [expr { $width / 800.0 }]
set ::picture_reports $::env(FLOW_WORK)/reports

# one map for each of the two busiest layers, the SRAM pin layer M4 and M3 below it
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  foreach layer {M3 M4} {
    gui::set_heatmap Routing Layer $layer
    gui::set_heatmap Routing rebuild
    save_image -resolution $::picture_resolution $::picture_reports/grt_congestion_$layer.png
  }
} false
