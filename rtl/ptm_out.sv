module ptm_out (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       df_valid,
  output logic       df_ready,
  input  logic [2:0] df_path,
  input  logic [7:0] df_data,

  output logic       ptm_valid,
  input  logic       ptm_ready,
  output logic [7:0] ptm_data,
  output logic [1:0] ptm_line,
  output logic       ptm_path,

  output logic [3:0] line_busy
);

  localparam int DEPTH = 4;

  // byte queue
  logic [DEPTH-1:0][10:0] entry;
  logic [1:0]             read_ptr;
  logic [1:0]             write_ptr;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   push;

  // pin-side handshake history
  // ptm_ready only steers the pin registers. Whether the pin registers took a
  // byte is worked out one cycle later from registered copies, and the queue
  // offers the byte after it in the meantime.
  logic ready_q;
  logic out_valid_q;
  logic offer_valid_q;
  logic taken;

  assign taken = (ready_q | ~out_valid_q) & offer_valid_q;

  // next byte offered to the pins
  logic        offer_valid;
  logic [10:0] offer;

  assign offer_valid = count > {2'b00, taken};
  assign offer       = entry[read_ptr + {1'b0, taken}];

  assign push       = df_valid & df_ready;
  assign count_next = count + {2'b00, push} - {2'b00, taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr      <= '0;
      write_ptr     <= '0;
      count         <= '0;
      df_ready      <= 1'b0;
      ready_q       <= 1'b0;
      out_valid_q   <= 1'b0;
      offer_valid_q <= 1'b0;
    end else begin
      read_ptr      <= read_ptr + {1'b0, taken};
      write_ptr     <= write_ptr + {1'b0, push};
      count         <= count_next;
      df_ready      <= count_next < 3'(DEPTH);
      ready_q       <= ptm_ready;
      out_valid_q   <= ptm_valid;
      offer_valid_q <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {df_path, df_data};
    end
  end

  // pin registers
  // The payload only loads with a valid byte, so the pins stay quiet and known
  // while the port is idle.
  logic        hold_valid;
  logic [10:0] hold;
  logic [10:0] next;
  logic [10:0] pins;

  assign next       = offer_valid ? offer : pins;
  assign hold_valid = ptm_valid | offer_valid;
  assign hold       = ptm_valid ? pins : next;
  assign ptm_data   = pins[7:0];
  assign ptm_line   = pins[10:9];
  assign ptm_path   = pins[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptm_valid <= 1'b0;
      pins      <= '0;
    end else if (ptm_ready) begin
      ptm_valid <= offer_valid;
      pins      <= next;
    end else begin
      ptm_valid <= hold_valid;
      pins      <= hold;
    end
  end

  // octets of each line between the queue's input and the pins
  logic [3:0][2:0] octets;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octets <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        octets[l] <= octets[l] + 3'(push && (df_path[2:1] == 2'(l)))
                   - 3'(ptm_valid && ptm_ready && (ptm_line == 2'(l)));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      line_busy[l] = octets[l] != 3'd0;
    end
  end

endmodule
