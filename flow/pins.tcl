source $::env(FLOW_DIR)/regions.tcl

set block [ord::get_db_block]
set regions [rbin_regions]
set width [dict get $regions width]
set height [dict get $regions height]
set corner_x [dict get $regions corner_x]
set corner_y [dict get $regions corner_y]

# M4 and M5 tracks share offset and pitch
proc on_track { value } {
  return [expr { 0.012 + round(($value - 0.012) / 0.048) * 0.048 }]
}

# ports matching a pattern, bus bits in index order
proc ports_of { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -command compare_ports $names]
}

proc compare_ports { a b } {
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a index_a
  regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b index_b
  if { $base_a != $base_b } {
    return [string compare $base_a $base_b]
  }
  return [expr { ($index_a == "" ? 0 : $index_a) - ($index_b == "" ? 0 : $index_b) }]
}

# each pin lies inside the outline with one end on its edge
set ::rbin_placed_pins {}
proc put_pin { port edge position } {
  set length 0.084
  set half [expr { $length / 2.0 }]
  set regions [rbin_regions]
  switch $edge {
    west {
      set layer M4
      set location [list $half $position]
    }
    south {
      set layer M5
      set location [list $position $half]
    }
    floor {
      set layer M5
      set location [list $position [expr { [dict get $regions corner_y] - $half }]]
    }
    wall {
      set layer M4
      set location [list [expr { [dict get $regions corner_x] - $half }] $position]
    }
  }
  set size [list 0.024 $length]
  if { $layer == "M4" } {
    set size [list $length 0.024]
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size
  lappend ::rbin_placed_pins $port
}

# arithmetic coder pins in its own order along the notch
set table [open $::env(RBIN_AC_PINS)]
gets $table
while { [gets $table line] >= 0 } {
  if { [string trim $line] == "" } {
    continue
  }
  lassign [split $line ,] port edge offset
  if { $edge == "floor" } {
    set x [on_track [expr { $corner_x + $offset }]]
    if { $x >= $width } {
      error "$port at $offset um runs past the notch floor"
    }
    put_pin $port floor $x
  } elseif { $edge == "wall" } {
    set y [on_track [expr { $corner_y + $offset }]]
    if { $y >= $height } {
      error "$port at $offset um runs past the notch wall"
    }
    put_pin $port wall $y
  } else {
    error "unknown edge $edge for $port in $::env(RBIN_AC_PINS)"
  }
}
close $table

# quantizer stream on the west edge, centred on the middle band
set q_ports {}
foreach pattern {q_valid q_ready q_first q_tu_* q_data*} {
  lappend q_ports {*}[ports_of $pattern]
}
set q_pitch 0.48
set y [expr { $height / 2.0 - $q_pitch * ([llength $q_ports] - 1) / 2.0 }]
foreach port $q_ports {
  put_pin $port west [on_track $y]
  set y [expr { $y + $q_pitch }]
}

# control and counts at the east end of the south edge
set south_pitch 0.576
set x [expr { $width - 2.0 }]
foreach pattern {ahb_* hclk hresetn rc_*} {
  foreach port [ports_of $pattern] {
    put_pin $port south [on_track $x]
    set x [expr { $x - $south_pitch }]
  }
}

# core clock below the centroid of the L, its reset and scan beside it
set x [expr { 0.43 * $width }]
foreach port {core_clk core_rst_n} {
  put_pin $port south [on_track $x]
  set x [expr { $x - $south_pitch }]
}
foreach pattern {scan_en scan_in* scan_out*} {
  foreach port [ports_of $pattern] {
    put_pin $port south [on_track $x]
    set x [expr { $x - $south_pitch }]
  }
}

set missing {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $::rbin_placed_pins [$bterm getName]] < 0 } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a place: $missing"
}
puts "pins: [llength $::rbin_placed_pins] ports placed"
