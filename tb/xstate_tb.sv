`timescale 1ns/1ps

module xstate_tb;

  localparam real CORE_HALF_NS = 6.25;
  localparam real CTL_HALF_NS = 25.0;
  localparam real CTL_OFFSET_NS = 3.7;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 4;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int MIN_CORE_CYCLES = 200;
  localparam int MAX_MESSAGES = 20;

  // clocks
  // ctl_clk starts off the core_clk grid, so no edges of the two clocks coincide
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    #(CTL_OFFSET_NS);
    forever #(CTL_HALF_NS) ctl_clk = ~ctl_clk;
  end

  // inputs
  logic        core_rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        tone_valid = 1'b0;
  logic [1:0]  tone_line = '0;
  logic [9:0]  tone_index = '0;
  logic        tone_sync = 1'b0;
  logic        tone_flip = 1'b0;
  logic [1:0]  tone_sync_number = '0;
  logic [14:0] tone_bits = '0;
  logic        lkp_valid = 1'b0;
  logic [1:0]  lkp_line = '0;
  logic [9:0]  lkp_tone = '0;
  logic        lkp_sync = 1'b0;
  logic        lkp_flip = 1'b0;
  logic [1:0]  lkp_sync_number = '0;
  logic        ilv_req_ready = 1'b0;
  logic        ilv_rsp_valid = 1'b0;
  logic [7:0]  ilv_rsp_data = '0;
  logic        ptm_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = '0;

  // outputs
  logic [7:0]  scan_out;
  logic        tone_ready;
  logic        lkp_rsp_valid;
  logic [3:0]  lkp_rsp_bits;
  logic [11:0] lkp_rsp_gain;
  logic        ilv_enable;
  logic        ilv_req_valid;
  logic        ilv_req_write;
  logic [17:0] ilv_req_addr;
  logic [7:0]  ilv_req_wdata;
  logic        ilv_rsp_ready;
  logic        ptm_valid;
  logic [7:0]  ptm_data;
  logic [1:0]  ptm_line;
  logic        ptm_path;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

  // a gate netlist comes in through a wrapper that joins its split ports
`ifndef XSTATE_DUT
`define XSTATE_DUT oregano_dfr
`endif

  `XSTATE_DUT u_dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctl_clk       (ctl_clk),
    .ctl_rst_n     (ctl_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tone_valid    (tone_valid),
    .tone_ready    (tone_ready),
    .tone_line     (tone_line),
    .tone_index    (tone_index),
    .tone_sync     (tone_sync),
    .tone_flip     (tone_flip),
    .tone_sync_number(tone_sync_number),
    .tone_bits     (tone_bits),
    .lkp_valid     (lkp_valid),
    .lkp_line      (lkp_line),
    .lkp_tone      (lkp_tone),
    .lkp_sync      (lkp_sync),
    .lkp_flip      (lkp_flip),
    .lkp_sync_number(lkp_sync_number),
    .lkp_rsp_valid (lkp_rsp_valid),
    .lkp_rsp_bits  (lkp_rsp_bits),
    .lkp_rsp_gain  (lkp_rsp_gain),
    .ilv_enable    (ilv_enable),
    .ilv_req_valid (ilv_req_valid),
    .ilv_req_ready (ilv_req_ready),
    .ilv_req_write (ilv_req_write),
    .ilv_req_addr  (ilv_req_addr),
    .ilv_req_wdata (ilv_req_wdata),
    .ilv_rsp_valid (ilv_rsp_valid),
    .ilv_rsp_ready (ilv_rsp_ready),
    .ilv_rsp_data  (ilv_rsp_data),
    .ptm_valid     (ptm_valid),
    .ptm_ready     (ptm_ready),
    .ptm_data      (ptm_data),
    .ptm_line      (ptm_line),
    .ptm_path      (ptm_path),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data)
  );

  // checker state
  // A domain is armed by the first rising edge of its clock in reset. Before
  // that its flops still hold the simulator's start value.
  bit core_armed = 1'b0;
  bit ctl_armed = 1'b0;
  bit released = 1'b0;
  int core_samples = 0;
  int ctl_samples = 0;
  int reset_samples = 0;
  int run_core_cycles = 0;
  int unknown_count = 0;
  int active_count = 0;
  int messages = 0;
  string first_failure = "";
  realtime enable_time = -1.0;

  task automatic report(input string text);
    if (first_failure == "") first_failure = text;
    if (messages < MAX_MESSAGES) $display("xstate: %s", text);
    messages++;
  endtask

  // one output: never unknown once armed, zero while told to be inactive
  task automatic check_signal(input string name, input int width, input logic [7:0] value,
                              input bit armed, input bit inactive, input string edge_name);
    string text;
    string bits;
    if (!armed) return;
    bits = "";
    for (int i = width - 1; i >= 0; i--) bits = {bits, $sformatf("%b", value[i])};
    if ((^value) === 1'bx) begin
      unknown_count++;
      $sformat(text, "%s = %s at %t (%s), unknown", name, bits, $realtime, edge_name);
      report(text);
    end else if (inactive && value != 8'h00) begin
      active_count++;
      $sformat(text, "%s = %s at %t (%s), active in reset", name, bits, $realtime, edge_name);
      report(text);
    end
  endtask

  task automatic check_outputs(input string edge_name);
    bit core_in_reset;
    bit ctl_in_reset;
    core_in_reset = core_rst_n === 1'b0;
    ctl_in_reset = ctl_rst_n === 1'b0;
    if (core_in_reset || ctl_in_reset) reset_samples++;

    check_signal("tone_ready", 1, tone_ready, core_armed, core_in_reset, edge_name);
    check_signal("lkp_rsp_valid", 1, lkp_rsp_valid, core_armed, core_in_reset, edge_name);
    check_signal("ilv_enable", 1, ilv_enable, core_armed, core_in_reset, edge_name);
    check_signal("ilv_req_valid", 1, ilv_req_valid, core_armed, core_in_reset, edge_name);
    check_signal("ilv_rsp_ready", 1, ilv_rsp_ready, core_armed, core_in_reset, edge_name);
    check_signal("ptm_valid", 1, ptm_valid, core_armed, core_in_reset, edge_name);
    check_signal("ring_out_valid", 1, ring_out_valid, ctl_armed, ctl_in_reset, edge_name);
    check_signal("ring_out_first", 1, ring_out_first, ctl_armed, 1'b0, edge_name);
    check_signal("scan_out", 8, scan_out, core_armed && ctl_armed, 1'b0, edge_name);
  endtask

  // sampling on every edge of both clocks
  // Checks run in the active region of the edge, so they see the values from
  // before the edge's own updates.
  always @(posedge core_clk) begin
    check_outputs("core_clk rise");
    core_samples++;
    if (core_rst_n === 1'b0) core_armed = 1'b1;
    if (released) run_core_cycles++;
    if (released && enable_time < 0.0 && ilv_enable === 1'b1) enable_time = $realtime;
  end

  always @(negedge core_clk) begin
    check_outputs("core_clk fall");
    core_samples++;
  end

  always @(posedge ctl_clk) begin
    check_outputs("ctl_clk rise");
    ctl_samples++;
    if (ctl_rst_n === 1'b0) ctl_armed = 1'b1;
  end

  always @(negedge ctl_clk) begin
    check_outputs("ctl_clk fall");
    ctl_samples++;
  end

  // reset sequence
  // Both resets are low from time 0 and are released off the clock edges.
  realtime core_release_time;
  realtime ctl_release_time;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #3.1;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  end

  initial begin
    repeat (CTL_RESET_CYCLES) @(posedge ctl_clk);
    #7.9;
    ctl_rst_n = 1'b1;
    ctl_release_time = $realtime;
  end

  // run and summary
  initial begin
    string verdict;
    $timeformat(-9, 2, " ns", 0);
    wait (core_rst_n === 1'b1 && ctl_rst_n === 1'b1);
    released = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    #1;

    $display("xstate: core_rst_n low until %t, ctl_rst_n low until %t", core_release_time,
             ctl_release_time);
    $display("xstate: samples %0d on core_clk edges, %0d on ctl_clk edges, %0d with a reset low",
             core_samples, ctl_samples, reset_samples);
    $display("xstate: %0d core cycles checked after both releases", run_core_cycles);
    if (enable_time >= 0.0)
      $display("xstate: ilv_enable high from %t", enable_time);
    else
      $display("xstate: ilv_enable still low at the end");
    $display("xstate: end values tone_ready=%b lkp_rsp_valid=%b ilv_enable=%b ilv_req_valid=%b",
             tone_ready, lkp_rsp_valid, ilv_enable, ilv_req_valid);
    $display("xstate: end values ilv_rsp_ready=%b ptm_valid=%b ring_out_valid=%b ring_out_first=%b scan_out=%b",
             ilv_rsp_ready, ptm_valid, ring_out_valid, ring_out_first, scan_out);
    $display("xstate: %0d unknown samples, %0d active samples in reset", unknown_count, active_count);

    if (!core_armed || !ctl_armed) begin
      $display("XSTATE FAIL: a clock never ticked in reset");
    end else if (run_core_cycles < MIN_CORE_CYCLES) begin
      $display("XSTATE FAIL: only %0d core cycles after release", run_core_cycles);
    end else if (unknown_count + active_count > 0) begin
      $sformat(verdict, "%0d unknown, %0d active in reset, first: %s", unknown_count,
               active_count, first_failure);
      $display("XSTATE FAIL: %s", verdict);
    end else begin
      $display("XSTATE PASS");
    end
    $finish(0);
  end

endmodule
