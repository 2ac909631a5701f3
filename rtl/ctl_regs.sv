module ctl_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              hs_req,
  input  logic              hs_write,
  input  logic [15:0]       hs_addr,
  input  logic [31:0]       hs_wdata,
  output logic              hs_ack,
  output logic [31:0]       hs_rdata,
  output logic              hs_err,
  input  logic              hs_core_reset,

  output logic [3:0]        cfg_line_up,
  input  logic [3:0]        line_busy,
  output logic [3:0][10:0]  cfg_num_tones,
  output logic [7:0][7:0]   cfg_rs_n,
  output logic [7:0][4:0]   cfg_rs_r,
  output logic [7:0][7:0]   cfg_ilv_d,
  output logic [7:0][17:0]  cfg_ilv_base,
  output logic [7:0][4:0]   cfg_oh_len,

  output logic              tm_req,
  output logic              tm_write,
  output logic [1:0]        tm_line,
  output logic [2:0]        tm_kind,
  output logic [8:0]        tm_word,
  output logic [31:0]       tm_wdata,
  input  logic              tm_done,
  input  logic              tm_err,
  input  logic [31:0]       tm_rdata,

  input  logic [3:0]        dropped_tone,
  input  logic [7:0]        rs_corrected,
  input  logic [7:0]        rs_failed,
  input  logic [7:0]        crc_error,
  input  logic [7:0]        oh_frame,
  input  logic              oh_wr_valid,
  input  logic [2:0]        oh_wr_path,
  input  logic [3:0]        oh_wr_index,
  input  logic [7:0]        oh_wr_data
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_LOCAL,
    ACCESS_TABLE,
    ACCESS_DONE
  } access_state_t;

  localparam logic [2:0] TM_TABLE        = 3'd0;
  localparam logic [2:0] TM_SHADOW_L     = 3'd1;
  localparam logic [2:0] TM_COMMIT       = 3'd2;
  localparam logic [2:0] TM_TABLE_STATUS = 3'd3;
  localparam logic [2:0] TM_ACTIVE_L     = 3'd4;
  localparam logic [2:0] TM_SCAN_SUM     = 3'd5;

  // a line is idle once it is down and none of its data is left in the block
  logic [3:0] line_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_idle <= '1;
    end else begin
      line_idle <= ~cfg_line_up & ~line_busy;
    end
  end

  // request from the ring
  logic          req_sync;
  access_state_t state;

  sync_2ff u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (req_sync)
  );

  // After a core reset the node may still hold a request that it raised before it saw the reset.
  // The core arms only once the node's view of the reset has risen and fallen again, since by then
  // the node has ended that access with the error status. Any request found up after that is new.
  // The answer registers are not touched, because the node may still be taking the last answer.
  logic node_saw_reset;
  logic reset_seen;
  logic armed;

  sync_2ff u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_core_reset),
    .q    (node_saw_reset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b0;
      armed      <= 1'b0;
    end else begin
      if (node_saw_reset) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && !node_saw_reset) begin
        armed <= 1'b1;
      end
    end
  end

  wire capture = state == ACCESS_IDLE && req_sync && armed;

  logic        access_clk;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hs_write;
    access_addr  <= hs_addr;
    access_wdata <= hs_wdata;
  end

  // address decode
  wire [1:0] line       = access_addr[7:6];
  wire [2:0] path       = access_addr[7:5];
  wire [3:0] index      = access_addr[3:0];
  wire       line_space = access_addr[15:8] == 8'h02;
  wire       line_block = line_space && access_addr[5:4] == 2'b00;
  wire       path_block = line_space && (access_addr[5] ^ access_addr[4]);
  wire       table_word = access_addr[15:11] == 5'b01000;
  wire       line_is_up = cfg_line_up[line];
  wire       line_fixed = line_is_up || !line_idle[line];

  // field ranges; a write outside them is refused
  wire [10:0] tones_value  = access_wdata[10:0];
  wire        tones_legal  = tones_value != 11'd0 && tones_value <= 11'd1024;
  logic       field_legal;

  always_comb begin
    case (index)
      4'h0:    field_legal = access_wdata[7:0] >= 8'd2;
      4'h1:    field_legal = !access_wdata[0] && access_wdata[4:0] <= 5'd16;
      4'h2:    field_legal = access_wdata[7:0] != 8'd0 && access_wdata[7:0] <= 8'd64;
      4'h4:    field_legal = access_wdata[4:0] >= 5'd2 && access_wdata[4:0] <= 5'd16;
      default: field_legal = 1'b1;
    endcase
  end

  logic       decode_error;
  logic       decode_table;
  logic       decode_write;
  logic [2:0] decode_kind;

  always_comb begin
    decode_error = 1'b1;
    decode_table = 1'b0;
    decode_write = 1'b0;
    decode_kind  = TM_TABLE;
    if (table_word) begin
      decode_error = 1'b0;
      decode_table = 1'b1;
    end else if (line_block) begin
      case (index)
        4'h0: begin
          decode_error = access_write && access_wdata[0] && !line_is_up && !line_idle[line];
          decode_write = access_write && !decode_error;
        end
        4'h1: begin
          decode_error = access_write && (line_is_up || !tones_legal);
          decode_write = access_write && !line_is_up && tones_legal;
        end
        4'h2: begin
          decode_error = 1'b0;
          decode_table = 1'b1;
          decode_kind  = TM_SHADOW_L;
        end
        4'h3: begin
          decode_error = 1'b0;
          decode_table = access_write;
          decode_kind  = TM_COMMIT;
        end
        4'h4: begin
          decode_error = access_write;
          decode_table = !access_write;
          decode_kind  = TM_TABLE_STATUS;
        end
        4'h5: begin
          decode_error = access_write;
          decode_table = !access_write;
          decode_kind  = TM_ACTIVE_L;
        end
        4'h6: begin
          decode_error = access_write;
          decode_table = !access_write;
          decode_kind  = TM_SCAN_SUM;
        end
        4'h7: begin
          decode_error = access_write;
        end
        default: ;
      endcase
    end else if (path_block) begin
      if (index <= 4'h4) begin
        decode_error = access_write && (line_fixed || !field_legal);
        decode_write = access_write && !line_fixed && field_legal;
      end else if (index <= 4'h8 || index >= 4'hc) begin
        decode_error = access_write;
      end
    end
  end

  // One-hot register selects, registered so that no address flop drives the whole read mux.
  logic [3:0]      control_select;
  logic [3:0]      tones_select;
  logic [3:0]      dropped_select;
  logic [7:0][4:0] config_select;
  logic [7:0][3:0] count_select;
  logic [7:0][3:0] buffer_select;
  logic            select_clk;

  clock_gate u_select_gate (
    .clk        (clk),
    .enable     (state == ACCESS_DECODE),
    .test_enable(scan_en),
    .gclk       (select_clk)
  );

  for (genvar l = 0; l < 4; l++) begin : g_line_select
    always_ff @(posedge select_clk) begin
      control_select[l] <= line_block && line == l && index == 4'h0;
      tones_select[l]   <= line_block && line == l && index == 4'h1;
      dropped_select[l] <= line_block && line == l && index == 4'h7;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_path_select
    for (genvar r = 0; r < 5; r++) begin : g_config
      always_ff @(posedge select_clk) begin
        config_select[p][r] <= path_block && path == p && index == r;
      end
    end
    for (genvar c = 0; c < 4; c++) begin : g_status
      always_ff @(posedge select_clk) begin
        count_select[p][c]  <= path_block && path == p && index == 5 + c;
        buffer_select[p][c] <= path_block && path == p && index == 12 + c;
      end
    end
  end

  // access sequence
  logic access_error;
  logic write_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= ACCESS_IDLE;
      hs_ack       <= 1'b0;
      access_error <= 1'b0;
      write_now    <= 1'b0;
      tm_req       <= 1'b0;
      tm_kind      <= TM_TABLE;
      tm_line      <= '0;
    end else begin
      tm_req    <= 1'b0;
      write_now <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (capture) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_error <= decode_error;
          write_now    <= decode_write;
          tm_kind      <= decode_kind;
          tm_line      <= table_word ? access_addr[10:9] : line;
          tm_req       <= decode_table;
          if (decode_table) begin
            state <= ACCESS_TABLE;
          end else begin
            state <= ACCESS_LOCAL;
          end
        end
        ACCESS_LOCAL: begin
          state <= ACCESS_DONE;
        end
        ACCESS_TABLE: begin
          if (tm_done) begin
            state <= ACCESS_DONE;
          end
        end
        default: begin
          hs_ack <= req_sync;
          if (!req_sync) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign tm_write = access_write;
  assign tm_word  = access_addr[8:0];
  assign tm_wdata = access_wdata;

  // configuration
  logic [3:0] line_clear;
  logic [7:0] path_clear;

  for (genvar l = 0; l < 4; l++) begin : g_line_config
    wire         control_write = write_now && control_select[l];
    wire         tones_write   = write_now && tones_select[l];
    logic        line_up;
    logic        tones_clk;
    logic [10:0] num_tones;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_up       <= 1'b0;
        line_clear[l] <= 1'b0;
      end else begin
        line_clear[l] <= control_write && access_wdata[0] && !line_up;
        if (control_write) begin
          line_up <= access_wdata[0];
        end
      end
    end

    // Gates of registers with a reset value also open during reset. A simulator that starts
    // with the reset already low gives those registers no edge otherwise.
    clock_gate u_tones_gate (
      .clk        (clk),
      .enable     (tones_write || !rst_n),
      .test_enable(scan_en),
      .gclk       (tones_clk)
    );

    always_ff @(posedge tones_clk or negedge rst_n) begin
      if (!rst_n) begin
        num_tones <= 11'd1024;
      end else begin
        num_tones <= access_wdata[10:0];
      end
    end

    assign cfg_line_up[l]   = line_up;
    assign cfg_num_tones[l] = num_tones;
  end

  for (genvar p = 0; p < 8; p++) begin : g_path_config
    logic [4:0]  config_clk;
    logic [7:0]  rs_n;
    logic [4:0]  rs_r;
    logic [7:0]  ilv_d;
    logic [17:0] ilv_base;
    logic [4:0]  oh_len;

    for (genvar r = 0; r < 5; r++) begin : g_register
      wire config_write = write_now && config_select[p][r];

      clock_gate u_config_gate (
        .clk        (clk),
        .enable     (config_write || !rst_n),
        .test_enable(scan_en),
        .gclk       (config_clk[r])
      );
    end

    always_ff @(posedge config_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        rs_n <= 8'd255;
      end else begin
        rs_n <= access_wdata[7:0];
      end
    end

    always_ff @(posedge config_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        rs_r <= '0;
      end else begin
        rs_r <= access_wdata[4:0];
      end
    end

    always_ff @(posedge config_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        ilv_d <= 8'd1;
      end else begin
        ilv_d <= access_wdata[7:0];
      end
    end

    always_ff @(posedge config_clk[3] or negedge rst_n) begin
      if (!rst_n) begin
        ilv_base <= '0;
      end else begin
        ilv_base <= access_wdata[17:0];
      end
    end

    always_ff @(posedge config_clk[4] or negedge rst_n) begin
      if (!rst_n) begin
        oh_len <= 5'd2;
      end else begin
        oh_len <= access_wdata[4:0];
      end
    end

    // the line's clear pulse is copied per path to keep its fanout small
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_clear[p] <= 1'b0;
      end else begin
        path_clear[p] <= write_now && control_select[p / 2] && access_wdata[0] && !cfg_line_up[p / 2];
      end
    end

    assign cfg_rs_n[p]     = rs_n;
    assign cfg_rs_r[p]     = rs_r;
    assign cfg_ilv_d[p]    = ilv_d;
    assign cfg_ilv_base[p] = ilv_base;
    assign cfg_oh_len[p]   = oh_len;
  end

  // status counters, cleared when the line goes up
  logic [3:0][15:0]      dropped_count;
  logic [7:0][3:0][15:0] path_count;

  for (genvar l = 0; l < 4; l++) begin : g_dropped
    logic        count_clk;
    logic [15:0] count;
    wire         count_load = line_clear[l] || (dropped_tone[l] && !(&count));

    clock_gate u_count_gate (
      .clk        (clk),
      .enable     (count_load || !rst_n),
      .test_enable(scan_en),
      .gclk       (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= line_clear[l] ? 16'd0 : count + 16'd1;
      end
    end

    assign dropped_count[l] = count;
  end

  for (genvar p = 0; p < 8; p++) begin : g_path_status
    // 0 corrected, 1 failed, 2 crc errors, 3 frames (the only one that wraps)
    wire [3:0] event_pulse = {oh_frame[p], crc_error[p], rs_failed[p], rs_corrected[p]};

    for (genvar c = 0; c < 4; c++) begin : g_counter
      logic        count_clk;
      logic [15:0] count;
      wire         full       = (c != 3) && (&count);
      wire         count_load = path_clear[p] || (event_pulse[c] && !full);

      clock_gate u_count_gate (
        .clk        (clk),
        .enable     (count_load || !rst_n),
        .test_enable(scan_en),
        .gclk       (count_clk)
      );

      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= path_clear[p] ? 16'd0 : count + 16'd1;
        end
      end

      assign path_count[p][c] = count;
    end
  end

  // overhead buffers, one gate per octet
  logic [7:0][15:1][7:0] overhead;

  for (genvar p = 0; p < 8; p++) begin : g_overhead
    for (genvar k = 1; k < 16; k++) begin : g_octet
      wire        octet_write = oh_wr_valid && oh_wr_path == p && oh_wr_index == k;
      logic       octet_clk;
      logic [7:0] octet;

      clock_gate u_octet_gate (
        .clk        (clk),
        .enable     (octet_write || !rst_n),
        .test_enable(scan_en),
        .gclk       (octet_clk)
      );

      always_ff @(posedge octet_clk or negedge rst_n) begin
        if (!rst_n) begin
          octet <= '0;
        end else begin
          octet <= oh_wr_data;
        end
      end

      assign overhead[p][k] = octet;
    end
  end

  // read mux: each register ANDed with its select, then ORed
  logic [3:0][31:0] line_read;
  logic [7:0][31:0] path_read;

  for (genvar l = 0; l < 4; l++) begin : g_line_read
    assign line_read[l] = {30'd0, control_select[l] & line_idle[l], control_select[l] & cfg_line_up[l]}
                        | {21'd0, {11{tones_select[l]}} & cfg_num_tones[l]}
                        | {16'd0, {16{dropped_select[l]}} & dropped_count[l]};
  end

  for (genvar p = 0; p < 8; p++) begin : g_path_read
    wire [31:0] config_read = {24'd0, {8{config_select[p][0]}} & cfg_rs_n[p]}
                            | {27'd0, {5{config_select[p][1]}} & cfg_rs_r[p]}
                            | {24'd0, {8{config_select[p][2]}} & cfg_ilv_d[p]}
                            | {14'd0, {18{config_select[p][3]}} & cfg_ilv_base[p]}
                            | {27'd0, {5{config_select[p][4]}} & cfg_oh_len[p]};
    wire [31:0] count_read  = {16'd0, {16{count_select[p][0]}} & path_count[p][0]}
                            | {16'd0, {16{count_select[p][1]}} & path_count[p][1]}
                            | {16'd0, {16{count_select[p][2]}} & path_count[p][2]}
                            | {16'd0, {16{count_select[p][3]}} & path_count[p][3]};
    wire [31:0] buffer_read = ({32{buffer_select[p][0]}} & {overhead[p][4], overhead[p][3], overhead[p][2], overhead[p][1]})
                            | ({32{buffer_select[p][1]}} & {overhead[p][8], overhead[p][7], overhead[p][6], overhead[p][5]})
                            | ({32{buffer_select[p][2]}} & {overhead[p][12], overhead[p][11], overhead[p][10], overhead[p][9]})
                            | ({32{buffer_select[p][3]}} & {8'd0, overhead[p][15], overhead[p][14], overhead[p][13]});

    assign path_read[p] = config_read | count_read | buffer_read;
  end

  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    for (int i = 0; i < 4; i++) begin
      local_value |= line_read[i];
    end
    for (int i = 0; i < 8; i++) begin
      local_value |= path_read[i];
    end
  end

  // answer hold registers, loaded only while the acknowledge is low
  wire table_phase = state == ACCESS_TABLE;
  wire answer_load = (state == ACCESS_LOCAL || (table_phase && tm_done)) && !hs_ack;

  logic answer_clk;

  clock_gate u_answer_gate (
    .clk        (clk),
    .enable     (answer_load),
    .test_enable(scan_en),
    .gclk       (answer_clk)
  );

  // the ring clears the data of an answer with the error status
  always_ff @(posedge answer_clk) begin
    hs_err   <= table_phase ? tm_err : access_error;
    hs_rdata <= table_phase ? tm_rdata : local_value;
  end

endmodule
