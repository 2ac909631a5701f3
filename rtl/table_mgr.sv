module table_mgr (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           cfg_line_up,
  input  logic [3:0][10:0]     cfg_num_tones,

  input  logic                 tm_req,
  input  logic                 tm_write,
  input  logic [1:0]           tm_line,
  input  logic [2:0]           tm_kind,
  input  logic [8:0]           tm_word,
  input  logic [31:0]          tm_wdata,
  output logic                 tm_done,
  output logic                 tm_err,
  output logic [31:0]          tm_rdata,

  input  logic [7:0]           lk_rd_en,
  input  logic [8:0]           lk_rd_addr,
  input  logic [3:0]           lk_sync,
  input  logic                 lk_flip,
  input  logic [1:0]           lk_number,
  output logic [3:0]           lk_bank,
  output logic [15:0]          lk_allow,
  output logic [7:0][31:0]     bank_dout1,

  input  logic [7:0]           dm_rd_en,
  input  logic [8:0]           dm_rd_addr,
  input  logic [3:0]           dm_sync,
  input  logic                 dm_flip,
  input  logic [1:0]           dm_number,
  output logic [3:0]           dm_bank,
  output logic [15:0]          dm_allow,
  output logic [7:0][13:0]     bank_l0,
  output logic [7:0][13:0]     bank_l1,
  output logic [7:0][31:0]     bank_dout0
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] CHECK = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] COPY  = 2'd3;

  localparam logic [2:0] KIND_TABLE    = 3'd0;
  localparam logic [2:0] KIND_SHADOW_L = 3'd1;
  localparam logic [2:0] KIND_COMMIT   = 3'd2;
  localparam logic [2:0] KIND_STATUS   = 3'd3;
  localparam logic [2:0] KIND_ACTIVE_L = 3'd4;
  localparam logic [2:0] KIND_SUM      = 3'd5;

  // per-line state seen by the banks and the ring
  wire [3:0]        line_locked;
  wire [3:0]        line_shadow;
  wire [3:0]        ring_table;
  wire [3:0]        scan_rd;
  wire [3:0][8:0]   scan_addr;
  wire [3:0]        copy_rd;
  wire [3:0][8:0]   copy_rd_addr;
  wire [3:0]        copy_wr;
  wire [3:0][8:0]   copy_wr_addr;
  wire [3:0][31:0]  line_rd_data;
  wire [3:0][31:0]  line_wdata;
  wire [3:0][31:0]  status_word;
  wire [3:0][31:0]  scan_sum_word;

  // ring request register
  logic        req_valid;
  logic        req_write;
  logic [1:0]  req_line;
  logic [2:0]  req_kind;
  logic [8:0]  req_word;
  logic [31:0] req_wdata;
  logic [2:0]  req_l_bank;
  logic [3:0]  req_line_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      req_line_hot <= 4'd0;
    end else begin
      req_valid    <= tm_req;
      req_line_hot <= {4{tm_req}} & (4'd1 << tm_line);
    end
  end

  always_ff @(posedge clk) begin
    if (tm_req) begin
      req_write <= tm_write;
      req_line  <= tm_line;
      req_kind  <= tm_kind;
      req_word  <= tm_word;
      req_wdata <= tm_wdata;
      req_l_bank <= {tm_line, tm_kind == KIND_ACTIVE_L ? dm_bank[tm_line] : line_shadow[tm_line]};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_line

    logic [1:0]        phase;
    logic              shadow;
    logic              lk_bank_q;
    logic              dm_bank_q;
    logic              lk_seen;
    logic              dm_seen;
    logic [1:0]        lk_last;
    logic [1:0]        dm_last;
    logic              lk_last_flag;
    logic              dm_last_flag;
    logic              lk_switched;
    logic              dm_switched;
    logic [3:0]        lk_allow_q;
    logic [3:0]        dm_allow_q;
    logic              line_up_q;
    logic              check_failed;
    logic              cancelled;
    logic [3:0]        unarmed_flags;
    logic [14:0]       scan_sum;
    logic [7:0]        flips;
    logic [1:0][13:0]  l0;
    logic [1:0][13:0]  l1;
    logic [14:0]       lsum;

    logic              scan_issuing;
    logic [8:0]        scan_word;
    logic [8:0]        scan_last_word;
    logic              scan_last_hi;
    logic              scan1_valid;
    logic              scan1_last;
    logic              scan1_hi;
    logic              scan2_valid;
    logic              scan2_last;
    logic [3:0]        scan2_lo_bits;
    logic [3:0]        scan2_hi_bits;
    logic [14:0]       acc;
    logic              check_end;

    logic [9:0]        copy_count;
    logic              copy1_valid;
    logic [8:0]        copy1_addr;
    logic              copy2_valid;
    logic [8:0]        copy2_addr;

    logic [1:0]        l_write;
    logic              l_copy;

    logic              rd_load;
    logic              rd_bank;
    logic [31:0]       rd_data;

    logic [1:0]        phase_d;
    logic              shadow_d;
    logic              lk_bank_d;
    logic              dm_bank_d;
    logic              lk_switched_d;
    logic              dm_switched_d;
    logic              cancel;

    wire line_up = cfg_line_up[l];
    wire fall    = line_up_q & ~line_up;
    wire locked  = phase != IDLE;
    wire active  = ~shadow;

    // ring accesses to this line, refused while locked
    wire ring_sel    = req_line_hot[l] & ~locked;
    wire ring_l      = ring_sel & (req_kind == KIND_SHADOW_L) & req_write;
    wire commit      = ring_sel & (req_kind == KIND_COMMIT) & req_write;
    wire [9:0] last_tone = cfg_num_tones[l][9:0] - 10'd1;

    // sync markers with their sync-symbol numbers
    wire       lk_flagged = lk_sync[l] & lk_flip;
    wire       dm_flagged = dm_sync[l] & dm_flip;
    wire       lk_switch  = lk_flagged & lk_allow_q[lk_number];
    wire       dm_switch  = dm_flagged & dm_allow_q[dm_number];
    wire       lk_seen_d  = lk_seen | lk_sync[l];
    wire       dm_seen_d  = dm_seen | dm_sync[l];
    wire [1:0] lk_last_d  = lk_sync[l] ? lk_number : lk_last;
    wire [1:0] dm_last_d  = dm_sync[l] ? dm_number : dm_last;
    wire       lk_last_flag_d = lk_sync[l] ? lk_flip : lk_last_flag;
    wire       dm_last_flag_d = dm_sync[l] ? dm_flip : dm_last_flag;

    // at the end of the check, one side may already have passed the far
    // end's change that the other side has still to reach
    wire       missed = lk_seen_d & dm_seen_d
                      & ((lk_last_flag_d & (lk_last_d == dm_last_d + 2'd1))
                       | (dm_last_flag_d & (dm_last_d == lk_last_d + 2'd1)));

    // a flagged marker that may not switch its side means that the other
    // side has passed that sync symbol unarmed, or that a side has seen no
    // earlier marker since reset, so the flip is cancelled to keep both sides
    // on one table
    wire       lk_refused = lk_flagged & ~lk_switched & ~lk_allow_q[lk_number];
    wire       dm_refused = dm_flagged & ~dm_switched & ~dm_allow_q[dm_number];

    wire check_pass = acc == lsum;
    wire scan_at_last = scan_word == scan_last_word;
    wire [3:0] scan_lo = shadow ? bank_dout1[2*l+1][3:0] : bank_dout1[2*l][3:0];
    wire [3:0] scan_hi = shadow ? bank_dout1[2*l+1][19:16] : bank_dout1[2*l][19:16];

    // copy reads of the active bank yield to the demapper
    wire [1:0] dm_rd_line   = dm_rd_en[2*l +: 2];
    wire       copy_pending = (phase == COPY) & ~copy_count[9];
    wire       copy_read    = copy_pending & ~dm_rd_line[active];
    wire       copy_end     = copy2_valid & (copy2_addr == 9'd511);

    // flip state
    always_comb begin
      phase_d       = phase;
      shadow_d      = shadow;
      lk_bank_d     = lk_bank_q;
      dm_bank_d     = dm_bank_q;
      lk_switched_d = lk_switched;
      dm_switched_d = dm_switched;
      cancel        = 1'b0;
      case (phase)
        IDLE: begin
          if (commit) begin
            phase_d = CHECK;
          end
        end
        CHECK: begin
          if (fall) begin
            phase_d = IDLE;
          end else if (check_end) begin
            if (!check_pass) begin
              phase_d = IDLE;
            end else if (line_up && missed) begin
              phase_d = IDLE;
              cancel  = 1'b1;
            end else if (line_up) begin
              phase_d       = ARMED;
              lk_switched_d = 1'b0;
              dm_switched_d = 1'b0;
            end else begin
              phase_d   = COPY;
              lk_bank_d = shadow;
              dm_bank_d = shadow;
              shadow_d  = active;
            end
          end
        end
        ARMED: begin
          if (!line_up || lk_refused || dm_refused) begin
            phase_d   = IDLE;
            lk_bank_d = active;
            dm_bank_d = active;
            cancel    = line_up;
          end else begin
            if (lk_switch) begin
              lk_bank_d     = shadow;
              lk_switched_d = 1'b1;
            end
            if (dm_switch) begin
              dm_bank_d     = shadow;
              dm_switched_d = 1'b1;
            end
            if (lk_switched_d & dm_switched_d) begin
              phase_d  = COPY;
              shadow_d = active;
            end
          end
        end
        default: begin
          if (copy_end) begin
            phase_d = IDLE;
          end
        end
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase        <= IDLE;
        shadow       <= 1'b1;
        lk_bank_q    <= 1'b0;
        dm_bank_q    <= 1'b0;
        lk_switched  <= 1'b0;
        dm_switched  <= 1'b0;
        lk_allow_q   <= 4'd0;
        dm_allow_q   <= 4'd0;
        lk_seen      <= 1'b0;
        dm_seen      <= 1'b0;
        lk_last      <= 2'd0;
        dm_last      <= 2'd0;
        lk_last_flag <= 1'b0;
        dm_last_flag <= 1'b0;
        line_up_q    <= 1'b0;
      end else begin
        phase        <= phase_d;
        shadow       <= shadow_d;
        lk_bank_q    <= lk_bank_d;
        dm_bank_q    <= dm_bank_d;
        lk_switched  <= lk_switched_d;
        dm_switched  <= dm_switched_d;
        lk_seen      <= lk_seen_d;
        dm_seen      <= dm_seen_d;
        lk_last      <= lk_last_d;
        dm_last      <= dm_last_d;
        lk_last_flag <= lk_last_flag_d;
        dm_last_flag <= dm_last_flag_d;
        line_up_q    <= line_up;
        // sync-symbol numbers at which a flagged marker may switch each side
        for (int n = 0; n < 4; n++) begin
          lk_allow_q[n] <= (phase_d == ARMED) & ~lk_switched_d & lk_seen_d & dm_seen_d & (dm_switched_d | (dm_last_d != 2'(n)));
          dm_allow_q[n] <= (phase_d == ARMED) & ~dm_switched_d & lk_seen_d & dm_seen_d & (lk_switched_d | (lk_last_d != 2'(n)));
        end
      end
    end

    // L0/L1 write strobes for the next cycle (SHADOW_L write or the end of
    // the copy), registered to keep the shadow bit off every L register
    wire ring_l_next   = tm_req & tm_write & (tm_kind == KIND_SHADOW_L) & (tm_line == l) & (phase_d == IDLE);
    wire copy_end_next = copy1_valid & (copy1_addr == 9'd511);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        l_write <= 2'b00;
        l_copy  <= 1'b0;
      end else begin
        l_write[0] <= (ring_l_next | copy_end_next) & ~shadow_d;
        l_write[1] <= (ring_l_next | copy_end_next) & shadow_d;
        l_copy     <= copy_end_next;
      end
    end

    // check result, flip count, L registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check_failed <= 1'b0;
        cancelled    <= 1'b0;
        unarmed_flags <= 4'd0;
        scan_sum     <= 15'd0;
        flips        <= 8'd0;
        l0           <= '0;
        l1           <= '0;
        lsum         <= 15'd0;
      end else begin
        if (commit) begin
          check_failed <= 1'b0;
          cancelled    <= 1'b0;
        end else begin
          if (phase == CHECK && !fall && check_end) begin
            check_failed <= ~check_pass;
            scan_sum     <= acc;
          end
          if (cancel) begin
            cancelled <= 1'b1;
          end
        end
        if (dm_flagged && phase != ARMED && unarmed_flags != 4'hf) begin
          unarmed_flags <= unarmed_flags + 4'd1;
        end
        if (copy_end) begin
          flips <= flips + 8'd1;
        end
        for (int b = 0; b < 2; b++) begin
          if (l_write[b]) begin
            l0[b] <= l_copy ? l0[1-b] : req_wdata[13:0];
            l1[b] <= l_copy ? l1[1-b] : req_wdata[29:16];
          end
        end
        // only a SHADOW_L write changes the shadow's L0 + L1: the copy
        // writes back the sum that the check has just passed
        if (ring_l) begin
          lsum <= {1'b0, req_wdata[13:0]} + {1'b0, req_wdata[29:16]};
        end
      end
    end

    // L scan: address, read register, accumulate, compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scan_issuing <= 1'b0;
        scan1_valid  <= 1'b0;
        scan2_valid  <= 1'b0;
        check_end    <= 1'b0;
      end else if (commit) begin
        scan_issuing <= 1'b1;
      end else if (fall || check_end) begin
        // an abandoned scan is flushed on this edge so that a later commit
        // cannot take its sum
        scan_issuing <= 1'b0;
        scan1_valid  <= 1'b0;
        scan2_valid  <= 1'b0;
        check_end    <= 1'b0;
      end else begin
        if (scan_at_last) begin
          scan_issuing <= 1'b0;
        end
        scan1_valid  <= scan_issuing;
        scan2_valid  <= scan1_valid;
        check_end    <= scan2_valid & scan2_last;
      end
    end

    always_ff @(posedge clk) begin
      if (commit) begin
        scan_word      <= 9'd0;
        scan_last_word <= last_tone[9:1];
        scan_last_hi   <= last_tone[0];
        acc            <= 15'd0;
      end else begin
        if (scan_issuing) begin
          scan_word <= scan_word + 9'd1;
        end
        if (scan2_valid) begin
          acc <= acc + {11'd0, scan2_lo_bits} + {11'd0, scan2_hi_bits};
        end
      end
      scan1_last    <= scan_at_last;
      scan1_hi      <= ~scan_at_last | scan_last_hi;
      scan2_last    <= scan1_last;
      scan2_lo_bits <= scan_lo;
      scan2_hi_bits <= scan1_hi ? scan_hi : 4'd0;
    end

    // copy: read the active bank, register, write the shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_count  <= 10'd0;
        copy1_valid <= 1'b0;
        copy2_valid <= 1'b0;
        rd_load     <= 1'b0;
      end else begin
        if (phase != COPY) begin
          copy_count <= 10'd0;
        end else if (copy_read) begin
          copy_count <= copy_count + 10'd1;
        end
        copy1_valid <= copy_read;
        copy2_valid <= copy1_valid;
        rd_load     <= copy_read | (ring_table[l] & ~req_write);
      end
    end

    always_ff @(posedge clk) begin
      copy1_addr <= copy_count[8:0];
      copy2_addr <= copy1_addr;
      rd_bank    <= copy_read ? active : shadow;
      if (rd_load) begin
        rd_data <= rd_bank ? bank_dout0[2*l+1] : bank_dout0[2*l];
      end
    end

    assign line_locked[l]   = locked;
    assign line_shadow[l]   = shadow;
    assign ring_table[l]    = ring_sel & (req_kind == KIND_TABLE);
    assign scan_rd[l]       = scan_issuing;
    assign scan_addr[l]     = scan_word;
    assign copy_rd[l]       = copy_read;
    assign copy_rd_addr[l]  = copy_count[8:0];
    assign copy_wr[l]       = copy2_valid;
    assign copy_wr_addr[l]  = copy2_addr;
    assign line_rd_data[l]  = rd_data;
    assign line_wdata[l]    = copy2_valid ? rd_data : req_wdata;

    assign lk_bank[l]       = lk_bank_q;
    assign dm_bank[l]       = dm_bank_q;
    assign lk_allow[4*l +: 4] = lk_allow_q;
    assign dm_allow[4*l +: 4] = dm_allow_q;
    assign bank_l0[2*l]     = l0[0];
    assign bank_l0[2*l+1]   = l0[1];
    assign bank_l1[2*l]     = l1[0];
    assign bank_l1[2*l+1]   = l1[1];

    assign status_word[l] = {flips, unarmed_flags, 1'b0, dm_seen, dm_last, 1'b0, lk_seen, lk_last,
                             5'd0, cancelled, dm_bank_q, lk_bank_q, phase == COPY, check_failed,
                             phase == ARMED, locked};
    assign scan_sum_word[l] = {17'd0, scan_sum};

  end

  // banks: port 0 demapper and copy reads of the active bank, ring access
  // and copy writes of the shadow; port 1 lookup reads and the scan
  for (genvar k = 0; k < 8; k++) begin : g_bank

    localparam int LINE = k / 2;
    localparam logic B = 1'(k % 2);

    wire is_shadow = line_shadow[LINE] == B;
    wire mgr_read  = copy_rd[LINE] & ~is_shadow;
    wire mgr_write = copy_wr[LINE] & is_shadow;
    wire mgr_ring  = ring_table[LINE] & is_shadow;
    wire mgr_scan  = scan_rd[LINE] & is_shadow;

    wire [8:0] addr0 = dm_rd_en[k] ? dm_rd_addr
                     : mgr_read    ? copy_rd_addr[LINE]
                     : mgr_write   ? copy_wr_addr[LINE]
                     : req_word;
    wire [8:0] addr1 = lk_rd_en[k] ? lk_rd_addr : scan_addr[LINE];

    sram_512x32 u_bank (
      .clk    (clk),
      .csb0   (~(dm_rd_en[k] | mgr_read | mgr_write | mgr_ring)),
      .web0   (~(mgr_write | (mgr_ring & req_write))),
      .wmask0 (4'hf),
      .addr0  (addr0),
      .din0   (line_wdata[LINE]),
      .dout0  (bank_dout0[k]),
      .csb1   (~(lk_rd_en[k] | mgr_scan)),
      .addr1  (addr1),
      .dout1  (bank_dout1[k])
    );

  end

  // ring answer: decode, SRAM read, read register, answer
  logic        resp1_valid;
  logic        resp2_valid;
  logic        resp_err;
  logic        resp_table_read;
  logic [1:0]  resp_line;
  logic [31:0] resp_data;
  logic [31:0] read_word;

  wire req_locked = line_locked[req_line];
  wire req_refused = req_locked & ((req_kind == KIND_TABLE) | (req_write & (req_kind == KIND_SHADOW_L || req_kind == KIND_COMMIT)));
  wire req_illegal = (req_kind > KIND_SUM) | (req_write & (req_kind >= KIND_STATUS));

  always_comb begin
    case (req_kind)
      KIND_SHADOW_L: read_word = {2'd0, bank_l1[req_l_bank], 2'd0, bank_l0[req_l_bank]};
      KIND_STATUS:   read_word = status_word[req_line];
      KIND_ACTIVE_L: read_word = {2'd0, bank_l1[req_l_bank], 2'd0, bank_l0[req_l_bank]};
      KIND_SUM:      read_word = scan_sum_word[req_line];
      default:       read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp1_valid <= 1'b0;
      resp2_valid <= 1'b0;
      tm_done     <= 1'b0;
      tm_err      <= 1'b0;
    end else begin
      resp1_valid <= req_valid;
      resp2_valid <= resp1_valid;
      tm_done     <= resp2_valid;
      if (resp2_valid) begin
        tm_err <= resp_err;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      resp_err        <= req_refused | req_illegal;
      resp_table_read <= (req_kind == KIND_TABLE) & ~req_write;
      resp_line       <= req_line;
      resp_data       <= read_word;
    end
    if (resp2_valid) begin
      tm_rdata <= resp_table_read ? line_rd_data[resp_line] : resp_data;
    end
  end

endmodule
