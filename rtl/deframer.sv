module deframer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      cfg_line_up,
  input  logic [7:0][4:0] cfg_oh_len,

  input  logic [3:0]      join_line,
  output logic [3:0]      line_busy,

  input  logic            rs_valid,
  output logic            rs_ready,
  input  logic [2:0]      rs_path,
  input  logic [7:0]      rs_data,
  input  logic            rs_first,
  input  logic            rs_last,

  output logic [7:0]      crc_error,
  output logic [7:0]      oh_frame,
  output logic            oh_wr_valid,
  output logic [2:0]      oh_wr_path,
  output logic [3:0]      oh_wr_index,
  output logic [7:0]      oh_wr_data,

  output logic            df_valid,
  input  logic            df_ready,
  output logic [2:0]      df_path,
  output logic [7:0]      df_data
);

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int step = 0; step < 8; step++) begin
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h1D) : {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // line-up edge
  logic [3:0] line_up_q;
  logic [3:0] line_rise;
  logic [7:0] path_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_up_q <= '0;
    end else begin
      line_up_q <= cfg_line_up;
    end
  end

  assign line_rise = cfg_line_up & ~line_up_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      path_clear[p] = line_rise[p/2];
    end
  end

  // input buffer, two entries
  localparam int ENTRY = 13;

  logic             head_valid;
  logic [ENTRY-1:0] head;
  logic             spare_valid;
  logic [ENTRY-1:0] spare;
  logic [ENTRY-1:0] incoming;
  logic             push;
  logic             advance;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign incoming = {rs_path, rs_first, rs_last, rs_data};
  assign push     = rs_valid & rs_ready;

  always_comb begin
    head_valid_next  = head_valid;
    spare_valid_next = spare_valid;
    if (advance) begin
      head_valid_next  = spare_valid | push;
      spare_valid_next = spare_valid & push;
    end else if (push) begin
      head_valid_next  = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      rs_ready    <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
      rs_ready    <= ~(head_valid_next & spare_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head <= spare_valid ? spare : incoming;
    end else if (!head_valid) begin
      head <= incoming;
    end
    if (push && (advance ? spare_valid : head_valid)) begin
      spare <= incoming;
    end
  end

  // head byte
  logic [2:0] path;
  logic       first;
  logic       last;
  logic [7:0] data;
  logic       out_free;
  logic       path_up;

  assign path     = head[12:10];
  assign first    = head[9];
  assign last     = head[8];
  assign data     = head[7:0];
  assign out_free = ~df_valid | df_ready;
  assign path_up  = cfg_line_up[path[2:1]];

  // bytes of a line that is down are dropped, which also drains codewords decoded after it went down
  assign advance  = head_valid & (first | out_free | ~path_up);

  // per-path framing state
  logic [7:0][3:0] codeword_index;
  logic [7:0][7:0] crc;
  logic [7:0]      frame_seen;

  logic [3:0] index_sel;
  logic [7:0] crc_sel;
  logic       seen_sel;
  logic [4:0] index_inc;
  logic       frame_end;
  logic       live;
  logic       crc_octet;

  assign index_sel = codeword_index[path];
  assign crc_sel   = crc[path];
  assign seen_sel  = frame_seen[path];
  assign index_inc = {1'b0, index_sel} + 5'd1;
  assign frame_end = last & (index_inc == cfg_oh_len[path]);
  assign live      = advance & path_up & ~path_clear[path];
  assign crc_octet = first & (index_sel == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codeword_index <= '0;
      crc            <= '0;
      frame_seen     <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (path_clear[p]) begin
          codeword_index[p] <= '0;
          crc[p]            <= '0;
          frame_seen[p]     <= 1'b0;
        end else if (live && path == 3'(p)) begin
          if (!first) begin
            crc[p] <= crc8_byte(crc_sel, data);
          end else if (crc_octet) begin
            crc[p] <= '0;
          end
          if (last) begin
            codeword_index[p] <= frame_end ? 4'd0 : index_inc[3:0];
          end
          if (frame_end) begin
            frame_seen[p] <= 1'b1;
          end
        end
      end
    end
  end

  // status pulses and overhead writes
  logic [7:0] path_onehot;

  assign path_onehot = 8'(1) << path;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_error   <= '0;
      oh_frame    <= '0;
      oh_wr_valid <= 1'b0;
    end else begin
      crc_error   <= (live && crc_octet && seen_sel && data != crc_sel) ? path_onehot : '0;
      oh_frame    <= (live && frame_end) ? path_onehot : '0;
      oh_wr_valid <= live & first & (index_sel != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    oh_wr_path  <= path;
    oh_wr_index <= index_sel;
    oh_wr_data  <= data;
  end

  // data octets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      df_valid <= 1'b0;
    end else begin
      df_valid <= (live & ~first) | (df_valid & ~df_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (live && !first) begin
      df_path <= path;
      df_data <= data;
    end
  end

  // codewords of each line from the decode queue until their last byte has passed
  logic [3:0][3:0] codewords;
  logic [3:0]      leave_line;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      leave_line[l] = advance && last && (path[2:1] == 2'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codewords <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        codewords[l] <= codewords[l] + 4'(join_line[l]) - 4'(leave_line[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_busy[l] = codewords[l] != 4'd0 || join_line[l] || (df_valid && (df_path[2:1] == 2'(l)));
    end
  end

endmodule
