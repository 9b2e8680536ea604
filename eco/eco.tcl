source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_route.sdc
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]
set kit $::env(RBIN_ECO_KIT)
set reports $::env(REPORTS_DIR)

foreach setting { RCX_RULES LAYER_PARASITICS_FILE } {
  if { [file dirname $::env($setting)] != $kit } {
    error "$setting is $::env($setting), not the updated copy in $kit"
  }
}

proc rbin_read_words { path } {
  set file [open $path]
  set words [string trim [read $file]]
  close $file
  return $words
}

# fill, decap and tap cells carry no logic and are not counted
proc rbin_is_physical { inst } {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc rbin_is_banned { master patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# cells as signed off
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  if { [rbin_is_physical $inst] } {
    continue
  }
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
}

# banned cells, each swapped in place for the same cell at a threshold that the update keeps
set banned [rbin_read_words $kit/banned.txt]
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![rbin_is_banned $master $banned] } {
    continue
  }
  set twin NULL
  foreach flavour { L R } {
    set name [regsub {_SL$} $master _$flavour]
    if { $name != $master && ![rbin_is_banned $name $banned] } {
      set twin [[ord::get_db] findMaster $name]
      if { $twin != "NULL" } {
        break
      }
    }
  }
  # The three-high AOI and OAI cells are banned in every threshold and would need a small
  # decomposition. They are xp cells, which the installed platform's don't-use list already
  # bars, so none is expected, and one that appears stops the ECO rather than pass unchanged.
  if { $twin == "NULL" } {
    error "[$inst getName] is $master, which has no permitted cell of the same footprint"
  }
  $inst swapMaster $twin
  lappend swapped [$inst getName]
}
puts "kit update: [llength $swapped] banned instances swapped"

set_dont_use $::env(DONT_USE_CELLS)

# the routed wires under the updated extraction rules, at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef -corner slow $::env(RESULTS_DIR)/eco_start.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_start.spef

set setup_start [rbin_worst_slack max slow]
set hold_start [rbin_worst_slack min fast]
set slew_start [sta::max_slew_violation_count]
set cap_start [sta::max_capacitance_violation_count]
puts "updated kit before repair: setup $setup_start ps at slow, hold $hold_start ps at fast,\
  $slew_start slew and $cap_start capacitance violations"

# Repair only what the update breaks. The extracted wires stand in for routing here, so hold
# gets no margin beyond the constraints' own uncertainty. A hold margin just under zero keeps
# the repair from padding endpoints that meet hold narrowly, which it does at a margin of zero.
set setup_margin $::env(RBIN_ECO_SETUP_MARGIN)
set repair [expr { $setup_start < $setup_margin || $hold_start < 0 || $slew_start > 0 || $cap_start > 0
                   || [llength $swapped] > 0 }]
if { $repair } {
  remove_fillers
  global_route -start_incremental
  if { $slew_start > 0 || $cap_start > 0 } {
    repair_design
  }
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin -0.01

  # only new and resized cells move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start_master $name] && [dict get $start_master $name] == [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" && ![$inst isFixed] } {
      $inst setPlacementStatus PLACED
    }
  }

  # wires of every net that touches a changed cell are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [rbin_is_physical $inst]
         || ([dict exists $start_master $name]
             && [dict get $start_master $name] == [[$inst getMaster] getName]
             && [dict get $start_place $name] == [$inst getLocation]) } {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for { name net } $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_end.spef
  read_spef -corner slow $::env(RESULTS_DIR)/eco_end.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco_end.spef
}

# changed instances against the signed-off database
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  if { [rbin_is_physical $inst] } {
    continue
  }
  set name [$inst getName]
  incr kept
  if { ![dict exists $start_master $name] } {
    incr added
  } elseif { [dict get $start_master $name] != [[$inst getMaster] getName] } {
    incr resized
  } elseif { [dict get $start_place $name] != [$inst getLocation] } {
    incr moved
  }
}
set removed [expr { [dict size $start_master] - ($kept - $added) }]

set setup_end [rbin_worst_slack max slow]
set hold_end [rbin_worst_slack min fast]
set report [open $reports/eco.rpt w]
puts $report "banned instances swapped [llength $swapped]"
puts $report "repair run $repair"
puts $report "setup at slow (ps) before $setup_start after $setup_end"
puts $report "hold at fast (ps) before $hold_start after $hold_end"
puts $report "slew violations before $slew_start after [sta::max_slew_violation_count]"
puts $report "capacitance violations before $cap_start after [sta::max_capacitance_violation_count]"
puts $report "instances added $added removed $removed resized $resized moved $moved"
close $report
puts "ECO: added $added, removed $removed, resized $resized, moved $moved; setup $setup_end ps, hold $hold_end ps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
