source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_CLASSES_STAGE).odb $::env(PATH_CLASSES_STAGE).sdc

# the routed wires as the final report extracted them
set spef $::env(RESULTS_DIR)/$::env(PATH_CLASSES_STAGE).spef
if { [file exists $spef] } {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

set reports $::env(REPORTS_DIR)
set summary [open $reports/path_classes.rpt w]
set paths $reports/path_classes_paths.rpt
file delete $paths

# worst setup path of each class at the slow corner
proc rbin_class { summary paths name args } {
  tee -variable path -quiet [concat report_checks -path_delay max -corner slow -group_path_count 1 \
    -sort_by_slack -fields {fanout} -digits 1 $args]
  if { ![regexp {Startpoint: (\S+)} $path -> startpoint] || ![regexp {Endpoint: (\S+)} $path -> endpoint]
       || ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> slack] } {
    error "no path found for the class $name"
  }
  puts $summary [format "%-28s %8.1f ps  %s -> %s" $name $slack $startpoint $endpoint]
  set file [open $paths a]
  puts $file "class: $name\n$path"
  close $file
}

set loop_registers [get_cells $::env(RBIN_LOOP_REGISTERS)]
rbin_class $summary $paths "all paths"
rbin_class $summary $paths "template position to loop" -from [get_cells *u_template.pos*] -to [get_cells *u_engine.u_loop.*]
rbin_class $summary $paths "engine loop" -from $loop_registers -to $loop_registers
rbin_class $summary $paths "queue and fetch" -from [get_cells *u_cbuf.*] -to [get_cells *u_engine.u_fetch.*]
rbin_class $summary $paths "merger to ac_" -from [get_cells u_merger.*] -to [get_ports ac_*]
rbin_class $summary $paths "ac_ready into the merger" -from [get_ports ac_ready]
rbin_class $summary $paths "q_ inputs" -from [get_ports q_*]
rbin_class $summary $paths "core_rst_n gating" -from [get_ports core_rst_n] -to [get_ports {q_ready ac_valid rc_valid}]
close $summary

set file [open $reports/path_classes.rpt]
puts [read $file]
close $file
