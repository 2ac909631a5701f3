module descrambler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] cfg_line_up,

  input  logic       in_valid,
  output logic       in_ready,
  input  logic [2:0] in_path,
  input  logic [7:0] in_data,
  input  logic       in_first,
  input  logic       in_last,

  output logic       out_valid,
  input  logic       out_ready,
  output logic [2:0] out_path,
  output logic [7:0] out_data,
  output logic       out_first,
  output logic       out_last
);

  // last 23 received bits of each path, oldest in bit 0
  logic [22:0] history [8];

  logic        take;
  logic [22:0] selected;
  logic [7:0]  plain;

  assign in_ready = ~out_valid | out_ready;
  assign take     = in_valid & in_ready;

  // octet bit i is x(n+i) and history bit j is x(n-23+j), so the taps n+i-18 and n+i-23
  // are history bits i+5 and i
  assign selected = history[in_path];
  assign plain    = in_data ^ selected[12:5] ^ selected[7:0];

  // history is held clear while the line is down, which also covers a core reset
  for (genvar p = 0; p < 8; p++) begin : g_path
    always_ff @(posedge clk) begin
      if (!cfg_line_up[p/2]) begin
        history[p] <= '0;
      end else if (take && in_path == 3'(p)) begin
        history[p] <= {in_data, history[p][22:8]};
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_path  <= in_path;
      out_data  <= plain;
      out_first <= in_first;
      out_last  <= in_last;
    end
  end

endmodule
