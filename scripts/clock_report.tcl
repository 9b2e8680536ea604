# Clock skew and insertion delay of each clock at one corner, on a CTS or routed DEF.
# Each register's latency is taken midway between its early and late arrival, as sign-off
# takes it, and skew is the spread of these latencies. One corner is loaded per session, so
# that the arrivals belong to it alone.
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# routed wires are extracted, placed ones estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  set spef [file rootname $::env(CLOCK_DEF)]_clock_$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimated
}

proc is_register { inst } {
  return [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]
}

proc is_combinational { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![is_register $inst] && ![string match ICG* [$master getName]] }]
}

# registers that a data port reaches through logic alone, either way
proc port_registers { } {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set found {}
  set seen {}
  set queue {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [lsearch -exact $clock_ports $name] >= 0 || $name == "scan_en" || [$port getNet] == "NULL" } {
      continue
    }
    lappend queue [list [$port getNet] [$port getIoType]]
  }
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net direction
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$net getName],$direction] } {
      continue
    }
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$iterm isOutputSignal]
      if { ($direction == "INPUT") == $output } {
        continue
      }
      if { [is_register $inst] } {
        dict set found [$inst getName] 1
      } elseif { [is_combinational $inst] } {
        foreach other [$inst getITerms] {
          if { [$other getNet] == "NULL" || [[$other getNet] isSpecial] || [$other isOutputSignal] == $output } {
            continue
          }
          lappend queue [list [$other getNet] $direction]
        }
      }
    }
  }
  return $found
}

set at_ports [port_registers]

puts "clock report at the $corner corner, [file tail $::env(CLOCK_DEF)], $parasitics parasitics"
puts [format "%-10s %9s %9s %9s %9s %9s %12s %10s" clock registers min_ps mean_ps max_ps skew_ps port_offset_ps slew_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if { ![is_register $inst] } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" } {
      continue
    }
    dict set latencies [$inst getName] [expr { ($early + $late) / 2.0 }]
    lappend slews [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  if { [dict size $latencies] == 0 } {
    error "$name reaches no register"
  }
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set offset 0.0
  set farthest ""
  dict for { register latency } $latencies {
    if { [dict exists $at_ports $register] && abs($latency - $mean) > $offset } {
      set offset [expr { abs($latency - $mean) }]
      set farthest $register
    }
  }
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f %12.1f %10.1f" $name [dict size $latencies] $low $mean $high \
    [expr { $high - $low }] $offset [tcl::mathfunc::max {*}$slews]]
  if { $farthest != "" } {
    puts "           port register farthest from the mean: $farthest"
  }
}

# SRAM clock pins, which the tree leaves out of its sinks
set latencies {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early != "" && $late != "" } {
    lappend latencies [expr { ($early + $late) / 2.0 }]
  }
}
if { [llength $latencies] > 0 } {
  puts [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" SRAMs [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }] [tcl::mathfunc::max {*}$latencies] \
    [expr { [tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies] }]]
}
