source $::env(FLOW_DIR)/regions.tcl

# every macro placed, upright, on the row grid, inside the L and its band, apart from the others
proc rbin_check_macros { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [rbin_regions]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid_y [expr { round($::env(RBIN_MACRO_GRID_Y) * $dbu) }]
  set halo_pin [expr { round($::env(RBIN_HALO_PIN_EDGE) * $dbu) }]
  set halo_other [expr { round($::env(RBIN_HALO_OTHER) * $dbu) }]
  set clearance [expr { $::env(RBIN_MERGER_CLEARANCE) * $dbu }]
  set corner_x [expr { round([dict get $regions corner_x] * $dbu) }]
  set corner_y [expr { round([dict get $regions corner_y] * $dbu) }]
  set die [$block getDieArea]
  set faults {}
  set boxes {}

  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    if { ![$inst isPlaced] } {
      lappend faults "$name is not placed"
      continue
    }
    set orient [$inst getOrient]
    if { [lsearch -exact {R0 MX MY R180} $orient] < 0 } {
      lappend faults "$name stands $orient, not upright"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if { $lx % $site_width != 0 || $ly % $row_height != 0 } {
      lappend faults "$name at ([expr { $lx / double($dbu) }], [expr { $ly / double($dbu) }]) is off the placement grid"
    }
    if { $ly % $grid_y != 0 } {
      lappend faults "$name at y = [expr { $ly / double($dbu) }] has its pins off the M4 tracks"
    }
    if { $lx < [$die xMin] || $ly < [$die yMin] || $ux > [$die xMax] || $uy > [$die yMax] } {
      lappend faults "$name lies outside the die"
    }
    if { $ux > $corner_x && $uy > $corner_y } {
      lappend faults "$name reaches into the notch"
    }

    set engine [rbin_macro_engine $inst]
    lassign [lmap v [dict get $regions $engine] { expr { round($v * $dbu) } }] bx0 by0 bx1 by1
    if { $lx < $bx0 || $ly < $by0 || $ux > $bx1 || $uy > $by1 } {
      lappend faults "$name lies outside the region of engine $engine"
    }
    set dx [expr { max($lx - $corner_x, $corner_x - $ux, 0) }]
    set dy [expr { max($ly - $corner_y, $corner_y - $uy, 0) }]
    if { hypot($dx, $dy) < $clearance } {
      lappend faults "$name is within $::env(RBIN_MERGER_CLEARANCE) um of the inner corner"
    }

    if { $orient == "R0" || $orient == "MX" } {
      set halo [list [expr { $lx - $halo_pin }] [expr { $ly - $halo_other }] [expr { $ux + $halo_other }] [expr { $uy + $halo_other }]]
    } else {
      set halo [list [expr { $lx - $halo_other }] [expr { $ly - $halo_other }] [expr { $ux + $halo_pin }] [expr { $uy + $halo_other }]]
    }
    lappend boxes [list $name [list $lx $ly $ux $uy] $halo]
  }

  foreach a $boxes {
    lassign $a name_a macro_a halo_a
    foreach b $boxes {
      lassign $b name_b macro_b halo_b
      if { $name_a == $name_b } {
        continue
      }
      lassign $halo_a ax0 ay0 ax1 ay1
      lassign $macro_b bx0 by0 bx1 by1
      if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
        lappend faults "$name_b overlaps $name_a or its halo"
      }
    }
  }

  if { [llength $boxes] == 0 } {
    lappend faults "no macro found"
  }
  if { [llength $faults] > 0 } {
    puts [join $faults "\n"]
    error "[llength $faults] macro placement faults"
  }
  puts "macro placement: [llength $boxes] macros legal"
}

# both supply nets whole, and every supply pin of every instance on them
proc rbin_check_supplies { args } {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif { [$net getSigType] != $type } {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if { [llength $faults] > 0 } {
    puts [join [lrange $faults 0 19] "\n"]
    error "[llength $faults] supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  puts "supplies: every supply pin connected, VDD and VSS whole"
}
