# registers whose data input another clock's register drives through logic alone, each with that
# register
proc rbin_crossing_endpoints { } {
  set block [ord::get_db_block]
  set domain {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      dict set domain [string map {\\ {}} [get_full_name $cell]] [get_name $clock]
    }
  }

  set launched {}
  set endpoints {}
  dict for { name clock } $domain {
    set data [[$block findInst $name] findITerm D]
    if { $data == "NULL" || [$data getNet] == "NULL" } {
      continue
    }
    foreach source [rbin_launching_registers [$data getNet] launched] {
      set key [string map {\\ {}} $source]
      if { [dict exists $domain $key] && [dict get $domain $key] != $clock } {
        lappend endpoints [list $data $source]
        break
      }
    }
  }
  return $endpoints
}

# registers that drive a net through logic alone; known nets are kept in the named dict
proc rbin_launching_registers { net known_name } {
  upvar $known_name known
  set key [$net getName]
  if { [dict exists $known $key] } {
    return [dict get $known $key]
  }
  dict set known $key {}
  set found {}
  set driver [rbin_driver $net]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [rbin_is_register $master] } {
      set found [list [$inst getName]]
    } elseif { ![$master isBlock] } {
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if { [$iterm isInputSignal] && $input != "NULL" && ![$input isSpecial] } {
          lappend found {*}[rbin_launching_registers $input known]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set known $key $found
  return $found
}

# The functional constraints waive hold across the clocks, so repair never pads these paths, but
# the shift mode times them with one clock on both sides and a few picoseconds of skew between the
# trees. Fixed buffers on each crossing's data input give that hold a margin of their own.
proc rbin_pad_crossings { buffer_cell count } {
  set endpoints [rbin_crossing_endpoints]
  foreach endpoint $endpoints {
    lassign $endpoint data source
    set pin [get_pins "[[$data getInst] getName]/D"]
    for { set k 0 } { $k < $count } { incr k } {
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name crossing_hold \
        -net_name crossing_hold]
      set_dont_touch $buffer
    }
  }
  puts "crossings: [llength $endpoints] data inputs across the clocks, each behind $count $buffer_cell"
}
