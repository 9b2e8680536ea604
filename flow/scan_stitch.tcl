set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(RBIN_NUM_CHAINS)

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_buffer_like { master } {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port { net } {
  while { $net != "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_buffer_like $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# a first synchronizer stage takes its data straight from a port or from another clock's flop
proc is_first_stage { inst clock } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if { [string match SDF* [$master getName]] } {
      return [expr { [clock_port [[$source findITerm CLK] getNet]] != $clock }]
    }
    if { ![is_buffer_like $master] } {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside { inst other } {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

proc place_at_port { inst port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 1000) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# scan flops by clock
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if { $clock == "core_clk" } {
    lappend core_flops [list $inst $x $y]
  } elseif { $clock == "hclk" } {
    lappend fabric_flops [list $inst $x $y]
  } else {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
}

# core flops in a serpentine over horizontal strips, fabric flops west to east
set dbu [$block getDbUnitsPerMicron]
set strip [expr { round(6.75 * $dbu) }]
set keyed {}
foreach flop $core_flops {
  lassign $flop inst x y
  set row [expr { $y / $strip }]
  set key [expr { $row % 2 == 0 ? $x : -$x }]
  lappend keyed [list $row $key $inst]
}
set core_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
set fabric_order [lmap item [lsort -integer -index 1 $fabric_flops] { lindex $item 0 }]

# equal lengths, the fabric flops closing the first chain
set total [expr { [llength $core_order] + [llength $fabric_order] }]
set base [expr { $total / $chain_count }]
set extra [expr { $total % $chain_count }]
set chains {}
set start 0
for { set k 0 } { $k < $chain_count } { incr k } {
  set length [expr { $base + ($k < $extra ? 1 : 0) }]
  if { $k == 0 } {
    set length [expr { $length - [llength $fabric_order] }]
  }
  lappend chains [lrange $core_order $start [expr { $start + $length - 1 }]]
  set start [expr { $start + $length }]
}

# no chain may end on a first synchronizer stage
set ends {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lindex $chains $k]
  set clock core_clk
  if { $k == 0 && [llength $fabric_order] > 0 } {
    set chain $fabric_order
    set clock hclk
  }
  set last [expr { [llength $chain] - 1 }]
  set position $last
  while { $position >= 0 && [is_first_stage [lindex $chain $position] $clock] } {
    incr position -1
  }
  if { $position < 0 } {
    error "chain $k holds only first synchronizer stages"
  }
  if { $position != $last } {
    set moved [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $moved
  }
  if { $k == 0 && [llength $fabric_order] > 0 } {
    set fabric_order $chain
  } else {
    lset chains $k $chain
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set csv [open $::env(REPORTS_DIR)/scan_chains.csv w]
puts $csv "chain,position,instance,clock"
set summary {}

for { set k 0 } { $k < $chain_count } { incr k } {
  set chain [lindex $chains $k]
  set first [lindex $chain 0]

  # scan_in through a port buffer
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$k"]
  place_at_port $buffer $port
  set serial [[$buffer findITerm Y] getNet]

  set members $chain
  if { $k == 0 && [llength $fabric_order] > 0 } {
    lappend members LOCKUP {*}$fabric_order
  }
  set position 0
  set wire 0
  set previous $buffer
  foreach inst $members {
    if { $inst == "LOCKUP" } {
      # latch open while core_clk is low, so the fabric flops shift after the core flops
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      [$latch findITerm D] connect $serial
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      place_beside $latch $previous
      set serial [output_net $latch Q]
      set previous $latch
      continue
    }
    set wire [expr { $wire + [distance $previous $inst] }]
    [$inst findITerm SI] connect $serial
    set serial [output_net $inst QN]
    set previous $inst
    puts $csv "$k,$position,[$inst getName],[clock_port [[$inst findITerm CLK] getNet]]"
    incr position
  }

  # scan_out takes the last flop in place of its tie, through the buffers before the port
  set port [$block findBTerm "scan_out\[$k\]"]
  set net [$port getNet]
  set driver [driver_of $net]
  while { $driver != "NULL" && [is_buffer_like [[$driver getInst] getMaster]] } {
    set input [[$driver getInst] findITerm A]
    set upstream [driver_of [$input getNet]]
    if { $upstream == "NULL" || ![is_buffer_like [[$upstream getInst] getMaster]] } {
      break
    }
    set driver $upstream
  }
  if { $driver == "NULL" } {
    error "scan_out\[$k\] has no driver"
  }
  if { [is_buffer_like [[$driver getInst] getMaster]] } {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $serial
  } else {
    set tie [$driver getInst]
    $driver disconnect
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $serial
    [$buffer findITerm Y] connect $net
    place_at_port $buffer $port
  }
  lappend summary [format "chain %d: %5d flops, %6.0f um from flop to flop, from %s to %s" $k $position \
    [expr { $wire / double($dbu) }] [$first getName] [$previous getName]]
}
close $csv

# ties and buffers left driving nothing
set removed 1
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![regexp {^(TIE|BUF)} [$master getName]] } {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) } {
      odb::dbInst_destroy $inst
      if { $net != "NULL" } {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}

# one buffer at the scan_en port, ahead of the tree that placement built
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enable_loads [$port_net getITerms]
if { [llength $enable_loads] != 1 || ![is_buffer_like [[[lindex $enable_loads 0] getInst] getMaster]] } {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_en_buffer]
  set tree_net [odb::dbNet_create $block scan_en_buffered]
  foreach iterm $enable_loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  place_at_port $buffer $port
}

global_connect

set lengths [lmap line $summary { lindex $line 2 }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [join $summary "\n"]
puts $report [format "lengths %d to %d, spread %.2f%%" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  [expr { 100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::max {*}$lengths] }]]
close $report
puts [join $summary "\n"]
