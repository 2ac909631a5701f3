module slot_buffer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      cfg_line_up,
  input  logic [7:0][7:0] cfg_rs_n,

  input  logic            fill_valid,
  output logic            fill_ready,
  input  logic [2:0]      fill_path,
  input  logic [7:0]      fill_data,

  output logic            cw_valid,
  input  logic            cw_ready,
  output logic [3:0]      cw_slot,
  output logic [2:0]      cw_path,
  output logic [3:0]      join_line,

  input  logic            syn_rd_en,
  input  logic [3:0]      syn_rd_slot,
  input  logic [7:0]      syn_rd_addr,
  output logic [31:0]     syn_rd_data,

  input  logic            out_rd_en,
  input  logic [3:0]      out_rd_slot,
  input  logic [7:0]      out_rd_addr,
  output logic            out_rd_gnt,
  output logic [7:0]      out_rd_data,

  input  logic            rel_valid,
  input  logic [3:0]      rel_slot
);

  // paths of a line that is down are held clear, and their bytes are taken and lost
  logic [7:0] path_clear;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_clear[p] = !cfg_line_up[p/2];
    end
  end

  // per-path fill state
  logic [7:0][7:0] fill_count;
  logic [7:0][3:0] fill_slot;
  logic [7:0]      fill_last;
  logic [7:0]      waiting;
  logic [7:0]      older [8];
  logic [11:0]     slot_free;

  // fill accept
  logic [7:0] fill_onehot;
  logic       fill_take;
  logic [7:0] count_sel;
  logic [7:0] count_inc;
  logic [3:0] slot_sel;
  logic       last_sel;
  logic       complete;

  assign fill_onehot = 8'(1) << fill_path;
  assign fill_ready  = ~waiting[fill_path];
  assign fill_take   = fill_valid & fill_ready;
  assign count_sel   = fill_count[fill_path];
  assign slot_sel    = fill_slot[fill_path];
  assign last_sel    = fill_last[fill_path];
  assign count_inc   = count_sel + 8'd1;
  assign complete    = fill_take & last_sel & ~path_clear[fill_path];

  // next byte closes the codeword
  // fill_last is kept in flops so that the compare against N stays off the
  // path from fill_path to the slot swap.
  logic [7:0] last_after_take;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      last_after_take[p] = fill_count[p] + 8'd2 == cfg_rs_n[p];
    end
  end

  // lowest free slot
  logic        free_any;
  logic [3:0]  free_pick;

  assign free_any = |slot_free;

  always_comb begin
    free_pick = '0;
    for (int s = 11; s >= 0; s--) begin
      if (slot_free[s]) free_pick = 4'(s);
    end
  end

  // oldest waiting path
  // older[j][i] is set when path j started waiting before path i.
  logic [7:0] waiting_live;
  logic [7:0] oldest;
  logic       wait_any;
  logic [2:0] oldest_path;

  assign waiting_live = waiting & ~path_clear;
  assign wait_any     = |waiting_live;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic blocked;
      blocked = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != i) blocked = blocked | (waiting_live[j] & older[j][i]);
      end
      oldest[i] = waiting_live[i] & ~blocked;
    end
  end

  always_comb begin
    oldest_path = '0;
    for (int i = 0; i < 8; i++) begin
      if (oldest[i]) oldest_path = oldest_path | 3'(i);
    end
  end

  // slot swap
  // A full slot leaves the fill state only in exchange for a free one, so every
  // path always owns a slot and at most four slots are ever in decode.
  logic       swap_waiting;
  logic       swap_direct;
  logic       swap;
  logic [7:0] swap_onehot;
  logic [2:0] swap_path;
  logic [3:0] swap_slot;
  logic       new_waiter;

  assign swap_waiting = wait_any & free_any;
  assign swap_direct  = complete & free_any & ~wait_any;
  assign swap         = swap_waiting | swap_direct;
  assign swap_onehot  = swap_waiting ? oldest : (swap_direct ? fill_onehot : 8'd0);
  assign swap_path    = swap_waiting ? oldest_path : fill_path;
  assign new_waiter   = complete & ~swap_direct;

  always_comb begin
    swap_slot = '0;
    for (int p = 0; p < 8; p++) begin
      swap_slot = swap_slot | (swap_onehot[p] ? fill_slot[p] : 4'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      fill_last  <= '0;
      waiting    <= '0;
      for (int p = 0; p < 8; p++) begin
        fill_slot[p] <= 4'(p);
        older[p]     <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (path_clear[p]) begin
          fill_count[p] <= '0;
          fill_last[p]  <= 1'b0;
          waiting[p]    <= 1'b0;
        end else begin
          if (fill_take && fill_onehot[p]) begin
            fill_count[p] <= last_sel ? 8'd0 : count_inc;
            fill_last[p]  <= ~last_sel & last_after_take[p];
          end
          if (new_waiter && fill_onehot[p]) begin
            waiting[p] <= 1'b1;
          end
          if (swap_onehot[p]) begin
            waiting[p] <= 1'b0;
          end
        end
        if (swap_onehot[p]) begin
          fill_slot[p] <= free_pick;
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (new_waiter && fill_onehot[j]) begin
          older[j] <= '0;
        end else if (new_waiter) begin
          older[j] <= older[j] | (waiting[j] ? fill_onehot : 8'd0);
        end
      end
    end
  end

  // free list
  logic [11:0] take_mask;
  logic [11:0] release_mask;

  assign take_mask    = swap ? 12'(1) << free_pick : '0;
  assign release_mask = rel_valid ? 12'(1) << rel_slot : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 12'hF00;
    end else begin
      slot_free <= (slot_free & ~take_mask) | release_mask;
    end
  end

  // decode queue
  // The entry waits one cycle in a staging register so that cw_valid rises only
  // after the slot's last fill write has been presented to the memory.
  logic       stage_valid;
  logic [3:0] stage_slot;
  logic [2:0] stage_path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_slot  <= '0;
      stage_path  <= '0;
    end else begin
      stage_valid <= swap;
      stage_slot  <= swap_slot;
      stage_path  <= swap_path;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      join_line[l] = stage_valid && (stage_path[2:1] == 2'(l));
    end
  end

  logic [3:0]      queue_valid;
  logic [3:0][3:0] queue_slot;
  logic [3:0][2:0] queue_path;
  logic [3:0]      shift_valid;
  logic [3:0][3:0] shift_slot;
  logic [3:0][2:0] shift_path;
  logic [3:0]      queue_valid_next;
  logic [3:0][3:0] queue_slot_next;
  logic [3:0][2:0] queue_path_next;
  logic            queue_pop;

  assign cw_valid  = queue_valid[0];
  assign cw_slot   = queue_slot[0];
  assign cw_path   = queue_path[0];
  assign queue_pop = cw_valid & cw_ready;

  assign shift_valid = queue_pop ? {1'b0, queue_valid[3:1]} : queue_valid;
  assign shift_slot  = queue_pop ? {queue_slot[3], queue_slot[3:1]} : queue_slot;
  assign shift_path  = queue_pop ? {queue_path[3], queue_path[3:1]} : queue_path;

  always_comb begin
    queue_valid_next = shift_valid;
    queue_slot_next  = shift_slot;
    queue_path_next  = shift_path;
    for (int i = 0; i < 4; i++) begin
      logic tail;
      tail = ~shift_valid[i] & ((i == 0) ? 1'b1 : shift_valid[(i+3)%4]);
      if (stage_valid && tail) begin
        queue_valid_next[i] = 1'b1;
        queue_slot_next[i]  = stage_slot;
        queue_path_next[i]  = stage_path;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_slot  <= '0;
      queue_path  <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_slot  <= queue_slot_next;
      queue_path  <= queue_path_next;
    end
  end

  // fill write register
  logic       write_valid;
  logic [3:0] write_slot;
  logic [7:0] write_byte;
  logic [7:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= slot_sel;
    write_byte <= count_sel;
    write_data <= fill_data;
  end

  // port 0 arbitration
  logic write32;
  logic write8;
  logic read_out;
  logic read32;
  logic read8;

  assign out_rd_gnt = ~write_valid;
  assign write32    = write_valid & ~write_slot[3];
  assign write8     = write_valid & write_slot[3];
  assign read_out   = out_rd_en & ~write_valid;
  assign read32     = read_out & ~out_rd_slot[3];
  assign read8      = read_out & out_rd_slot[3];

  // slot memories
  logic        mem32_csb0;
  logic [8:0]  mem32_addr0;
  logic [3:0]  mem32_wmask0;
  logic [31:0] mem32_dout0;
  logic        mem32_csb1;
  logic [8:0]  mem32_addr1;
  logic [31:0] mem32_dout1;
  logic        mem8_csb0;
  logic [9:0]  mem8_addr0;
  logic [7:0]  mem8_dout0;
  logic        mem8_csb1;
  logic [9:0]  mem8_addr1;
  logic [7:0]  mem8_dout1;

  assign mem32_csb0   = ~(write32 | read32);
  assign mem32_addr0  = write_valid ? {write_slot[2:0], write_byte[7:2]} : {out_rd_slot[2:0], out_rd_addr[7:2]};
  assign mem32_wmask0 = 4'b0001 << write_byte[1:0];
  assign mem32_csb1   = ~(syn_rd_en & ~syn_rd_slot[3]);
  assign mem32_addr1  = {syn_rd_slot[2:0], syn_rd_addr[5:0]};

  assign mem8_csb0  = ~(write8 | read8);
  assign mem8_addr0 = write_valid ? {write_slot[1:0], write_byte} : {out_rd_slot[1:0], out_rd_addr};
  assign mem8_csb1  = ~(syn_rd_en & syn_rd_slot[3]);
  assign mem8_addr1 = {syn_rd_slot[1:0], syn_rd_addr};

  sram_512x32 u_slot_mem32 (
    .clk   (clk),
    .csb0  (mem32_csb0),
    .web0  (~write32),
    .wmask0(mem32_wmask0),
    .addr0 (mem32_addr0),
    .din0  ({4{write_data}}),
    .dout0 (mem32_dout0),
    .csb1  (mem32_csb1),
    .addr1 (mem32_addr1),
    .dout1 (mem32_dout1)
  );

  sram_1024x8 u_slot_mem8 (
    .clk   (clk),
    .csb0  (mem8_csb0),
    .web0  (~write8),
    .wmask0(1'b1),
    .addr0 (mem8_addr0),
    .din0  (write_data),
    .dout0 (mem8_dout0),
    .csb1  (mem8_csb1),
    .addr1 (mem8_addr1),
    .dout1 (mem8_dout1)
  );

  // read registers beside the macros
  logic       out_pending;
  logic       out_from8;
  logic [1:0] out_lane;
  logic       syn_pending;
  logic       syn_from8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pending <= 1'b0;
      syn_pending <= 1'b0;
    end else begin
      out_pending <= read_out;
      syn_pending <= syn_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    out_from8 <= out_rd_slot[3];
    out_lane  <= out_rd_addr[1:0];
    syn_from8 <= syn_rd_slot[3];
    if (out_pending) begin
      out_rd_data <= out_from8 ? mem8_dout0 : mem32_dout0[8*out_lane +: 8];
    end
    if (syn_pending) begin
      syn_rd_data <= syn_from8 ? {24'd0, mem8_dout1} : mem32_dout1;
    end
  end

endmodule
