create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en is held low so that the scan multiplexers and clock gate test pins pass functional data only
set_case_analysis 0 [get_ports scan_en]

# clocks are ideal until the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM macros have a typical view only, so they take twice the derate of the cells
foreach macro {fakeram_256x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# neighbouring pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# quantizer stream
set q_inputs [get_ports -filter "direction == input" q_*]
set_input_delay {*}$core_outside -max 500 $q_inputs
set_input_delay {*}$core_outside -min 0 $q_inputs
set_output_delay {*}$core_outside -max 500 [get_ports q_ready]
set_output_delay {*}$core_outside -min 0 [get_ports q_ready]

# arithmetic coder stream
set_input_delay {*}$core_outside -max 440 [get_ports ac_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ac_ready]
set ac_outputs [get_ports -filter "direction == output" ac_*]
set_output_delay {*}$core_outside -max 440 $ac_outputs
set_output_delay {*}$core_outside -min 0 $ac_outputs

# rate control counts
set rc_outputs [get_ports rc_*]
set_output_delay {*}$core_outside -max 650 $rc_outputs
set_output_delay {*}$core_outside -min 0 $rc_outputs

# core reset
# core_rst_n is registered inside, but it also gates q_ready, ac_valid and rc_valid on the way out.
# At 1.0 ns the output budgets keep their absolute values, so the reset must arrive by 170 ps:
# 1000 ps less 35 ps of uncertainty, 650 ps of rc_ budget and up to about 145 ps through the gating.
set_input_delay {*}$core_outside -max 170 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# AHB-Lite control port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# fabric reset, launched by the fabric's reset logic alongside the bus signals
set_input_delay {*}$fabric_outside -max 1250 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0 [get_ports hresetn]

# scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# core_clk and hclk are asynchronous. Every crossing goes through a two-flop synchronizer or is held
# stable by a toggle handshake for several destination cycles, so one destination period bounds it
# and hold is not checked across.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
