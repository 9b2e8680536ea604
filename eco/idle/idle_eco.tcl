source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb 5_route.sdc
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/scan_twin.tcl
source $::env(IDLE_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set kit $::env(RBIN_ECO_KIT)
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

foreach setting { RCX_RULES LAYER_PARASITICS_FILE } {
  if { [file dirname $::env($setting)] != $kit } {
    error "$setting is $::env($setting), not the updated copy in $kit"
  }
}

proc idle_is_physical { inst } {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc idle_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc idle_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc idle_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# worst slack of the paths from one register or port, "none" where nothing is timed
proc idle_slack { from side corner { to "" } } {
  set command [list report_checks -from $from -path_delay $side -corner $corner -format end -group_path_count 1]
  if { $to != "" } {
    lappend command -to $to
  }
  tee -variable text -quiet $command
  set worst none
  foreach { match slack } [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
    if { $worst == "none" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc idle_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$name.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$name.spef
}

# cells as released
set start_master [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  if { [idle_is_physical $inst] } {
    continue
  }
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  dict set start_place [$inst getName] [$inst getLocation]
}
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

set_dont_use $::env(DONT_USE_CELLS)
set banned [string trim [read [open $kit/banned.txt]]]

# the registers and ports that the patch taps
set tapped {}
foreach connection $idle_connections {
  lassign $connection name pin kind value
  if { $kind == "pin" } {
    lappend tapped [list cell [lindex $value 0]]
  } elseif { $kind == "port" } {
    lappend tapped [list port $value]
  }
}
set tapped [lsort -unique $tapped]

proc idle_from { item } {
  lassign $item kind name
  if { $kind == "cell" } {
    return [get_cells $name]
  }
  return [get_ports $name]
}

# Paths of the plan's review: ac_ready, the worst input of both levels, and the gating of the
# three valid and ready outputs by core_rst_n and by each unit's registered copy.
set gating_from { {port core_rst_n} {cell dist_rst_n$_DFF_P_} {cell merger_rst_n$_DFF_P_} {cell counter_rst_n$_DFF_P_} }
set gating_to { q_ready ac_valid rc_valid }

proc idle_path_table { } {
  upvar tapped tapped gating_from gating_from gating_to gating_to
  set table [dict create]
  foreach item $tapped {
    dict set table "from $item" [list [idle_slack [idle_from $item] max slow] [idle_slack [idle_from $item] min fast]]
  }
  foreach item $gating_from {
    foreach output $gating_to {
      set slow [idle_slack [idle_from $item] max slow [get_ports $output]]
      set fast [idle_slack [idle_from $item] min fast [get_ports $output]]
      if { $slow != "none" } {
        dict set table "gating $item to $output" [list $slow $fast]
      }
    }
  }
  return $table
}

# pass 2 valid registers, whose loads the change gates with the engine reset
set valid_registers {}
foreach inst [$block getInsts] {
  if { [string match {gen_engine\\\[*\\\].u_engine.u_pass2.o2_valid$*} [$inst getName]] } {
    lappend valid_registers $inst
    lappend tapped [list cell [$inst getName]]
  }
}
if { [llength $valid_registers] == 0 } {
  error "no engine's pass 2 valid register found"
}

idle_extract idle_start
set setup_start [rbin_worst_slack max slow]
set hold_start [rbin_worst_slack min fast]
set paths_start [idle_path_table]
tee -file $reports/idle_ac_ready_start.rpt -quiet [list report_checks -from [get_ports ac_ready] -path_delay max -corner slow \
  -fields {slew cap fanout} -digits 1]
puts "start: setup $setup_start ps at slow, hold $hold_start ps at fast"

# routing snapshot before any edit, so that only touched nets are routed again
remove_fillers
global_route -start_incremental

# new cells; registers become their scan twins
set added {}
set registers {}
foreach cell $idle_cells {
  lassign $cell name master role clock
  if { $role == "register" } {
    set master [rbin_scan_twin $master]
  }
  foreach pattern $banned {
    if { [string match $pattern $master] } {
      error "$name would be $master, which the kit update bans"
    }
  }
  set object [$db findMaster $master]
  if { $object == "NULL" } {
    error "no master $master for $name"
  }
  if { [$block findInst $name] != "NULL" } {
    error "$name exists in the start database"
  }
  set inst [odb::dbInst_create $block $object $name]
  lappend added $inst
  if { $role == "register" } {
    lappend registers [list $inst $clock]
  }
}

# changed outputs: the new cone drives the net of the start design's output buffer
set removed_nets {}
set port_buffers [dict create]
set new_nets [dict create]
foreach connection $idle_connections {
  lassign $connection name pin kind value
  set iterm [[$block findInst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "$name has no pin $pin"
  }
  switch $kind {
    new {
      if { ![dict exists $new_nets $value] } {
        dict set new_nets $value [odb::dbNet_create $block $value]
      }
      set net [dict get $new_nets $value]
    }
    pin {
      lassign $value source source_pin
      set net [[[$block findInst $source] findITerm $source_pin] getNet]
      if { $net == "NULL" } {
        error "$source/$source_pin has no net in the start database"
      }
    }
    port {
      # a gate of the patch reads an input port through a buffer of its own, so that the
      # port still meets buffers only
      set net [[$block findBTerm $value] getNet]
      if { ![string match BUF* [[[$block findInst $name] getMaster] getName]] } {
        if { ![dict exists $port_buffers $value] } {
          set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "idle_eco_in_[dict size $port_buffers]"]
          set buffered [odb::dbNet_create $block "[$buffer getName]_net"]
          dict set new_nets [$buffered getName] $buffered
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $buffered
          lappend added $buffer
          dict set port_buffers $value $buffered
        }
        set net [dict get $port_buffers $value]
      }
    }
    output {
      set net [[$block findBTerm $value] getNet]
      set driver [idle_driver $net]
      if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [idle_driver $net]
      }
      if { $driver != "NULL" } {
        lappend removed_nets [$net getName]
        $driver disconnect
      }
    }
  }
  set old_net [$iterm getNet]
  if { $old_net != "NULL" && $old_net != $net } {
    lappend removed_nets [$old_net getName]
    $iterm disconnect
  }
  $iterm connect $net
}

# a load that feeds only scan inputs, through buffers if any
proc idle_scan_only { iterm } {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] in { SI SE } } {
    return 1
  }
  if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
    return 0
  }
  set loads [idle_loads [[$inst findITerm Y] getNet]]
  if { [llength $loads] == 0 } {
    return 0
  }
  foreach other $loads {
    if { ![idle_scan_only $other] } {
      return 0
    }
  }
  return 1
}

# the net of a buffer tree whose driver lies nearest a point
proc idle_nearest_net { net point } {
  set best $net
  set best_distance [expr { 1 << 60 }]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lassign [idle_center [[idle_driver $net] getInst]] x y
    set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
    foreach iterm [idle_loads $net] {
      if { [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $best
}

# Pass 2's output valid is gated by the engine's reset, so that the packer takes no record at
# the first reset edge. An OR2 of the inverted valid and the inverted reset, both register
# outputs, takes over every load of the valid register but the scan chain's.
set valid_anchor [dict create]
foreach valid $valid_registers {
  regexp {gen_engine\\\[([0-9]+)\\\]} [$valid getName] match engine
  set reset [$block findInst "engine_rst_n\\\[$engine\\\]\$_DFF_P_"]
  if { $reset == "NULL" } {
    error "no reset register for engine $engine"
  }
  set valid_net [[$valid findITerm QN] getNet]
  set moved {}
  foreach iterm [idle_loads $valid_net] {
    if { ![idle_scan_only $iterm] } {
      lappend moved $iterm
    }
  }
  if { [llength $moved] == 0 } {
    error "engine $engine: the valid register drives no logic"
  }
  set xs [lmap iterm $moved { lindex [idle_center [$iterm getInst]] 0 }]
  set ys [lmap iterm $moved { lindex [idle_center [$iterm getInst]] 1 }]
  set point [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]

  set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] "idle_eco_valid_$engine"]
  set live [odb::dbNet_create $block "idle_eco_valid_${engine}_net"]
  dict set new_nets [$live getName] $live
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $live
  }
  [$gate findITerm A] connect $valid_net
  [$gate findITerm B] connect [idle_nearest_net [[$reset findITerm QN] getNet] $point]
  [$gate findITerm Y] connect $live
  lappend removed_nets [$valid_net getName]
  lappend added $gate
  dict set valid_anchor [$gate getName] $point
  puts "pass 2 valid: engine $engine, [llength $moved] loads on [$live getName], reset from [[[$gate findITerm B] getNet] getName]"
}

# logic of the start design that drives nothing any more
set removed {}
set touched [dict create]
set sweeping 1
while { $sweeping } {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [idle_is_physical $inst] || [$master isBlock] || [rbin_is_flop $master]
         || ![dict exists $start_master [$inst getName]] } {
      continue
    }
    set used 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        incr outputs
        set net [$iterm getNet]
        if { $net != "NULL" && ([llength [idle_loads $net]] > 0 || [llength [$net getBTerms]] > 0) } {
          set used 1
        }
      }
    }
    if { $outputs == 0 || $used } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        dict set touched [$net getName] 1
      }
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
puts "ECO: [llength $added] cells added, [llength $removed] cells of the start design left without loads and removed"

# Places: each new register beside the start register it belongs with, the count and the
# synchronizer beside the crossings, and every gate where its connections pull it.
proc idle_anchor { name } {
  set block [ord::get_db_block]
  switch -glob -- $name {
    u_dist.* { set other {u_dist.in_valid$_SDFF_PP0_} }
    {u_merger.ready_seen*} { return [idle_port_point ac_ready] }
    u_merger.* { set other {u_merger.ac_valid_q$_SDFFE_PP0P_} }
    u_idle_sync.* { set other {u_core_reset_sync.q$_SDFF_PP1_} }
    u_idle.* { set other {u_snap_cdc.src_toggle$_DFFE_PP_} }
    u_ctu.* { set other {u_ctu.snap_pending$_SDFFE_PP0P_} }
    default { return "" }
  }
  return [idle_center [$block findInst $other]]
}

proc idle_port_point { port } {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000) }]
  return [list $x $y]
}

set position [dict create]
foreach inst $added {
  set point [idle_anchor [$inst getName]]
  if { $point != "" } {
    dict set position [$inst getName] $point
  }
}
set position [dict merge $position $valid_anchor]
set fixed [dict keys $position]
for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $added {
    set name [$inst getName]
    if { [lsearch -exact $fixed $name] >= 0 } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [dict exists $position [$neighbour getName]] } {
          lassign [dict get $position [$neighbour getName]] x y
        } elseif { [dict exists $start_master [$neighbour getName]] } {
          lassign [idle_center $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [idle_port_point [$bterm getName]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 0 } {
      dict set position $name [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
    }
  }
}
foreach inst $added {
  if { ![dict exists $position [$inst getName]] } {
    error "no place found for [$inst getName]"
  }
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr { $x - $width / 2 }] $y
  $inst setPlacementStatus PLACED
}

# Clock leaves reached from the clock port through buffers and inverters only, so that no new
# register hangs behind a clock gate.
proc idle_ungated_root { net } {
  while { $net != "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [idle_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set leaves [dict create core_clk {} hclk {}]
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" && ![string match clknet* [$net getName]] } {
    continue
  }
  set sinks 0
  foreach iterm [idle_loads $net] {
    if { [rbin_is_flop [[$iterm getInst] getMaster]] && [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "CLK" } {
      incr sinks
    }
  }
  if { $sinks == 0 } {
    continue
  }
  set root [idle_ungated_root $net]
  if { [dict exists $leaves $root] } {
    set driver [idle_driver $net]
    if { $driver != "NULL" } {
      dict lappend leaves $root [list $net [idle_center [$driver getInst]]]
    }
  }
}
set clock_nets {}
foreach item $registers {
  lassign $item inst clock
  lassign [idle_center $inst] x y
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net point
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no ungated $clock leaf for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  lappend clock_nets $best
  puts "clock: [$inst getName] on [$best getName], [expr { $best_distance / $dbu }] um from its buffer"
}

# Scan: each new register follows the nearest flop of its own clock whose successor in the
# chain is a flop of that clock as well, so that no chain end and no lockup latch moves.
proc idle_scan_next { inst } {
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    return NULL
  }
  foreach iterm [idle_loads $net] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $iterm
    }
  }
  return NULL
}

set scan_buffers {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if { [rbin_is_flop [$inst getMaster]] && [dict exists $start_master [$inst getName]] } {
    set net [[$inst findITerm CLK] getNet]
    set root ""
    while { $net != "NULL" && $root == "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] > 0 } {
        set root [[lindex $bterms 0] getName]
        break
      }
      set driver [idle_driver $net]
      if { $driver == "NULL" } {
        break
      }
      set source [$driver getInst]
      set net [[$source findITerm [expr { [string match ICG* [[$source getMaster] getName]] ? "CLK" : "A" }]] getNet]
    }
    dict set clock_of [$inst getName] $root
  }
}
foreach item $registers {
  lassign $item inst clock
  lassign [idle_center $inst] x y
  set best NULL
  foreach other [$block getInsts] {
    set name [$other getName]
    if { ![dict exists $clock_of $name] || [dict get $clock_of $name] != $clock } {
      continue
    }
    set next [idle_scan_next $other]
    if { $next == "NULL" || ![dict exists $clock_of [[$next getInst] getName]]
         || [dict get $clock_of [[$next getInst] getName]] != $clock } {
      continue
    }
    lassign [idle_center $other] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    error "no scan neighbour of clock $clock for [$inst getName]"
  }
  # the shift path into the new register gets a buffer and a net of its own, so that hold
  # repair can work on it without touching the start design's nets
  set next [idle_scan_next $best]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "idle_eco_scan_[llength $scan_buffers]"]
  lappend scan_buffers $buffer
  lappend added $buffer
  set serial [odb::dbNet_create $block "[$buffer getName]_net"]
  dict set new_nets [$serial getName] $serial
  [$buffer findITerm A] connect [[$best findITerm QN] getNet]
  [$buffer findITerm Y] connect $serial
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $next disconnect
  [$inst findITerm SI] connect $serial
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict set clock_of [$inst getName] $clock
  puts "scan: [$inst getName] after [$best getName]"
}

# legal places for the new cells, every start cell locked
foreach inst [$block getInsts] {
  if { [dict exists $start_master [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# repair of the new cells alone, at both corners: nothing of the start design may be resized or
# buffered, and only nets that the patch created may take buffers
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $added {
  unset_dont_touch [get_cells [$inst getName]]
}
dict for { name net } $new_nets {
  unset_dont_touch [get_nets $name]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  if { ![dict exists $start_master [$inst getName]] } {
    continue
  }
  if { [dict get $start_place [$inst getName]] != [$inst getLocation] } {
    error "start cell [$inst getName] moved in legalization"
  }
}

# start cells unlocked again, so that a later step on this database may move them
foreach inst [$block getInsts] {
  if { [dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# every net that touches a new cell, and every net that lost a pin, is routed again
foreach inst [$block getInsts] {
  if { [dict exists $start_master [$inst getName]] || [idle_is_physical $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } } {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $removed_nets {
  dict set touched $name 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/idle_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

idle_extract idle_end
set setup_end [rbin_worst_slack max slow]
set hold_end [rbin_worst_slack min fast]
set paths_end [idle_path_table]
tee -file $reports/idle_ac_ready_end.rpt -quiet [list report_checks -from [get_ports ac_ready] -path_delay max -corner slow \
  -fields {slew cap fanout} -digits 1]

# tapped paths before and after
set report [open $reports/idle_paths.rpt w]
puts $report [format "%-72s %10s %10s %10s %10s" "paths" "setup SS" "after" "hold FF" "after"]
dict for { key values } $paths_start {
  lassign $values setup hold
  lassign [dict get $paths_end $key] setup_after hold_after
  puts $report [format "%-72s %10s %10s %10s %10s" $key $setup $setup_after $hold $hold_after]
}
close $report

# scan chains as stitched now, through the buffers that hold repair put on the shift paths
proc idle_scan_successor { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set more {}
    foreach net $nets {
      foreach iterm [idle_loads $net] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if { $pin == "SI" || ($pin == "D" && [string match DLL* [$master getName]]) } {
          return [$iterm getInst]
        }
        if { [regexp {^(BUF|HB|INV)} [$master getName]] } {
          lappend more [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $more NULL]
  }
  return NULL
}

set chains {}
set summary {}
for { set k 0 } { $k < $::env(RBIN_NUM_CHAINS) } { incr k } {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set count 0
  set wire 0
  set previous ""
  set first ""
  while { 1 } {
    set inst [idle_scan_successor $net]
    if { $inst == "NULL" } {
      break
    }
    if { [rbin_is_flop [$inst getMaster]] } {
      incr count
      if { $first == "" } {
        set first $inst
      }
      if { $previous != "" } {
        lassign [$previous getLocation] ax ay
        lassign [$inst getLocation] bx by
        set wire [expr { $wire + abs($ax - $bx) + abs($ay - $by) }]
      }
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if { $count == 0 } {
    error "scan chain $k: no flop found from scan_in\[$k\]"
  }
  lappend chains $count
  lappend summary [format "chain %d: %5d flops, %6.0f um from flop to flop, from %s to %s" $k $count \
    [expr { $wire / double($dbu) }] [$first getName] [$previous getName]]
}
set report [open $reports/scan_chains.rpt w]
puts $report [join $summary "\n"]
puts $report [format "lengths %d to %d, spread %.2f%%" [tcl::mathfunc::min {*}$chains] [tcl::mathfunc::max {*}$chains] \
  [expr { 100.0 * ([tcl::mathfunc::max {*}$chains] - [tcl::mathfunc::min {*}$chains]) / [tcl::mathfunc::max {*}$chains] }]]
close $report

# changed instances against the start
set count_added 0
set count_resized 0
set count_moved 0
set kept 0
foreach inst [$block getInsts] {
  if { [idle_is_physical $inst] } {
    continue
  }
  set name [$inst getName]
  incr kept
  if { ![dict exists $start_master $name] } {
    incr count_added
  } elseif { [dict get $start_master $name] != [[$inst getMaster] getName] } {
    incr count_resized
  } elseif { [dict get $start_place $name] != [$inst getLocation] } {
    incr count_moved
  }
}
set count_removed [expr { [dict size $start_master] - ($kept - $count_added) }]

set report [open $reports/idle_eco.rpt w]
puts $report "setup at slow (ps) before $setup_start after $setup_end"
puts $report "hold at fast (ps) before $hold_start after $hold_end"
puts $report "instances added $count_added removed $count_removed resized $count_resized moved $count_moved"
puts $report "scan chains [join $chains { }]"
set names {}
foreach inst [$block getInsts] {
  if { ![dict exists $start_master [$inst getName]] && ![idle_is_physical $inst] } {
    lappend names [$inst getName]
  }
}
puts $report "added: [lsort $names]"
set listing [open $reports/idle_added.txt w]
puts $listing [join [lsort $names] "\n"]
close $listing
puts $report "removed: [lsort $removed]"
puts $report "clock nets with new sinks: [lsort -unique [lmap net $clock_nets { $net getName }]]"
close $report
puts "ECO: added $count_added, removed $count_removed, resized $count_resized, moved $count_moved; setup $setup_end ps, hold $hold_end ps"

# start registers whose inferred type changes take their resynthesized names
foreach pair $idle_renames {
  lassign $pair old new
  set inst [$block findInst $old]
  if { $inst == "NULL" || ![$inst rename $new] } {
    error "cannot rename $old to $new"
  }
}
set report [open $reports/idle_eco.rpt a]
puts $report "renamed: [llength $idle_renames] start registers to their names in the resynthesized netlist"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
