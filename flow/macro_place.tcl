source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [rbin_regions]
set corner_x [dict get $regions corner_x]
set corner_y [dict get $regions corner_y]
set halo_pin $::env(RBIN_HALO_PIN_EDGE)
set halo_other $::env(RBIN_HALO_OTHER)
set clearance $::env(RBIN_MERGER_CLEARANCE)
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set grid_y $::env(RBIN_MACRO_GRID_Y)

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fakeram_256x64" && [$master getName] != "fakeram7_64x256" } {
    continue
  }
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  set engine [rbin_macro_engine $inst]
  lassign [dict get $regions $engine] x0 y0 x1 y1
  set band_middle [expr { ($y0 + $y1) / 2.0 }]

  if { [$master getName] == "fakeram_256x64" } {
    if { ![regexp {u_ram([01])} [$inst getName] -> index] } {
      error "no buffer index in the macro name [$inst getName]"
    }

    # coefficient buffers side by side at the outer end, pins toward the engine
    set pitch [expr { $width + $halo_pin + $halo_other }]
    if { $engine < 3 } {
      set start $x0
      if { $engine == 1 } {
        set start [expr { $start + $::env(RBIN_DIST_WIDTH) }]
      }
      set x [expr { $start + $halo_other + $index * $pitch }]
      set y [expr { $band_middle - $height / 2.0 }]
      set orient MY
    } else {
      set x [expr { $x1 - $halo_other - $width - (1 - $index) * $pitch }]
      set y [expr { $y1 - $halo_other - $height }]
      set orient R0
    }
  } else {
    # Bin buffers at the corner end, clear of the merger at the inner corner. Those of the
    # outer bands stand against the die's north and south edges, because the read buses of
    # engines 0 to 2 reach the merger through the channels on either side of engine 1's.
    # Engines 1 and 3 face their pins to the merger, so that their read registers sit on its
    # side and the 256 read wires do not cross their own macro on M6, which overflowed at
    # the pin edge; the packer's narrower input crosses instead.
    if { $engine == 0 } {
      set x [expr { $x1 - $halo_other - $width }]
      set y [expr { max($y1 - $halo_other - $grid_y - $height, $corner_y + $clearance) }]
      set orient R0
    } elseif { $engine == 1 } {
      set x [expr { $corner_x - $clearance - $width }]
      set y [expr { $band_middle - $height / 2.0 }]
      set orient MY
    } elseif { $engine == 2 } {
      set x [expr { $x1 - $halo_other - $width }]
      set y [expr { min($y0 + $halo_other + 1.0, $corner_y - $clearance - $height) }]
      set orient R0
    } else {
      set x [expr { $x0 + $halo_pin }]
      set y [expr { min($halo_other + 1.0, $corner_y - $clearance - $height) }]
      set orient R0
    }
  }

  # round away from the region edges and the corner, onto rows and M4 tracks
  if { $x < ($x0 + $x1) / 2.0 } {
    set x [expr { ceil($x / $site_width) * $site_width }]
  } else {
    set x [expr { floor($x / $site_width) * $site_width }]
  }
  if { $y + $height / 2.0 > $corner_y } {
    set y [expr { ceil($y / $grid_y) * $grid_y }]
  } else {
    set y [expr { floor($y / $grid_y) * $grid_y }]
  }

  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  puts [format "%-40s %-16s %-3s (%.3f, %.3f)" [$inst getName] [$master getName] $orient $x $y]
}
