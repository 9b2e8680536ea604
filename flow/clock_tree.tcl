proc rbin_is_clock_buffer { master } {
  return [regexp {^(BUF|CKINV|INV)} [$master getName]]
}

proc rbin_is_register { master } {
  return [regexp {^(DFF|SDF|DLL|DHL)} [$master getName]]
}

proc rbin_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# nets of a clock port's tree, through buffers and inverters and not past clock gates,
# that drive registers, each with its driver
proc rbin_clock_leaves { port } {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [rbin_is_clock_buffer $master] } {
        foreach output [[$iterm getInst] getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [rbin_is_register $master] } {
        incr registers
      }
    }
    set driver [rbin_driver $net]
    if { $registers > 0 && $driver != "NULL" } {
      lappend leaves [list $net [$driver getInst] $registers]
    }
  }
  return $leaves
}

# Each SRAM gets a copy of a buffer of the register tree, fed from the same net and standing on the
# same spot, so that its heavy clock pin loads no register leaf. The copied buffer lies the given
# number of levels above the leaf nearest the SRAM, which clocks the SRAM that much ahead of the
# registers around it, since its inputs need about 50 ps of hold and have setup slack to spare.
proc rbin_hang_srams { sram_clocks levels } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  set leaves {}
  foreach { name net_name } $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]

    set ports [[$block findNet $net_name] getBTerms]
    if { [llength $ports] != 1 } {
      error "the clock of $name, $net_name, is not a clock port's net"
    }
    set port [[lindex $ports 0] getName]
    if { ![dict exists $leaves $port] } {
      dict set leaves $port [rbin_clock_leaves $port]
    }

    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
      lassign $leaf leaf_net driver registers
      if { ![rbin_is_clock_buffer [$driver getMaster]] } {
        continue
      }
      lassign [$driver getLocation] dx dy
      set distance [expr { abs($dx - $x) + abs($dy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $driver
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "no leaf buffer of $net_name found for $name"
    }

    for { set level 0 } { $level < $levels } { incr level } {
      set upper [rbin_driver [[$best findITerm A] getNet]]
      if { $upper == "NULL" || ![rbin_is_clock_buffer [[$upper getInst] getMaster]] } {
        break
      }
      set best [$upper getInst]
    }

    set buffer [odb::dbInst_create $block [$best getMaster] "clock_sram_buffer_$index"]
    set output [odb::dbNet_create $block "clock_sram_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    lassign [$best getLocation] bx by
    puts [format "clock tree: %s on a copy of %s (%s), %d level(s) above its leaf, %.1f um away" $name [$best getName] \
      [[$best getMaster] getName] $level [expr { (abs($bx - $x) + abs($by - $y)) / double($dbu) }]]
    incr index
  }
}

# a clock port that drives registers straight gets a buffer, since the tree builder may leave a
# clock of a few registers without a tree
proc rbin_buffer_bare_clocks { buffer_cell } {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if { $port == "NULL" } {
        continue
      }
      set net [$port getNet]
      set registers 0
      foreach iterm [$net getITerms] {
        if { [rbin_is_register [[$iterm getInst] getMaster]] } {
          incr registers
        }
      }
      if { $registers > 0 } {
        set name [$port getName]
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${name}_root_buffer \
          -net_name ${name}_root
        puts "clock tree: $name drove $registers registers with no tree, now behind a buffer"
      }
    }
  }
}

# mean late arrival of a clock's registers over the loaded corners
proc rbin_mean_latency { clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set late [get_property $pin arrival_max_rise]
    if { $late != "" } {
      set total [expr { $total + $late }]
      incr count
    }
  }
  if { $count == 0 } {
    error "$clock reaches no register"
  }
  return [expr { $total / $count }]
}

# In the shift mode both clock ports carry one tester clock, so the crossings between the domains
# are timed as paths of one clock. Buffers ahead of the smaller tree bring its registers to the
# mean latency of the larger one, less the bias by which the estimate after the tree puts the
# larger tree later than its extracted wires do. The smaller tree is mostly cells and has none.
proc rbin_balance_clock { clock reference buffer_cell bias tolerance } {
  set block [ord::get_db_block]
  set target [expr { [rbin_mean_latency $reference] - $bias }]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set box [[lindex [$port getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) + 2.0 }]]
  set count 0
  while { [set latency [rbin_mean_latency $clock]] < $target - $tolerance } {
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [[$port getNet] getName] -location $location \
      -buffer_name ${clock}_delay -net_name ${clock}_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    incr count
    if { $count > 40 } {
      error "$clock is still [expr { $target - $latency }] ps short of $reference after $count buffers"
    }
  }
  puts [format "clock tree: %s %.1f ps behind its pin after %d added buffers, aimed at %.1f ps" $clock $latency \
    $count $target]
}
