source $::env(FLOW_DIR)/scan_twin.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" || [$scan_en getNet] == "NULL" } {
  error "scan_en is missing or drives nothing"
}
set enable_net [$scan_en getNet]

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![rbin_is_flop $master] || [string match SDF* [$master getName]] } {
    continue
  }
  set twin [rbin_scan_twin [$master getName]]
  if { $twin == "" } {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }
  set twin_master [$db findMaster $twin]
  if { $twin_master == "NULL" } {
    error "scan twin $twin is not in the libraries"
  }

  # the twin has two more pins, so it replaces the flop rather than taking its master
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_flop"
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  incr swapped
}
if { [llength $missing] > 0 } {
  puts [join $missing "\n"]
  error "[llength $missing] flops have no scan twin"
}
puts "scan: $swapped flops swapped to their scan twins"
