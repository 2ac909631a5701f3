set design oregano_dfr
set rs_lanes 1
set rtl_files [lsort [glob rtl/*.sv]]

# kit views
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set liberty(slow) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set liberty(typical) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set liberty(fast) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set tech_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set kit_dir build/kit
set dont_use {*probe* *lpflow* *__dlx* *__dlr* *__edf* *__sedf* *__sdf* *__dfbb* *__dfrbp* *__dfsbp* *__dfxbp* *__dfrtn*}

# synthesis
set abc_period_ps 12500
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set port_buffer {sky130_fd_sc_hd__buf_4 A X}

# modes
set sdc(func) constraints/func.sdc
set sdc(shift) constraints/shift.sdc
set threads 4

# floorplan
set utilization 0.46
set aspect_ratio 1.6
# outline fixed at RTL freeze from the two figures above
set core_outline {3373.18 2108.00}
set site unithd
set die_margin 10
set row_margin 40
set channel_floor 40
set channel_use 0.4
set slot_channel 60
set slot_column_centre 0.75
set free_cell_phase 1
set macro_halo 6.9
set power_nets {VPWR VGND}

# pins
set pin_layer(horizontal) met3
set pin_layer(vertical) met2

# routing
set signal_layers met1-met4
set clock_trunk_layers met3-met4
# global routing cell, 15 met2 pitches from the die's origin, which the router uses by default
set gcell_size 6.9

# scan
set scan_chain_clock {core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk}
set scan_enable scan_en
set scan_map {
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
}

# placement
set place_density 0.45

# power grid
set rail_width 0.48
set met4_strap {width 1.6 every 15 ground_after 2}
set met5_strap {width 3.2 pitch 54.4}
set sram_halo 2.0
