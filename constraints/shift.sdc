set shift_period 50.0

# both clocks at the tester's 20 MHz
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name ctl_clk -period $shift_period [get_ports ctl_clk]
set_clock_uncertainty -setup 0.375 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift: every flop takes its scan input, clock gates open, resets straight from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 0.75 [current_design]

# 5% on-chip variation; the srams have only a typical view, so they get 10%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctl [at_mean_arrival ctl_clk]

# core clock ports: every port but the ring, the control reset and chain 7
set ctl_inputs [get_ports {ring_in_* ctl_rst_n scan_in[7]}]
set ctl_outputs [get_ports {ring_out_* scan_out[7]}]
set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {core_clk ctl_clk scan_en test_mode} || [string match ring_in_* $name] || $name in {ctl_rst_n scan_in[7]}} continue
  lappend core_inputs $port
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match ring_out_* $name] || $name eq "scan_out\[7\]"} continue
  lappend core_outputs $port
}
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# control clock ports
set_input_delay {*}$ctl -max 20.0 $ctl_inputs
set_input_delay {*}$ctl -min 0.0 $ctl_inputs
set_output_delay {*}$ctl -max 20.0 $ctl_outputs
set_output_delay {*}$ctl -min 0.0 $ctl_outputs

# The raw core reset also feeds the control domain's synchronizer, so it crosses into ctl_clk there.
# One shift period bounds it, and hold has no meaning for an asynchronous edge.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks ctl_clk]

# The ring request and the node's view of a core reset enter the core through two-flop synchronizers, and
# the request's address, data and write flag are held stable from before the request until after the
# acknowledge. One shift period bounds them.
set ring_to_core [get_cells {hs_req* hs_write* hs_addr* hs_wdata* hs_core_reset*}]
set_max_delay $shift_period -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

# The core acknowledge returns through a two-flop synchronizer on the control clock, and the read data
# and error flag are held until the request falls. One shift period bounds them.
set core_to_ring [get_cells {hs_ack* hs_rdata* hs_err*}]
set_max_delay $shift_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ctl_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ctl_clk]
