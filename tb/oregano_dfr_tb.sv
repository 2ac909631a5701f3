`timescale 1ns/1ps

module oregano_dfr_tb;

  localparam int MAX_TONES    = 16384;
  localparam int MAX_LOOKUPS  = 16384;
  localparam int MAX_OPS      = 4096;
  localparam int MAX_EXPECTED = 65536;
  localparam int NO_SLOT      = 32'h7fff_ffff;

  // op kinds
  localparam logic [7:0] K_ACCESS = 8'h00;
  localparam logic [7:0] K_FORWARD = 8'h01;
  localparam logic [7:0] K_SILENT = 8'h02;
  localparam logic [7:0] K_PARTIAL = 8'h03;
  localparam logic [7:0] K_CUT = 8'h04;
  localparam logic [7:0] K_STRAY = 8'h05;
  localparam logic [7:0] K_CORE_RESET = 8'h10;
  localparam logic [7:0] K_CORE_RESET_IN_ACCESS = 8'h11;
  localparam logic [7:0] K_CORE_RELEASE = 8'h12;
  localparam logic [7:0] K_CORE_PULSE_IN_ACCESS = 8'h13;
  localparam logic [7:0] K_CTL_RESET = 8'h14;
  localparam logic [7:0] K_CTL_RESET_IN_ACCESS = 8'h15;
  localparam logic [7:0] K_WAIT_DRAIN = 8'h20;
  localparam logic [7:0] K_WAIT = 8'h21;
  localparam logic [7:0] K_WAIT_IDLE = 8'h22;
  localparam logic [7:0] K_PTM_HOLD = 8'h23;
  localparam logic [7:0] K_PTM_FREE = 8'h24;
  localparam logic [7:0] K_TONE_RATE = 8'h25;

  // op flags
  localparam int F_ERR_ANY = 0;
  localparam int F_ALT = 1;
  localparam int F_NOWAIT = 2;
  localparam int F_FIRST = 3;
  localparam int F_SEG = 4;
  localparam int F_NOFREEZE = 5;
  localparam int F_PRESENT = 6;
  localparam int F_BYPASS = 7;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  bit   core_power_on = 1'b1;
  bit   ctl_power_on = 1'b1;
  real  period_ns = 12.5;

  // ports
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        tone_valid = 1'b0;
  logic        tone_ready;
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
  logic        lkp_rsp_valid;
  logic [3:0]  lkp_rsp_bits;
  logic [11:0] lkp_rsp_gain;
  logic        ilv_enable;
  logic        ilv_req_valid;
  logic        ilv_req_ready = 1'b0;
  logic        ilv_req_write;
  logic [17:0] ilv_req_addr;
  logic [7:0]  ilv_req_wdata;
  logic        ilv_rsp_valid = 1'b0;
  logic        ilv_rsp_ready;
  logic [7:0]  ilv_rsp_data = '0;
  logic        ptm_valid;
  logic        ptm_ready = 1'b0;
  logic [7:0]  ptm_data;
  logic [1:0]  ptm_line;
  logic        ptm_path;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

  oregano_dfr dut (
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

  // case files
  string       test_name;
  string       folder;
  logic [31:0] sizes [0:15];
  logic [67:0] tone_mem [0:MAX_TONES-1];
  logic [63:0] lookup_mem [0:MAX_LOOKUPS-1];
  logic [295:0] ring_mem [0:MAX_OPS-1];
  logic [23:0] expected_mem [0:MAX_EXPECTED-1];
  int n_tones;
  int n_lookups;
  int n_ops;
  int n_expected;
  int seed_value;
  int latency_min;
  int latency_max;
  int req_stall;
  int rsp_stall;
  int ptm_stall;
  int ptm_blackout_start;
  int ptm_blackout_length;
  int ilv_blackout_start;
  int ilv_blackout_length;
  int figure_run;
  int watchdog;
  bit ptm_hold = 1'b0;
  int ptm_pass = 0;
  bit loaded = 1'b0;

  // shared state
  int  cycle = 0;
  int  ctl_cycle = 0;
  bit  slots_running = 1'b0;
  int  slot_now = 0;
  int  slot_timer = 0;
  int  next_op_slot = NO_SLOT;
  bit  next_op_nofreeze = 1'b0;
  int  tone_cursor_slot = NO_SLOT;
  int  phase_now = 0;
  int  tone_ptr = 0;
  int  lookup_ptr = 0;
  int  lookups_in_flight = 0;

  // reset bookkeeping (core domain)
  bit  core_rst_seen = 1'b0;
  int  release_edge = -1000;
  bit  reset_pending = 1'b0;
  bit  special_tone = 1'b0;
  logic [1:0]  special_line;
  logic [9:0]  special_index;
  logic [14:0] special_bits;
  bit  special_lookup = 1'b0;
  logic [1:0]  special_lookup_line;
  logic [9:0]  special_lookup_tone;
  logic [3:0]  special_lookup_bits;
  logic [11:0] special_lookup_gain;
  bit  x_check_on = 1'b0;

  // With test_mode high the pin drives the reset directly, so the core leaves reset before
  // edge 1 instead of after edge 2, and every timing below moves two edges earlier.
  bit  bypass = 1'b0;
  bit  release_next = 1'b0;

  // lookup expectations by sample edge
  bit          lk_exp_valid [0:7];
  logic [3:0]  lk_exp_bits [0:7];
  logic [11:0] lk_exp_gain [0:7];
  logic [1:0]  lk_exp_line [0:7];
  logic [9:0]  lk_exp_tone [0:7];

  // expected octets, grouped by path
  int path_index [0:MAX_EXPECTED-1];
  int path_start [8];
  int path_size [8];
  int path_pos [8];
  int path_seg [8];

  // throughput
  longint bits_accepted = 0;
  int first_offer = -1;
  int last_accept = -1;
  int first_offer_ns = 0;
  int last_accept_ns = 0;

  // tone rate of one slot
  int rate_slot = NO_SLOT;
  int rate_tones = 0;
  int rate_first = 0;
  int rate_last = 0;

  // interleave memory model
  logic [7:0] ilv_mem [0:262143];
  logic [7:0] rsp_data_q [0:63];
  int rsp_due_q [0:63];
  int rsp_head = 0;
  int rsp_count = 0;
  int rsp_last_due = 0;
  int reads_outstanding = 0;

  // ring expectations
  logic [63:0] rx_bytes [0:15];
  logic [63:0] rx_mask [0:15];
  logic [31:0] rx_alt [0:15];
  logic [7:0]  rx_flags [0:15];
  bit          rx_forward [0:15];
  int          rx_length [0:15];
  int          rx_deadline [0:15];
  int          rx_head = 0;
  int          rx_count = 0;
  logic [63:0] last_answer = '0;

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (core cycle %0d, ctl cycle %0d, %0t)", message, cycle, ctl_cycle, $realtime);
    $finish;
  endtask

  // record fields
  function automatic int tone_slot(int i);
    return int'(tone_mem[i][67:44]);
  endfunction

  function automatic int tone_phase(int i);
    return int'(tone_mem[i][43:40]);
  endfunction

  function automatic int lookup_slot(int i);
    return int'(lookup_mem[i][63:40]);
  endfunction

  function automatic int lookup_phase(int i);
    return int'(lookup_mem[i][39:36]);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #25.0 ctl_clk = ~ctl_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ctl_clk) ctl_cycle <= ctl_cycle + 1;

  // load the case
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "sizes.hex"}, sizes);
    n_tones = int'(sizes[0]);
    n_lookups = int'(sizes[1]);
    n_ops = int'(sizes[2]);
    n_expected = int'(sizes[3]);
    seed_value = int'(sizes[4]);
    latency_min = int'(sizes[5]);
    latency_max = int'(sizes[6]);
    req_stall = int'(sizes[7]);
    rsp_stall = int'(sizes[8]);
    ptm_stall = int'(sizes[9]);
    ptm_blackout_start = int'(sizes[10]);
    ptm_blackout_length = int'(sizes[11]);
    ilv_blackout_start = int'(sizes[12]);
    ilv_blackout_length = int'(sizes[13]);
    figure_run = int'(sizes[14]);
    watchdog = int'(sizes[15]);
    if (n_tones > MAX_TONES || n_lookups > MAX_LOOKUPS || n_ops > MAX_OPS || n_expected > MAX_EXPECTED)
      fail("case larger than the bench's arrays");
    if (n_ops == 0) fail($sformatf("case %s has no ring operations (missing files?)", test_name));
    if (n_tones > 0) $readmemh({folder, "tones.hex"}, tone_mem);
    if (n_lookups > 0) $readmemh({folder, "lookups.hex"}, lookup_mem);
    $readmemh({folder, "ring.hex"}, ring_mem);
    for (int i = 0; i < n_ops; i++)
      if (ring_mem[i][271:264] == K_TONE_RATE) rate_slot = int'(ring_mem[i][223:200]);
    if (n_expected > 0) $readmemh({folder, "expected.hex"}, expected_mem);
    random_state = 32'h9e37_79b9 ^ seed_value;
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) begin
      path_size[i] = 0;
      path_seg[i] = 0;
      lk_exp_valid[i] = 1'b0;
    end
    for (int i = 0; i < n_expected; i++) path_size[expected_mem[i][11:8]]++;
    path_start[0] = 0;
    for (int i = 1; i < 8; i++) path_start[i] = path_start[i - 1] + path_size[i - 1];
    for (int i = 0; i < 8; i++) path_pos[i] = 0;
    for (int i = 0; i < n_expected; i++) begin
      path_index[path_start[expected_mem[i][11:8]] + path_pos[expected_mem[i][11:8]]] = i;
      path_pos[expected_mem[i][11:8]]++;
    end
    for (int i = 0; i < 8; i++) path_pos[i] = 0;
    for (int i = 0; i < 262144; i++) ilv_mem[i] = 8'h00;
    $display("case %s: %0d tones, %0d lookups, %0d ring operations, %0d expected octets",
             test_name, n_tones, n_lookups, n_ops, n_expected);
    loaded = 1'b1;
  end

  // octet checker
  task automatic switch_segment(int p);
    while (path_pos[p] < path_size[p]
           && int'(expected_mem[path_index[path_start[p] + path_pos[p]]][23:16]) <= path_seg[p]) begin
      if (expected_mem[path_index[path_start[p] + path_pos[p]]][12])
        fail($sformatf("path %0d: %0d octets of segment %0d never arrived", p,
                       path_size[p] - path_pos[p], path_seg[p]));
      path_pos[p]++;
    end
    path_seg[p]++;
  endtask

  task automatic check_octet(int p, logic [7:0] data);
    int entry;
    if (path_pos[p] >= path_size[p])
      fail($sformatf("path %0d: unexpected octet %02h after all expected ones", p, data));
    entry = path_index[path_start[p] + path_pos[p]];
    if (int'(expected_mem[entry][23:16]) != path_seg[p])
      fail($sformatf("path %0d: octet %02h arrived where none is expected in segment %0d", p, data, path_seg[p]));
    if (expected_mem[entry][7:0] !== data)
      fail($sformatf("path %0d: octet %0d is %02h, expected %02h", p, path_pos[p], data, expected_mem[entry][7:0]));
    path_pos[p]++;
  endtask

  function automatic bit all_delivered();
    bit done;
    int i;
    done = 1'b1;
    for (int p = 0; p < 8; p++) begin
      i = path_pos[p];
      while (i < path_size[p] && int'(expected_mem[path_index[path_start[p] + i]][23:16]) <= path_seg[p]) begin
        if (expected_mem[path_index[path_start[p] + i]][12]) done = 1'b0;
        i++;
      end
    end
    return done;
  endfunction

  task automatic report_progress();
    $display("progress: %0d of %0d tones, %0d of %0d lookups, %0d lookups in flight", tone_ptr, n_tones, lookup_ptr,
             n_lookups, lookups_in_flight);
    for (int p = 0; p < 8; p++) begin
      int left;
      left = 0;
      for (int i = path_pos[p]; i < path_size[p]; i++)
        if (int'(expected_mem[path_index[path_start[p] + i]][23:16]) == path_seg[p]) left++;
      $display("progress: path %0d segment %0d, %0d octets taken, %0d left in the segment", p, path_seg[p], path_pos[p],
               left);
    end
  endtask

  function automatic bit traffic_done();
    return tone_ptr >= n_tones && lookup_ptr >= n_lookups && lookups_in_flight == 0 && all_delivered();
  endfunction

  function automatic bit traffic_done_before(int slot);
    return tone_cursor_slot >= slot && (lookup_ptr >= n_lookups || lookup_slot(lookup_ptr) >= slot)
           && lookups_in_flight == 0 && all_delivered();
  endfunction

  // core domain: slots, tone and lookup sources, memory, sink, checks
  always @(posedge core_clk) begin
    bit in_reset;
    bit reset_window;
    int e;
    int p;
    if (loaded) begin
      in_reset = (core_rst_n == 1'b0);

      // reset detection
      if (in_reset && !core_rst_seen) begin
        core_rst_seen = 1'b1;
        for (int i = 0; i < 8; i++) lk_exp_valid[i] = 1'b0;
        lookups_in_flight = 0;
        if (reset_pending) begin
          reset_pending = 1'b0;
          phase_now++;
          for (int i = 0; i < 8; i++) switch_segment(i);
        end
      end
      if (!in_reset && core_rst_seen) begin
        core_rst_seen = 1'b0;
        release_edge = cycle;
      end
      e = cycle - release_edge;
      if (bypass)
        reset_window = in_reset && !release_next;
      else
        reset_window = in_reset || e <= 0;

      // A simulation that starts with random register values gives the synchronized reset no
      // falling edge, so the first edge of the power-on reset is where reset acts, not where it is judged.
      if (in_reset && core_power_on) begin
        core_power_on = 1'b0;
      end else if (in_reset) begin
        if (tone_ready !== 1'b0) fail("tone_ready is not 0 in core reset");
        if (lkp_rsp_valid !== 1'b0) fail("lookup response in core reset");
        if (ilv_enable !== 1'b0) fail("ilv_enable is not 0 in core reset");
        if (ilv_req_valid !== 1'b0) fail("ilv request in core reset");
        if (ilv_rsp_ready !== 1'b0) fail("ilv_rsp_ready is not 0 in core reset");
        if (ptm_valid !== 1'b0) fail("ptm_valid is not 0 in core reset");
      end
      if (!in_reset && e >= 0 && e < (bypass ? 16 : 18) && ilv_enable !== 1'b0)
        fail($sformatf("ilv_enable high %0d edges after the reset pin rose%s", e + 1, bypass ? " (test_mode 1)" : ""));
      if (!in_reset && e == (bypass ? 16 : 18) && ilv_enable !== 1'b1)
        fail($sformatf("ilv_enable did not rise at edge %0d after the reset pin rose%s", bypass ? 16 : 18,
                       bypass ? " (test_mode 1)" : ""));
      if (!in_reset && e >= 0 && e <= (bypass ? 0 : 2) && tone_ready !== 1'b0)
        fail("tone_ready high before the first edge that samples inputs after reset");
      if (x_check_on && !in_reset) begin
        if ($isunknown(tone_ready) || $isunknown(lkp_rsp_valid) || $isunknown(ilv_enable) || $isunknown(ilv_req_valid)
            || $isunknown(ilv_rsp_ready) || $isunknown(ptm_valid))
          fail($sformatf("a control output of the core is unknown: tone_ready %b lkp_rsp_valid %b ilv_enable %b ilv_req_valid %b ilv_rsp_ready %b ptm_valid %b",
                         tone_ready, lkp_rsp_valid, ilv_enable, ilv_req_valid, ilv_rsp_ready, ptm_valid));
      end

      // slot clock
      if (slots_running) begin
        if (slot_timer == 4) begin
          if (slot_now < next_op_slot || next_op_nofreeze || tone_cursor_slot < next_op_slot) begin
            slot_now++;
            slot_timer = 0;
          end
        end else begin
          slot_timer++;
        end
      end

      // lookup responses
      if (lk_exp_valid[cycle % 8]) begin
        if (lkp_rsp_valid !== 1'b1)
          fail($sformatf("no lookup response 4 cycles after the request (line %0d tone %0d)",
                         lk_exp_line[cycle % 8], lk_exp_tone[cycle % 8]));
        if (lkp_rsp_bits !== lk_exp_bits[cycle % 8] || lkp_rsp_gain !== lk_exp_gain[cycle % 8])
          fail($sformatf("lookup line %0d tone %0d answered b=%0d g=%03h, expected b=%0d g=%03h",
                         lk_exp_line[cycle % 8], lk_exp_tone[cycle % 8], lkp_rsp_bits, lkp_rsp_gain,
                         lk_exp_bits[cycle % 8], lk_exp_gain[cycle % 8]));
        lk_exp_valid[cycle % 8] = 1'b0;
        lookups_in_flight--;
      end else if (lkp_rsp_valid !== 1'b0) begin
        fail("lookup response without a request 4 cycles before");
      end

      // tone transfer
      if (tone_valid && tone_ready) begin
        if (in_reset) fail("tone taken in core reset");
        if (special_tone) begin
          special_tone = 1'b0;
        end else begin
          bits_accepted += tone_mem[tone_ptr][39:36];
          last_accept = cycle;
          last_accept_ns = int'($realtime);
          if (tone_slot(tone_ptr) == rate_slot) begin
            if (rate_tones == 0) rate_first = cycle;
            rate_last = cycle;
            rate_tones++;
          end
          tone_ptr++;
        end
      end
      while (tone_ptr < n_tones && tone_phase(tone_ptr) < phase_now) tone_ptr++;
      tone_cursor_slot = tone_ptr < n_tones ? tone_slot(tone_ptr) : NO_SLOT;

      // tone offer (an offer stays until taken, and a reset withdraws it)
      if (tone_valid && !tone_ready && !in_reset && (special_tone || tone_ptr < n_tones)) begin
        // keep the offer
      end else if (special_tone) begin
        tone_valid <= 1'b1;
        tone_line <= special_line;
        tone_index <= special_index;
        tone_sync <= 1'b0;
        tone_flip <= special_bits[14];
        tone_sync_number <= special_bits[13:12];
        tone_bits <= special_bits;
      end else if (!in_reset && slots_running && tone_ptr < n_tones && tone_phase(tone_ptr) == phase_now
                   && tone_slot(tone_ptr) <= slot_now) begin
        tone_valid <= 1'b1;
        tone_line <= tone_mem[tone_ptr][33:32];
        tone_index <= tone_mem[tone_ptr][25:16];
        tone_sync <= tone_mem[tone_ptr][28];
        // without the marker the flag and the number carry bits of the tone, which the block must ignore
        if (tone_mem[tone_ptr][28]) begin
          tone_flip <= tone_mem[tone_ptr][29];
          tone_sync_number <= tone_mem[tone_ptr][31:30];
        end else begin
          tone_flip <= tone_mem[tone_ptr][14];
          tone_sync_number <= tone_mem[tone_ptr][13:12];
        end
        tone_bits <= tone_mem[tone_ptr][14:0];
        if (first_offer < 0) begin
          first_offer = cycle + 1;
          first_offer_ns = int'($realtime);
        end
      end else begin
        tone_valid <= 1'b0;
      end
      if (in_reset && !special_tone) tone_valid <= 1'b0;

      // lookup requests, sampled by the block at the next edge and answered at the fifth
      while (lookup_ptr < n_lookups && lookup_phase(lookup_ptr) < phase_now) lookup_ptr++;
      lkp_valid <= 1'b0;
      lkp_sync <= 1'b0;
      if (special_lookup && (bypass ? release_next : e == 1)) begin
        special_lookup = 1'b0;
        lkp_valid <= 1'b1;
        lkp_line <= special_lookup_line;
        lkp_tone <= special_lookup_tone;
        lk_exp_valid[(cycle + 5) % 8] = 1'b1;
        lk_exp_bits[(cycle + 5) % 8] = special_lookup_bits;
        lk_exp_gain[(cycle + 5) % 8] = special_lookup_gain;
        lk_exp_line[(cycle + 5) % 8] = special_lookup_line;
        lk_exp_tone[(cycle + 5) % 8] = special_lookup_tone;
        lookups_in_flight++;
      end else if (reset_window) begin
        if (chance(50)) begin
          lkp_valid <= 1'b1;
          lkp_line <= 2'(next_random());
          lkp_tone <= 10'(next_random());
        end
      end else if (slots_running && lookup_ptr < n_lookups && lookup_phase(lookup_ptr) == phase_now
                   && lookup_slot(lookup_ptr) <= slot_now && tone_cursor_slot >= lookup_slot(lookup_ptr)) begin
        lkp_valid <= 1'b1;
        lkp_line <= lookup_mem[lookup_ptr][33:32];
        lkp_tone <= lookup_mem[lookup_ptr][25:16];
        lkp_sync <= lookup_mem[lookup_ptr][28];
        if (lookup_mem[lookup_ptr][28]) begin
          lkp_flip <= lookup_mem[lookup_ptr][29];
          lkp_sync_number <= lookup_mem[lookup_ptr][31:30];
        end else begin
          lkp_flip <= lookup_mem[lookup_ptr][4];
          lkp_sync_number <= lookup_mem[lookup_ptr][3:2];
        end
        lk_exp_valid[(cycle + 5) % 8] = 1'b1;
        lk_exp_bits[(cycle + 5) % 8] = lookup_mem[lookup_ptr][15:12];
        lk_exp_gain[(cycle + 5) % 8] = lookup_mem[lookup_ptr][11:0];
        lk_exp_line[(cycle + 5) % 8] = lookup_mem[lookup_ptr][33:32];
        lk_exp_tone[(cycle + 5) % 8] = lookup_mem[lookup_ptr][25:16];
        lookups_in_flight++;
        lookup_ptr++;
      end

      // interleave memory
      if (ilv_enable !== 1'b1) begin
        if (!in_reset && ilv_req_valid === 1'b1) fail("ilv request while ilv_enable is low");
        if (!in_reset && ilv_rsp_ready === 1'b1) fail("ilv_rsp_ready high while ilv_enable is low");
        rsp_count = 0;
        reads_outstanding = 0;
        ilv_rsp_valid <= 1'b0;
        ilv_req_ready <= 1'b0;
      end else begin
        if (ilv_rsp_valid && ilv_rsp_ready) begin
          rsp_head = (rsp_head + 1) % 64;
          rsp_count--;
          reads_outstanding--;
        end
        if (ilv_req_valid === 1'b1 && ilv_req_ready) begin
          if ((^{ilv_req_write, ilv_req_addr}) === 1'bx) fail("unknown ilv request");
          if (ilv_req_write) begin
            ilv_mem[ilv_req_addr] = ilv_req_wdata;
          end else begin
            int due;
            due = cycle + latency_min + int'(next_random() % (latency_max - latency_min + 1));
            if (due < rsp_last_due) due = rsp_last_due;
            rsp_last_due = due;
            rsp_data_q[(rsp_head + rsp_count) % 64] = ilv_mem[ilv_req_addr];
            rsp_due_q[(rsp_head + rsp_count) % 64] = due;
            rsp_count++;
            reads_outstanding++;
            if (reads_outstanding > 8) fail("more than eight ilv reads outstanding");
          end
        end
        if (first_offer >= 0 && cycle - first_offer >= ilv_blackout_start
            && cycle - first_offer < ilv_blackout_start + ilv_blackout_length)
          ilv_req_ready <= 1'b0;
        else
          ilv_req_ready <= !chance(req_stall);
        if (ilv_rsp_valid && !ilv_rsp_ready) begin
          // keep the offer
        end else if (rsp_count > 0 && rsp_due_q[rsp_head] <= cycle + 1 && !chance(rsp_stall)) begin
          ilv_rsp_valid <= 1'b1;
          ilv_rsp_data <= rsp_data_q[rsp_head];
        end else begin
          ilv_rsp_valid <= 1'b0;
        end
      end

      // octet sink
      if (ptm_valid === 1'b1 && ptm_ready) begin
        if ((^{ptm_line, ptm_path, ptm_data}) === 1'bx) fail("unknown ptm octet");
        p = 2 * int'(ptm_line) + int'(ptm_path);
        check_octet(p, ptm_data);
        if (ptm_pass > 0) ptm_pass--;
      end
      if (ptm_hold)
        ptm_ready <= ptm_pass > 0;
      else if (first_offer >= 0 && cycle - first_offer >= ptm_blackout_start
          && cycle - first_offer < ptm_blackout_start + ptm_blackout_length)
        ptm_ready <= 1'b0;
      else
        ptm_ready <= !chance(ptm_stall);

      if (watchdog > 0 && cycle > watchdog) begin
        report_progress();
        fail("watchdog: the run did not finish");
      end
    end
  end

  // ring output monitor
  logic [7:0] out_bytes [0:7];
  int out_count = 0;
  int out_start = 0;

  task automatic ring_packet_done(int length, int last);
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] mask;
    bit error_flag;
    got = '0;
    for (int i = 0; i < 8; i++) got = {got[55:0], i < length ? out_bytes[i] : 8'h00};
    if (rx_count == 0) fail($sformatf("unexpected ring packet %016h (%0d bytes)", got, length));
    want = rx_bytes[rx_head];
    mask = rx_mask[rx_head];
    if (rx_forward[rx_head]) begin
      if (length != rx_length[rx_head])
        fail($sformatf("forwarded packet has %0d bytes, expected %0d", length, rx_length[rx_head]));
      if (out_start != rx_deadline[rx_head])
        fail($sformatf("forwarded packet left at ctl cycle %0d, expected %0d", out_start, rx_deadline[rx_head]));
      if (got !== want) fail($sformatf("forwarded packet %016h, expected %016h", got, want));
    end else begin
      if (length != 8) fail($sformatf("answer cut after %0d bytes", length));
      if (last > rx_deadline[rx_head])
        fail($sformatf("answer's last byte at ctl cycle %0d, allowed up to %0d", last, rx_deadline[rx_head]));
      error_flag = got[54];
      if (rx_flags[rx_head][F_ERR_ANY]) begin
        if (((got ^ want) & mask & 64'hffbf_ffff_0000_0000) !== 64'h0)
          fail($sformatf("answer %016h, expected %016h (error flag free)", got, want));
        if (!error_flag || want[48]) begin
          if (((got ^ want) & mask & 64'h0000_0000_ffff_ffff) !== 64'h0
              && !(rx_flags[rx_head][F_ALT] && ((got ^ {want[63:32], rx_alt[rx_head]}) & mask) === 64'h0))
            fail($sformatf("answer %016h, expected data %08h%s", got, want[31:0],
                           rx_flags[rx_head][F_ALT] ? $sformatf(" or %08h", rx_alt[rx_head]) : ""));
        end
      end else if (((got ^ want) & mask) !== 64'h0
                   && !(rx_flags[rx_head][F_ALT] && ((got ^ {want[63:32], rx_alt[rx_head]}) & mask) === 64'h0)) begin
        fail($sformatf("answer %016h, expected %016h under mask %016h%s", got, want, mask,
                       rx_flags[rx_head][F_ALT] ? $sformatf(" or data %08h", rx_alt[rx_head]) : ""));
      end
    end
    last_answer = got;
    rx_head = (rx_head + 1) % 16;
    rx_count--;
  endtask

  always @(posedge ctl_clk) begin
    if (loaded) begin
      if (ctl_rst_n == 1'b0 && ctl_power_on) begin
        ctl_power_on = 1'b0;
        out_count = 0;
      end else if (ctl_rst_n == 1'b0) begin
        if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) fail("ring output active in control reset");
        out_count = 0;
      end else if (ring_out_valid === 1'b1) begin
        if ((^{ring_out_first, ring_out_data}) === 1'bx) fail("unknown ring output");
        if (ring_out_first) begin
          if (out_count != 0) ring_packet_done(out_count, ctl_cycle - 1);
          out_count = 0;
          out_start = ctl_cycle;
        end else if (out_count == 0) begin
          fail("ring byte without first outside a packet");
        end
        out_bytes[out_count] = ring_out_data;
        out_count++;
        if (out_count == 8) begin
          ring_packet_done(8, ctl_cycle);
          out_count = 0;
        end
      end else begin
        if (ring_out_valid !== 1'b0 && x_check_on) fail("ring_out_valid unknown");
        if (out_count != 0) ring_packet_done(out_count, ctl_cycle - 1);
        out_count = 0;
      end
      if (rx_count > 0 && out_count == 0 && ctl_cycle > rx_deadline[rx_head])
        fail($sformatf("no ring packet by ctl cycle %0d", rx_deadline[rx_head]));
    end
  end

  // ring controller
  logic [295:0] op;
  logic [7:0]   op_kind;
  logic [7:0]   op_flags;
  logic [31:0]  op_arg;
  logic [63:0]  op_send;
  int           op_slot;
  int           last_start = -1000;
  bit           spacing_free = 1'b1;
  int           first_wait = 0;
  bit           chained = 1'b0;

  task automatic expect_packet(bit forward, logic [63:0] bytes, logic [63:0] mask, logic [31:0] alt,
                               logic [7:0] flags, int length, int deadline);
    int i;
    if (rx_count == 16) fail("too many ring expectations");
    i = (rx_head + rx_count) % 16;
    rx_forward[i] = forward;
    rx_bytes[i] = bytes;
    rx_mask[i] = mask;
    rx_alt[i] = alt;
    rx_flags[i] = flags;
    rx_length[i] = length;
    rx_deadline[i] = deadline;
    rx_count++;
  endtask

  // the controller works 1 ns after the edges of ctl_clk, so ctl_cycle then numbers the next edge
  task automatic ctl_tick();
    @(posedge ctl_clk);
    #1.0;
  endtask

  task automatic drive_byte(bit first, logic [7:0] data);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = data;
    ctl_tick();
  endtask

  task automatic drive_idle();
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // on return the edge that sampled the last byte has just passed
  task automatic send_bytes(logic [63:0] bytes, int count, bit with_first);
    for (int i = 0; i < count; i++) drive_byte(with_first && i == 0, bytes[63 - 8 * i -: 8]);
    drive_idle();
  endtask

  task automatic wait_ctl(int count);
    repeat (count) ctl_tick();
  endtask

  task automatic wait_answers(int limit);
    int start;
    start = ctl_cycle;
    while (rx_count > 0) begin
      ctl_tick();
      if (ctl_cycle - start > limit) fail("ring answer wait timed out");
    end
  endtask

  task automatic assert_core_reset();
    reset_pending = 1'b1;
    core_rst_n = 1'b0;
    #0.5;
    if (tone_ready !== 1'b0 || lkp_rsp_valid !== 1'b0 || ilv_enable !== 1'b0 || ilv_req_valid !== 1'b0
        || ilv_rsp_ready !== 1'b0 || ptm_valid !== 1'b0)
      fail("core outputs not 0 right after the reset assertion");
  endtask

  task automatic assert_ctl_reset();
    ctl_rst_n = 1'b0;
    #0.5;
    if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) fail("ring output not 0 right after the reset assertion");
  endtask

  // the synchronizer samples the pin high at the next edge, and the block takes inputs from the third
  task automatic release_ctl_reset();
    ctl_tick();
    ctl_rst_n = 1'b1;
    first_wait = 2;
    spacing_free = 1'b1;
  endtask

  task automatic wait_start();
    int start;
    start = ctl_cycle;
    if (op_flags[F_FIRST]) begin
      wait_ctl(first_wait);
      first_wait = 0;
      return;
    end
    first_wait = 0;
    if (chained) return;
    forever begin
      ctl_tick();
      if (slot_now >= op_slot && (op_flags[F_NOFREEZE] || tone_cursor_slot >= op_slot)
          && (spacing_free || ctl_cycle - last_start >= 40) && rx_count == 0)
        break;
      if (ctl_cycle - start > 400000) fail($sformatf("ring operation at slot %0d never started", op_slot));
    end
  endtask

  task automatic mark_started(int index, bit packet);
    if (index + 1 < n_ops) begin
      next_op_slot = int'(ring_mem[index + 1][295:272]);
      next_op_nofreeze = ring_mem[index + 1][261];
    end else begin
      next_op_slot = NO_SLOT;
      next_op_nofreeze = 1'b1;
    end
    if (packet) begin
      if (!spacing_free && ctl_cycle - last_start < 40) fail("ring packets closer than 40 cycles");
      last_start = ctl_cycle;
      spacing_free = 1'b0;
    end
  endtask

  task automatic segment_for_op();
    int address;
    int line;
    address = int'(op_send[47:32]);
    line = (address - 16'h0200) >> 6;
    switch_segment(2 * line);
    switch_segment(2 * line + 1);
  endtask

  task automatic run_op(int index);
    op = ring_mem[index];
    op_slot = int'(op[295:272]);
    op_kind = op[271:264];
    op_flags = op[263:256];
    op_arg = op[255:224];
    op_send = op[223:160];
    wait_start();
    mark_started(index, (op_kind <= K_STRAY || op_kind == K_CORE_RESET_IN_ACCESS || op_kind == K_CORE_PULSE_IN_ACCESS
                         || op_kind == K_CTL_RESET_IN_ACCESS)
                        && !chained);
    chained = 1'b0;
    case (op_kind)
      K_ACCESS, K_FORWARD, K_SILENT: begin
        if (op_flags[F_SEG]) segment_for_op();
        if (op_kind == K_ACCESS)
          expect_packet(1'b0, op[159:96], op[95:32], op[31:0], op_flags, 8, ctl_cycle + 7 + 28);
        else if (op_kind == K_FORWARD)
          expect_packet(1'b1, op[159:96], op[95:32], op[31:0], op_flags, op_arg[3:0] == 0 ? 8 : int'(op_arg[3:0]),
                        ctl_cycle + 3);
        send_bytes(op_send, op_kind == K_FORWARD && op_arg[3:0] != 0 ? int'(op_arg[3:0]) : 8, 1'b1);
        if (op_flags[F_NOWAIT]) begin
          wait_ctl(int'(op_arg[7:0]));
          chained = 1'b1;
        end else begin
          wait_answers(200);
        end
      end
      K_PARTIAL: begin
        send_bytes(op_send, int'(op_arg[3:0]), 1'b1);
      end
      K_CUT: begin
        send_bytes(op_send, int'(op_arg[3:0]), 1'b1);
        chained = 1'b1;
      end
      K_STRAY: begin
        send_bytes(op_send, int'(op_arg[3:0]), 1'b0);
      end
      K_CORE_RESET: begin
        int start;
        start = cycle;
        while (reads_outstanding < int'(op_arg[7:0])) begin
          @(posedge core_clk);
          if (cycle - start > 50000) fail("no interleave reads outstanding for the core reset");
        end
        #3.1;
        if (op_flags[F_BYPASS]) begin
          test_mode = 1'b1;
          bypass = 1'b1;
        end
        if (op_flags[F_PRESENT]) begin
          special_line = op_send[57:56];
          special_index = op_send[49:40];
          special_bits = op_send[38:24];
          special_tone = 1'b1;
        end
        assert_core_reset();
      end
      K_CORE_RESET_IN_ACCESS: begin
        expect_packet(1'b0, op[159:96], op[95:32], op[31:0], op_flags, 8, ctl_cycle + 7 + 28);
        send_bytes(op_send, 8, 1'b1);
        #(real'(op_arg[15:0]) - 1.0);
        assert_core_reset();
        wait_answers(200);
      end
      K_CORE_PULSE_IN_ACCESS: begin
        expect_packet(1'b0, op[159:96], op[95:32], op[31:0], op_flags, 8, ctl_cycle + 7 + 28);
        send_bytes(op_send, 8, 1'b1);
        #(real'(op_arg[15:0]) - 1.0);
        assert_core_reset();
        repeat (int'(op_arg[23:16])) #(period_ns);
        core_rst_n = 1'b1;
        wait_answers(200);
      end
      K_CORE_RELEASE: begin
        if (op_flags[F_PRESENT]) begin
          special_lookup_line = op_send[57:56];
          special_lookup_tone = op_send[49:40];
          special_lookup_bits = op[155:152];
          special_lookup_gain = {op[147:144], op[143:136]};
          special_lookup = 1'b1;
        end
        @(posedge core_clk);
        #1.0;
        if (op_flags[F_BYPASS]) begin
          // the lookup goes out at the last edge before the release and is sampled at edge 1
          release_next = 1'b1;
          @(posedge core_clk);
          #1.0;
          release_next = 1'b0;
        end
        core_rst_n = 1'b1;
        first_wait = 1;
        if (op_flags[F_BYPASS]) begin
          fork
            begin
              repeat (24) @(posedge core_clk);
              #1.0;
              test_mode = 1'b0;
              bypass = 1'b0;
            end
          join_none
        end
      end
      K_CTL_RESET: begin
        #16.0;
        assert_ctl_reset();
        rx_count = 0;
        drive_idle();
        if (op_flags[F_PRESENT]) begin
          ctl_tick();
          send_bytes(op_send, 8, 1'b1);
        end
        wait_ctl(int'(op_arg[15:0]));
        release_ctl_reset();
      end
      K_CTL_RESET_IN_ACCESS: begin
        send_bytes(op_send, 8, 1'b1);
        #(real'(op_arg[15:0]) - 1.0);
        assert_ctl_reset();
        drive_idle();
        wait_ctl(int'(op_arg[31:16]));
        release_ctl_reset();
      end
      K_WAIT_DRAIN: begin
        int start;
        start = ctl_cycle;
        while (!traffic_done_before(op_slot)) begin
          ctl_tick();
          if (ctl_cycle - start > int'(op_arg)) begin
            report_progress();
            fail("drain timed out: expected octets or lookups missing");
          end
        end
        wait_ctl(50);
      end
      K_WAIT: begin
        wait_ctl(int'(op_arg));
      end
      K_WAIT_IDLE: begin
        // read LINE_CTRL of the line until its idle bit is set
        int start;
        logic [15:0] address;
        start = ctl_cycle;
        address = 16'h0200 + 16'(op_arg[1:0]) * 16'h0040;
        forever begin
          while (!spacing_free && ctl_cycle - last_start < 40) ctl_tick();
          last_start = ctl_cycle;
          spacing_free = 1'b0;
          expect_packet(1'b0, {8'h00, 8'h80, address, 32'h0}, 64'hffff_ffff_0000_0000, '0, '0, 8, ctl_cycle + 7 + 28);
          send_bytes({8'h00, 8'h00, address, 32'h0}, 8, 1'b1);
          wait_answers(200);
          if (last_answer[1] === 1'b1) break;
          if (ctl_cycle - start > int'(op_arg[31:8])) fail($sformatf("line %0d never became idle", op_arg[1:0]));
        end
      end
      K_PTM_HOLD: begin
        ptm_pass = int'(op_arg[7:0]);
        ptm_hold = 1'b1;
      end
      K_PTM_FREE: begin
        ptm_hold = 1'b0;
        ptm_pass = 0;
      end
      K_TONE_RATE: begin
        real rate;
        if (rate_tones == 0) fail("no tone of the measured slot was taken");
        rate = real'(rate_tones) / real'(rate_last - rate_first + 1);
        $display("tone rate: %0d tones in %0d cycles, %0.3f tones per cycle", rate_tones, rate_last - rate_first + 1,
                 rate);
        if (rate * 1000.0 < real'(op_arg))
          fail($sformatf("tone rate %0.3f is below %0.3f tones per cycle", rate, real'(op_arg) / 1000.0));
      end
      default: fail($sformatf("unknown ring operation kind %02h", op_kind));
    endcase
  endtask

  // both resets fall at 1 ns so that their asynchronous assertion acts before the first edge
  initial begin
    #1.0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
  end

  initial begin
    real figure;
    wait (loaded);
    repeat (10) @(posedge ctl_clk);
    #1.0;
    ctl_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    x_check_on = 1'b1;
    wait_ctl(10);
    next_op_slot = n_ops > 0 ? int'(ring_mem[0][295:272]) : NO_SLOT;
    next_op_nofreeze = n_ops > 0 ? ring_mem[0][261] : 1'b1;
    slots_running = 1'b1;
    for (int i = 0; i < n_ops; i++) run_op(i);
    wait_answers(200);
    wait_ctl(20);
    if (!traffic_done()) fail("traffic not complete at the end of the run");
    for (int p = 0; p < 8; p++) begin
      if (path_pos[p] < path_size[p]
          && int'(expected_mem[path_index[path_start[p] + path_pos[p]]][23:16]) > path_seg[p])
        fail($sformatf("path %0d: a later segment was never reached", p));
    end
    $display("FIGURE cycles %0d", cycle);
    if (figure_run != 0) begin
      figure = real'(bits_accepted) / 8.0 * 1000.0 / real'(last_accept - first_offer + 1);
      $display("FIGURE throughput_bytes_per_kcycle %0.1f", figure);
      $display("FIGURE workload_start_ns %0d", first_offer_ns);
      $display("FIGURE workload_end_ns %0d", last_accept_ns);
      if (figure < 300.0) fail($sformatf("throughput %0.1f bytes per 1000 cycles is below 300", figure));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
