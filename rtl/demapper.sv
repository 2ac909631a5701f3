module demapper (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tone_valid,
  output logic             tone_ready,
  input  logic [1:0]       tone_line,
  input  logic [9:0]       tone_index,
  input  logic             tone_sync,
  input  logic             tone_flip,
  input  logic [1:0]       tone_sync_number,
  input  logic [14:0]      tone_bits,

  output logic [7:0]       dm_rd_en,
  output logic [8:0]       dm_rd_addr,
  output logic [3:0]       dm_sync,
  output logic             dm_flip,
  output logic [1:0]       dm_number,
  input  logic [3:0]       dm_bank,
  input  logic [15:0]      dm_allow,
  input  logic [7:0][13:0] bank_l0,
  input  logic [7:0][13:0] bank_l1,
  input  logic [7:0][31:0] bank_dout0,

  input  logic [3:0]       cfg_line_up,
  input  logic [3:0][10:0] cfg_num_tones,
  output logic [3:0]       dropped_tone,
  output logic [3:0]       line_busy,

  output logic [7:0]       db_valid,
  input  logic [7:0]       db_ready,
  output logic [7:0][7:0]  db_data
);

  localparam int FIFO_DEPTH = 16;
  localparam int LEVEL_W    = $clog2(FIFO_DEPTH + 2);

  // a tone pushes at most two bytes into each path of its line; the next
  // tone of a line issues only if the fifo can take two bytes per tone in flight
  localparam int CAPACITY = FIFO_DEPTH + 1;

  // tone ingress and skid buffer
  logic        head_valid;
  logic        head_ready;
  logic [30:0] head_data;
  logic [1:0]  head_line;
  logic [9:0]  head_index;
  logic        head_sync;
  logic        head_flip;
  logic [1:0]  head_number;
  logic [14:0] head_bits;

  skid_buffer #(
    .WIDTH(31)
  ) u_ingress (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (tone_valid),
    .in_ready (tone_ready),
    .in_data  ({tone_line, tone_index, tone_sync, tone_flip, tone_sync_number, tone_bits}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data (head_data)
  );

  assign {head_line, head_index, head_sync, head_flip, head_number, head_bits} = head_data;

  // issue against the byte fifo credit
  logic [3:0] credit_ok;
  logic [3:0] in_flight [4];
  logic       issue;
  logic       issue_keep;
  logic [3:0] issue_line;
  logic [3:0] retire_line;

  assign head_ready = !cfg_line_up[head_line] || credit_ok[head_line];
  assign issue      = head_valid && head_ready;
  assign issue_keep = issue && cfg_line_up[head_line];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_tone <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        dropped_tone[l] <= issue && !cfg_line_up[l] && (head_line == 2'(l));
      end
    end
  end

  // stage 1: port 0 read of the active bank
  logic        s1_valid;
  logic        s1_keep;
  logic [1:0]  s1_line;
  logic [9:0]  s1_index;
  logic        s1_sync;
  logic        s1_flip;
  logic [1:0]  s1_number;
  logic [14:0] s1_bits;
  logic        s1_bank_bit;
  logic [2:0]  s1_bank;
  logic [10:0] s1_num_tones;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_keep  <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_keep  <= issue_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_line  <= head_line;
      s1_index <= head_index;
      s1_sync  <= head_sync;
      s1_flip  <= head_flip;
      s1_number <= head_number;
      s1_bits  <= head_bits;
    end
  end

  assign s1_bank_bit  = dm_bank[s1_line] ^ (s1_sync && s1_flip && dm_allow[{s1_line, s1_number}]);
  assign s1_bank      = {s1_line, s1_bank_bit};
  assign s1_num_tones = cfg_num_tones[s1_line];
  assign dm_rd_addr   = s1_index[9:1];
  assign dm_flip      = s1_flip;
  assign dm_number    = s1_number;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dm_rd_en[k] = s1_valid && s1_keep && (s1_bank == 3'(k));
    end
    for (int l = 0; l < 4; l++) begin
      dm_sync[l] = s1_valid && s1_sync && (s1_line == 2'(l));
    end
  end

  // stage 2: read data beside each bank
  logic        s2_valid;
  logic [2:0]  s2_bank;
  logic        s2_half;
  logic [1:0]  s2_line;
  logic        s2_first;
  logic        s2_beyond;
  logic [14:0] s2_bits;
  logic [3:0]  bits_read [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && s1_keep;
    end
  end

  always_ff @(posedge clk) begin
    s2_bank   <= s1_bank;
    s2_half   <= s1_index[0];
    s2_line   <= s1_line;
    s2_first  <= s1_index == 10'd0;
    s2_beyond <= {1'b0, s1_index} >= s1_num_tones;
    s2_bits   <= s1_bits;
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    always_ff @(posedge clk) begin
      if (s2_valid && (s2_bank == 3'(k))) begin
        bits_read[k] <= s2_half ? bank_dout0[k][19:16] : bank_dout0[k][3:0];
      end
    end
  end

  // stage 3: b_i, symbol bit position
  logic        s3_valid;
  logic [2:0]  s3_bank;
  logic [1:0]  s3_line;
  logic [3:0]  s3_line_sel;
  logic [14:0] s3_position;
  logic        s3_first;
  logic        s3_beyond;
  logic [14:0] s3_bits;
  logic [13:0] s3_l0;
  logic [13:0] s3_l1;
  logic [3:0]  s3_width;
  logic [14:0] s3_start;
  logic [14:0] s3_end;
  logic [14:0] position [4];
  logic [3:0]  aligned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bank   <= s2_bank;
    s3_line   <= s2_line;
    for (int l = 0; l < 4; l++) begin
      s3_line_sel[l] <= s2_line == 2'(l);
    end
    s3_first  <= s2_first;
    s3_beyond <= s2_beyond;
    s3_bits   <= s2_bits;
    s3_l0     <= bank_l0[s2_bank];
    s3_l1     <= bank_l1[s2_bank];
  end

  // a line that comes up in mid-symbol takes no bits before its next tone 0
  assign s3_width = (s3_beyond || !(s3_first || |(s3_line_sel & aligned))) ? 4'd0 : bits_read[s3_bank];
  // one-hot line select, the position update is a loop within this stage
  always_comb begin
    s3_position = '0;
    for (int l = 0; l < 4; l++) begin
      s3_position = s3_position | ({15{s3_line_sel[l]}} & position[l]);
    end
  end

  assign s3_start = s3_first ? 15'd0 : s3_position;
  assign s3_end   = s3_start + 15'(s3_width);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        position[l] <= '0;
      end
      aligned <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!cfg_line_up[l]) begin
          position[l] <= '0;
          aligned[l]  <= 1'b0;
        end else if (s3_valid && s3_line_sel[l]) begin
          position[l] <= s3_end;
          aligned[l]  <= aligned[l] | s3_first;
        end
      end
    end
  end

  // stage 4: split point
  logic        s4_valid;
  logic [1:0]  s4_line;
  logic [14:0] s4_bits;
  logic [3:0]  s4_width;
  logic [14:0] s4_start;
  logic [14:0] s4_end;
  logic [14:0] s4_l0;
  logic [14:0] s4_l01;
  logic [3:0]  s4_l1_low;
  logic        start_in_0;
  logic        end_in_0;
  logic        start_in_1;
  logic        end_in_1;
  logic [3:0]  count0;
  logic [3:0]  count1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_line   <= s3_line;
    s4_bits   <= s3_bits;
    s4_width  <= s3_width;
    s4_start  <= s3_start;
    s4_end    <= s3_end;
    s4_l0     <= {1'b0, s3_l0};
    s4_l01    <= {1'b0, s3_l0} + {1'b0, s3_l1};
    s4_l1_low <= s3_l1[3:0];
  end

  // a tone carries at most 15 bits, so the low nibble of each difference is enough
  assign start_in_0 = s4_start < s4_l0;
  assign end_in_0   = s4_end <= s4_l0;
  assign start_in_1 = s4_start < s4_l01;
  assign end_in_1   = s4_end <= s4_l01;

  always_comb begin
    if (!start_in_0) begin
      count0 = 4'd0;
    end else if (end_in_0) begin
      count0 = s4_width;
    end else begin
      count0 = s4_l0[3:0] - s4_start[3:0];
    end

    if (!start_in_1) begin
      count1 = 4'd0;
    end else if (start_in_0) begin
      if (end_in_0) begin
        count1 = 4'd0;
      end else if (end_in_1) begin
        count1 = s4_end[3:0] - s4_l0[3:0];
      end else begin
        count1 = s4_l1_low;
      end
    end else if (end_in_1) begin
      count1 = s4_width;
    end else begin
      count1 = s4_l01[3:0] - s4_start[3:0];
    end
  end

  // stage 5: shift path 1 bits down, byte counts
  logic        s5_valid;
  logic [1:0]  s5_line;
  logic [14:0] s5_bits;
  logic [3:0]  s5_count0;
  logic [3:0]  s5_count1;
  logic [14:0] part0;
  logic [14:0] part1;
  logic [2:0]  fill [4][2];
  logic [2:0]  fill0;
  logic [2:0]  fill1;
  logic [4:0]  total0;
  logic [4:0]  total1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_line   <= s4_line;
    s5_bits   <= s4_bits;
    s5_count0 <= count0;
    s5_count1 <= count1;
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      part0[i] = s5_bits[i] && (4'(i) < s5_count0);
    end
    part1 = s5_bits >> s5_count0;
    for (int i = 0; i < 15; i++) begin
      part1[i] = part1[i] && (4'(i) < s5_count1);
    end
  end

  assign fill0  = fill[s5_line][0];
  assign fill1  = fill[s5_line][1];
  assign total0 = 5'(fill0) + 5'(s5_count0);
  assign total1 = 5'(fill1) + 5'(s5_count1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        fill[l][0] <= '0;
        fill[l][1] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!cfg_line_up[l]) begin
          fill[l][0] <= '0;
          fill[l][1] <= '0;
        end else if (s5_valid && (s5_line == 2'(l))) begin
          fill[l][0] <= total0[2:0];
          fill[l][1] <= total1[2:0];
        end
      end
    end
  end

  // stage 6: merge into the partial bytes
  logic        s6_valid;
  logic [1:0]  s6_line;
  logic [14:0] s6_part0;
  logic [14:0] s6_part1;
  logic [2:0]  s6_fill0;
  logic [2:0]  s6_fill1;
  logic [1:0]  s6_bytes0;
  logic [1:0]  s6_bytes1;
  logic [6:0]  partial [4][2];
  logic [21:0] merged0;
  logic [21:0] merged1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_line   <= s5_line;
    s6_part0  <= part0;
    s6_part1  <= part1;
    s6_fill0  <= fill0;
    s6_fill1  <= fill1;
    s6_bytes0 <= total0[4:3];
    s6_bytes1 <= total1[4:3];
  end

  // bits above the fill count of a partial byte are kept at zero
  assign merged0 = {15'd0, partial[s6_line][0]} | (22'(s6_part0) << s6_fill0);
  assign merged1 = {15'd0, partial[s6_line][1]} | (22'(s6_part1) << s6_fill1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        partial[l][0] <= '0;
        partial[l][1] <= '0;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!cfg_line_up[l]) begin
          partial[l][0] <= '0;
          partial[l][1] <= '0;
        end else if (s6_valid && (s6_line == 2'(l))) begin
          partial[l][0] <= (s6_bytes0 == 2'd0) ? merged0[6:0]
                         : (s6_bytes0 == 2'd1) ? merged0[14:8]
                         : {1'b0, merged0[21:16]};
          partial[l][1] <= (s6_bytes1 == 2'd0) ? merged1[6:0]
                         : (s6_bytes1 == 2'd1) ? merged1[14:8]
                         : {1'b0, merged1[21:16]};
        end
      end
    end
  end

  // stage 7: push into the byte fifos
  logic           s7_valid;
  logic [1:0]     s7_line;
  logic [1:0]     s7_bytes0;
  logic [1:0]     s7_bytes1;
  logic [1:0][7:0] s7_data0;
  logic [1:0][7:0] s7_data1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid  <= 1'b0;
      s7_bytes0 <= '0;
      s7_bytes1 <= '0;
    end else begin
      s7_valid  <= s6_valid;
      s7_bytes0 <= s6_valid ? s6_bytes0 : 2'd0;
      s7_bytes1 <= s6_valid ? s6_bytes1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    s7_line  <= s6_line;
    s7_data0 <= merged0[15:0];
    s7_data1 <= merged1[15:0];
  end

  logic [LEVEL_W-1:0] level [8];
  logic [1:0]         push_count [8];

  for (genvar p = 0; p < 8; p++) begin : g_path
    logic [1:0][7:0] push_data;

    if (p % 2 == 0) begin : g_path0
      assign push_count[p] = (s7_line == 2'(p / 2)) ? s7_bytes0 : 2'd0;
      assign push_data     = s7_data0;
    end else begin : g_path1
      assign push_count[p] = (s7_line == 2'(p / 2)) ? s7_bytes1 : 2'd0;
      assign push_data     = s7_data1;
    end

    byte_fifo #(
      .DEPTH(FIFO_DEPTH)
    ) u_fifo (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (!cfg_line_up[p / 2]),
      .in_count (push_count[p]),
      .in_data  (push_data),
      .out_valid(db_valid[p]),
      .out_ready(db_ready[p]),
      .out_data (db_data[p]),
      .level    (level[p])
    );
  end

  // tones in flight per line, from issue to the fifo push
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      issue_line[l]  = issue_keep && (head_line == 2'(l));
      retire_line[l] = s7_valid && (s7_line == 2'(l));
    end
  end

  // a line that is down drops its tones at the issue, so only the tones in flight are left
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_busy[l] = in_flight[l] != 4'd0;
    end
  end

  // bytes each path may still receive, with the pushes of this cycle in
  // place of the two bytes reserved by the retiring tone
  logic [5:0] committed [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      committed[p] = 6'(level[p]) + 6'(push_count[p])
                   + {1'b0, in_flight[p / 2] - 4'(retire_line[p / 2]), 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        in_flight[l] <= '0;
      end
      credit_ok <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        in_flight[l] <= in_flight[l] + 4'(issue_line[l]) - 4'(retire_line[l]);
        if (issue_line[l]) begin
          credit_ok[l] <= (committed[2*l] <= 6'(CAPACITY - 4)) && (committed[2*l+1] <= 6'(CAPACITY - 4));
        end else begin
          credit_ok[l] <= (committed[2*l] <= 6'(CAPACITY - 2)) && (committed[2*l+1] <= 6'(CAPACITY - 2));
        end
      end
    end
  end

endmodule
