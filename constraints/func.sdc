set core_period 12.5
set ctl_period 50.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# control clock
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 0.375 [get_clocks ctl_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ctl_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift off and the reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# tone decisions, west edge
set_input_delay {*}$core -max 5.6 [get_ports -filter "direction == input" tone_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" tone_*]
set_output_delay {*}$core -max 5.6 [get_ports -filter "direction == output" tone_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" tone_*]

# lookup, west edge
set_input_delay {*}$core -max 8.1 [get_ports -filter "direction == input" lkp_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" lkp_*]
set_output_delay {*}$core -max 8.1 [get_ports -filter "direction == output" lkp_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" lkp_*]

# interleave memory, north edge
set_input_delay {*}$core -max 6.3 [get_ports -filter "direction == input" ilv_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" ilv_*]
set_output_delay {*}$core -max 6.3 [get_ports -filter "direction == output" ilv_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" ilv_*]

# PTM-TC output, east edge
set_input_delay {*}$core -max 5.0 [get_ports -filter "direction == input" ptm_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" ptm_*]
set_output_delay {*}$core -max 5.0 [get_ports -filter "direction == output" ptm_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" ptm_*]

# control ring, south edge
set_input_delay {*}$ctl -max 20.0 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ctl -min 0.0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$ctl -max 20.0 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ctl -min 0.0 [get_ports -filter "direction == output" ring_*]

# scan ports: used only in shift, where they have 40% of the period, and held to the same share here
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ctl -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ctl -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctl -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ctl -min 0.0 [get_ports {scan_out[7]}]

# The raw resets are asserted asynchronously and, with the bypass off, reach only their synchronizers
# and, for core_rst_n, the set of the ring node's core reset flag.
# One core period bounds the release, and hold has no meaning for an asynchronous edge.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$ctl 0.0 [get_ports ctl_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# The ring request and the node's view of a core reset enter the core through two-flop synchronizers, and
# the request's address, data and write flag are held stable from before the request until after the
# acknowledge. One core period bounds them.
set ring_to_core [get_cells {hs_req* hs_write* hs_addr* hs_wdata* hs_core_reset*}]
set_max_delay $core_period -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

# The core acknowledge returns through a two-flop synchronizer on the control clock, and the read data
# and error flag are held until the request falls. One core period bounds them.
set core_to_ring [get_cells {hs_ack* hs_rdata* hs_err*}]
set_max_delay $core_period -ignore_clock_latency -from $core_to_ring -to [get_clocks ctl_clk]
set_false_path -hold -from $core_to_ring -to [get_clocks ctl_clk]
