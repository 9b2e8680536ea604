set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, LVT ahead of RVT, SRAM macros last
read_liberty {*}$::env(SYNTH_LIBS)

# the platform's list, with scan flops and clock gates freed and DFFHQx4 barred
set file [open $::env(SYNTH_DONT_USE)]
set dont_use [string trim [read $file]]
close $file
set_dont_use $dont_use

# registers keep their names and polarity so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n hresetn}

# units stay apart only for counting: logic is still optimised across their borders
set_keep_hierarchy -all -across

read_rtl -top whitefish_rbin {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_self_check > $out/self_check.txt
write_netlist -flat -paths $out/whitefish_rbin.v
write_netlist $out/whitefish_rbin.hier.v
