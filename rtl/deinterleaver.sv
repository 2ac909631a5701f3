module deinterleaver (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       db_valid,
  output logic [7:0]       db_ready,
  input  logic [7:0][7:0]  db_data,

  output logic             ilv_enable,
  output logic             ilv_req_valid,
  input  logic             ilv_req_ready,
  output logic             ilv_req_write,
  output logic [17:0]      ilv_req_addr,
  output logic [7:0]       ilv_req_wdata,
  input  logic             ilv_rsp_valid,
  output logic             ilv_rsp_ready,
  input  logic [7:0]       ilv_rsp_data,

  input  logic [3:0]       cfg_line_up,
  input  logic [7:0][7:0]  cfg_rs_n,
  input  logic [7:0][7:0]  cfg_ilv_d,
  input  logic [7:0][17:0] cfg_ilv_base,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [2:0]       fill_path,
  output logic [7:0]       fill_data,

  output logic [3:0]       line_busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int RING_DEPTH  = 8;

  // interleave port enable after reset
  logic [3:0] enable_count;
  logic       enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_count <= '0;
      enable       <= 1'b0;
    end else if (!enable) begin
      enable_count <= enable_count + 4'd1;
      enable       <= enable_count == 4'd15;
    end
  end

  assign ilv_enable    = enable;
  assign ilv_rsp_ready = enable;

  // line state per path
  logic [7:0] path_up;
  logic [7:0] path_rise;
  logic [3:0] line_up_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_up_last <= '0;
    end else begin
      line_up_last <= cfg_line_up;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_up[p]   = cfg_line_up[p / 2];
      path_rise[p] = cfg_line_up[p / 2] && !line_up_last[p / 2];
    end
  end

  // delta = (D-1)*(N-1) by shift and add, then the two wrap thresholds
  // M - D and M - 2; each addition takes two cycles, low half first
  logic [7:0]  setup_pending;
  logic [7:0]  path_ready;
  logic        setup_busy;
  logic [2:0]  setup_path;
  logic [3:0]  setup_step;
  logic [2:0]  setup_round;
  logic        setup_high;
  logic [13:0] setup_multiplicand;
  logic [5:0]  setup_multiplier;
  logic [13:0] setup_acc;
  logic [5:0]  setup_d_minus_1;
  logic [13:0] setup_operand;
  logic        setup_operand_carry;
  logic        setup_carry;
  logic [6:0]  setup_low;
  logic [6:0]  half_a;
  logic [6:0]  half_b;
  logic [7:0]  half_sum;
  logic [2:0]  setup_next;
  logic [7:0]  setup_done;

  logic [13:0] delta [8];
  logic [13:0] wrap_step_d [8];
  logic [13:0] wrap_step_2 [8];
  logic [7:0]  bypass;

  assign setup_round = setup_step[3:1];
  assign setup_high  = setup_step[0];

  always_comb begin
    setup_next = '0;
    for (int p = 7; p >= 0; p--) begin
      if (setup_pending[p]) begin
        setup_next = 3'(p);
      end
    end
  end

  always_comb begin
    if (setup_round == 3'd6) begin
      setup_operand       = ~{8'd0, setup_d_minus_1};
      setup_operand_carry = 1'b1;
    end else if (setup_round == 3'd7) begin
      setup_operand       = '1;
      setup_operand_carry = 1'b0;
    end else begin
      setup_operand       = setup_multiplier[0] ? setup_multiplicand : 14'd0;
      setup_operand_carry = 1'b0;
    end
  end

  assign half_a   = setup_high ? setup_acc[13:7] : setup_acc[6:0];
  assign half_b   = setup_high ? setup_operand[13:7] : setup_operand[6:0];
  assign half_sum = {1'b0, half_a} + {1'b0, half_b} + 8'(setup_high ? setup_carry : setup_operand_carry);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      setup_done[p] = setup_busy && (setup_step == 4'd15) && (setup_path == 3'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_busy    <= 1'b0;
      setup_step    <= '0;
      setup_path    <= '0;
      setup_pending <= '0;
      path_ready    <= '0;
    end else begin
      if (!setup_busy) begin
        if (setup_pending != 8'd0) begin
          setup_busy <= 1'b1;
          setup_step <= '0;
          setup_path <= setup_next;
        end
      end else begin
        setup_step <= setup_step + 4'd1;
        if (setup_step == 4'd15) begin
          setup_busy <= 1'b0;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (path_rise[p]) begin
          setup_pending[p] <= 1'b1;
          path_ready[p]    <= 1'b0;
        end else if (!path_up[p]) begin
          setup_pending[p] <= 1'b0;
          path_ready[p]    <= 1'b0;
        end else if (setup_done[p] && setup_pending[p]) begin
          setup_pending[p] <= 1'b0;
          path_ready[p]    <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!setup_busy) begin
      setup_acc          <= '0;
      setup_multiplicand <= 14'(cfg_rs_n[setup_next] - 8'd1);
      setup_multiplier   <= 6'(cfg_ilv_d[setup_next] - 8'd1);
      setup_d_minus_1    <= 6'(cfg_ilv_d[setup_next] - 8'd1);
    end else if (!setup_high) begin
      setup_carry <= half_sum[7];
      setup_low   <= half_sum[6:0];
      if (setup_round < 3'd6) begin
        setup_acc[6:0] <= half_sum[6:0];
      end
    end else if (setup_round < 3'd6) begin
      setup_acc[13:7]    <= half_sum[6:0];
      setup_multiplicand <= setup_multiplicand << 1;
      setup_multiplier   <= setup_multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (setup_busy && setup_high && (setup_path == 3'(p))) begin
        if (setup_round == 3'd6) begin
          delta[p]       <= setup_acc;
          wrap_step_d[p] <= {half_sum[6:0], setup_low};
          bypass[p]      <= setup_d_minus_1 == 6'd0;
        end
        if (setup_round == 3'd7) begin
          wrap_step_2[p] <= {half_sum[6:0], setup_low};
        end
      end
    end
  end

  // path pointers: write offset, read offset, codeword byte index
  logic [13:0] write_offset [8];
  logic [13:0] read_offset [8];
  logic [7:0]  byte_index [8];
  logic [7:0]  started;
  logic [7:0]  last_byte;

  // response ring and request queue occupancy
  logic [RING_DEPTH-1:0] ring_used;
  logic [RING_DEPTH-1:0] ring_live;
  logic [RING_DEPTH-1:0] ring_filled;
  logic [RING_DEPTH-1:0] ring_emit;
  logic [2:0]            ring_path [RING_DEPTH];
  logic [7:0]            ring_data [RING_DEPTH];
  logic [2:0]            ring_alloc_ptr;
  logic [2:0]            ring_head_ptr;
  logic [3:0]            ring_count;
  logic [4:0]            queue_committed;

  // schedule: one byte per cycle, round robin, never a path still in flight
  logic [7:0] take;
  logic [7:0] update_sel;
  logic [7:0] candidate;
  logic [7:0] masked;
  logic [7:0] grant;
  logic       grant_any;
  logic [2:0] grant_path;
  logic [2:0] rr_next;
  logic       room;

  assign room = enable && (ring_count != 4'(RING_DEPTH))
             && (queue_committed <= 5'(QUEUE_DEPTH - 2));
  assign candidate = db_valid & path_ready & path_up & ~take & ~update_sel & {8{room}};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      masked[p] = candidate[p] && (3'(p) >= rr_next);
    end
    grant      = '0;
    grant_path = '0;
    for (int p = 7; p >= 0; p--) begin
      if (candidate[p]) begin
        grant      = 8'(1) << p;
        grant_path = 3'(p);
      end
    end
    for (int p = 7; p >= 0; p--) begin
      if (masked[p]) begin
        grant      = 8'(1) << p;
        grant_path = 3'(p);
      end
    end
  end

  assign grant_any = candidate != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take    <= '0;
      rr_next <= '0;
    end else begin
      take <= grant;
      if (grant_any) begin
        rr_next <= grant_path + 3'd1;
      end
    end
  end

  assign db_ready = take;

  // take: byte and path state of the granted path
  logic        take_any;
  logic [2:0]  take_ring_entry;
  logic        take_xfer;
  logic [7:0]  take_byte;
  logic [2:0]  take_path;
  logic [13:0] take_write_offset;
  logic [13:0] take_read_offset;
  logic [7:0]  take_byte_index;
  logic        take_started;
  logic        take_last_byte;
  logic [13:0] take_delta;
  logic [13:0] take_wrap;
  logic [17:0] take_base;
  logic [7:0]  take_n;
  logic [7:0]  take_d;
  logic        take_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_any <= 1'b0;
    end else begin
      take_any <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    take_ring_entry <= ring_alloc_ptr;
  end

  always_comb begin
    take_xfer         = 1'b0;
    take_byte         = '0;
    take_path         = '0;
    take_write_offset = '0;
    take_read_offset  = '0;
    take_byte_index   = '0;
    take_started      = 1'b0;
    take_last_byte    = 1'b0;
    take_delta        = '0;
    take_wrap         = '0;
    take_base         = '0;
    take_n            = '0;
    take_d            = '0;
    take_bypass       = 1'b0;
    for (int p = 0; p < 8; p++) begin
      take_xfer         = take_xfer | (take[p] & db_valid[p]);
      take_byte         = take_byte | ({8{take[p]}} & db_data[p]);
      take_path         = take_path | ({3{take[p]}} & 3'(p));
      take_write_offset = take_write_offset | ({14{take[p]}} & write_offset[p]);
      take_read_offset  = take_read_offset | ({14{take[p]}} & read_offset[p]);
      take_byte_index   = take_byte_index | ({8{take[p]}} & byte_index[p]);
      take_started      = take_started | (take[p] & started[p]);
      take_last_byte    = take_last_byte | (take[p] & last_byte[p]);
      take_delta        = take_delta | ({14{take[p]}} & delta[p]);
      take_wrap         = take_wrap | ({14{take[p]}} & (last_byte[p] ? wrap_step_2[p] : wrap_step_d[p]));
      take_base         = take_base | ({18{take[p]}} & cfg_ilv_base[p]);
      take_n            = take_n | ({8{take[p]}} & cfg_rs_n[p]);
      take_d            = take_d | ({8{take[p]}} & cfg_ilv_d[p]);
      take_bypass       = take_bypass | (take[p] & bypass[p]);
    end
  end

  // update: addresses, requests and the next pointers
  logic        update_any;
  logic        update_valid;
  logic [2:0]  update_ring_entry;
  logic [7:0]  update_byte;
  logic [2:0]  update_path;
  logic [13:0] update_write_offset;
  logic [13:0] update_read_offset;
  logic [7:0]  update_byte_index;
  logic        update_started;
  logic        update_last_byte;
  logic [13:0] update_delta;
  logic [13:0] update_wrap;
  logic [17:0] update_base;
  logic [7:0]  update_n;
  logic [6:0]  update_d;
  logic        update_bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_any   <= 1'b0;
      update_valid <= 1'b0;
      update_sel   <= '0;
    end else begin
      update_any   <= take_any;
      update_valid <= take_xfer;
      update_sel   <= take;
    end
  end

  always_ff @(posedge clk) begin
    update_ring_entry   <= take_ring_entry;
    update_byte         <= take_byte;
    update_path         <= take_path;
    update_write_offset <= take_write_offset;
    update_read_offset  <= take_read_offset;
    update_byte_index   <= take_byte_index;
    update_started      <= take_started;
    update_last_byte    <= take_last_byte;
    update_delta        <= take_delta;
    update_wrap         <= take_wrap;
    update_base         <= take_base;
    update_n            <= take_n;
    update_d            <= take_d[6:0];
    update_bypass       <= take_bypass;
  end

  logic        at_delta;
  logic        uses_memory;
  logic        needs_read;
  logic [1:0]  request_count;
  logic [17:0] write_address;
  logic [17:0] read_address;
  logic [13:0] write_offset_next;
  logic [13:0] read_offset_sum;
  logic [14:0] read_offset_diff;
  logic [13:0] read_offset_next;
  logic [7:0]  byte_index_next;
  logic        last_byte_next;

  assign at_delta      = update_write_offset == update_delta;
  assign uses_memory   = update_valid && !update_bypass;
  assign needs_read    = uses_memory && (update_started || at_delta);
  assign request_count = {needs_read, uses_memory && !needs_read};

  assign write_address = update_base + 18'(update_write_offset);
  assign read_address  = update_base + 18'(update_read_offset);

  assign write_offset_next = at_delta ? 14'd0 : update_write_offset + 14'd1;

  // the read offset steps by D, or by 2 after the last byte of a codeword;
  // the wrap threshold M - step was chosen per path before the take stage
  assign read_offset_sum  = update_read_offset + (update_last_byte ? 14'd2 : 14'(update_d));
  assign read_offset_diff = {1'b0, update_read_offset} - {1'b0, update_wrap};
  assign read_offset_next = read_offset_diff[14] ? read_offset_sum : read_offset_diff[13:0];

  assign byte_index_next = update_last_byte ? 8'd0 : update_byte_index + 8'd1;
  assign last_byte_next  = !update_last_byte && (update_byte_index + 8'd2 == update_n);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started   <= '0;
      last_byte <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (path_rise[p]) begin
          started[p]   <= 1'b0;
          last_byte[p] <= 1'b0;
        end else if (needs_read && (update_path == 3'(p))) begin
          started[p]   <= 1'b1;
          last_byte[p] <= last_byte_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (path_rise[p]) begin
        write_offset[p] <= '0;
        read_offset[p]  <= '0;
        byte_index[p]   <= '0;
      end else begin
        if (uses_memory && (update_path == 3'(p))) begin
          write_offset[p] <= write_offset_next;
        end
        if (needs_read && (update_path == 3'(p))) begin
          read_offset[p] <= read_offset_next;
          byte_index[p]  <= byte_index_next;
        end
      end
    end
  end

  // request queue; ilv_req_ready loads the output register directly
  logic [26:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_write_ptr;
  logic [2:0]  queue_read_ptr;
  logic [3:0]  queue_count;
  logic [26:0] queue_head;
  logic        queue_pop;
  logic        request_free;
  logic [4:0]  queue_released;

  assign queue_head   = queue[queue_read_ptr];
  assign request_free = !ilv_req_valid || ilv_req_ready;
  assign queue_pop    = request_free && (queue_count != 4'd0);

  // both reserved entries are written, the count decides which are used;
  // the slot selects are decoded a cycle early to keep the wide enables short
  logic [2:0]             queue_write_ptr_next;
  logic [QUEUE_DEPTH-1:0] slot_write;
  logic [QUEUE_DEPTH-1:0] slot_read;

  assign queue_write_ptr_next = queue_write_ptr + 3'(request_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= QUEUE_DEPTH'(1);
      slot_read  <= QUEUE_DEPTH'(2);
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        slot_write[i] <= queue_write_ptr_next == 3'(i);
        slot_read[i]  <= queue_write_ptr_next + 3'd1 == 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (update_any && slot_write[i]) begin
        queue[i] <= {1'b1, write_address, update_byte};
      end else if (update_any && slot_read[i]) begin
        queue[i] <= {1'b0, read_address, update_byte};
      end
    end
  end

  // two entries are reserved at the grant and the unused ones returned at the update
  assign queue_released = update_any ? 5'd2 - 5'(request_count) : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      queue_committed <= '0;
      ilv_req_valid   <= 1'b0;
    end else begin
      queue_write_ptr <= queue_write_ptr_next;
      queue_read_ptr  <= queue_read_ptr + 3'(queue_pop);
      queue_count     <= queue_count + 4'(request_count) - 4'(queue_pop);
      queue_committed <= queue_committed + (grant_any ? 5'd2 : 5'd0) - queue_released - 5'(queue_pop);
      if (request_free) begin
        ilv_req_valid <= queue_count != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      {ilv_req_write, ilv_req_addr, ilv_req_wdata} <= queue_head;
    end
  end

  // responses, in the order of the reads
  logic       response_valid;
  logic [7:0] response_data;
  logic [2:0] read_entry [RING_DEPTH];
  logic [2:0] read_write_ptr;
  logic [2:0] read_read_ptr;
  logic [2:0] response_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ilv_rsp_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= ilv_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (needs_read) begin
      read_entry[read_write_ptr] <= update_ring_entry;
    end
  end

  assign response_entry = read_entry[read_read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_write_ptr <= '0;
      read_read_ptr  <= '0;
    end else begin
      read_write_ptr <= read_write_ptr + 3'(needs_read);
      read_read_ptr  <= read_read_ptr + 3'(response_valid);
    end
  end

  // ring: an entry per granted byte, filled by the update stage or a response
  logic       head_filled;
  logic       head_shown;
  logic       fill_free;
  logic       ring_pop;

  assign head_filled = (ring_count != 4'd0) && ring_filled[ring_head_ptr];
  assign head_shown  = ring_emit[ring_head_ptr] && ring_live[ring_head_ptr];
  assign fill_free   = !fill_valid || fill_ready;
  assign ring_pop    = head_filled && (fill_free || !head_shown);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_alloc_ptr <= '0;
      ring_head_ptr  <= '0;
      ring_count     <= '0;
      ring_used      <= '0;
      ring_live      <= '0;
      ring_filled    <= '0;
      ring_emit      <= '0;
      fill_valid     <= 1'b0;
    end else begin
      ring_alloc_ptr <= ring_alloc_ptr + 3'(grant_any);
      ring_head_ptr  <= ring_head_ptr + 3'(ring_pop);
      ring_count     <= ring_count + 4'(grant_any) - 4'(ring_pop);
      for (int e = 0; e < RING_DEPTH; e++) begin
        if (grant_any && (ring_alloc_ptr == 3'(e))) begin
          ring_used[e]   <= 1'b1;
          ring_live[e]   <= 1'b1;
          ring_filled[e] <= 1'b0;
          ring_emit[e]   <= 1'b0;
        end else begin
          if (ring_pop && (ring_head_ptr == 3'(e))) begin
            ring_used[e] <= 1'b0;
          end
          // a line that goes down loses its responses
          ring_live[e] <= ring_live[e] && path_up[ring_path[e]];
          if (update_any && (update_ring_entry == 3'(e))) begin
            ring_filled[e] <= !needs_read;
            ring_emit[e]   <= needs_read || (update_valid && update_bypass);
          end else if (response_valid && (response_entry == 3'(e))) begin
            ring_filled[e] <= 1'b1;
          end
        end
      end
      if (fill_free) begin
        fill_valid <= head_filled && head_shown;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < RING_DEPTH; e++) begin
      if (grant_any && (ring_alloc_ptr == 3'(e))) begin
        ring_path[e] <= grant_path;
      end
      if (update_any && (update_ring_entry == 3'(e))) begin
        ring_data[e] <= update_byte;
      end else if (response_valid && (response_entry == 3'(e))) begin
        ring_data[e] <= response_data;
      end
    end
    if (fill_free) begin
      fill_path <= ring_path[ring_head_ptr];
      fill_data <= ring_data[ring_head_ptr];
    end
  end

  // bytes of a line still held here: granted entries, waiting for a read or not, and the fill register
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_busy[l] = fill_valid && (fill_path[2:1] == 2'(l));
      for (int e = 0; e < RING_DEPTH; e++) begin
        line_busy[l] = line_busy[l] | (ring_used[e] && (ring_path[e][2:1] == 2'(l)));
      end
    end
  end

endmodule
