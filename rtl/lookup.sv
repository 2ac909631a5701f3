module lookup (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 lkp_valid,
  input  logic [1:0]           lkp_line,
  input  logic [9:0]           lkp_tone,
  input  logic                 lkp_sync,
  input  logic                 lkp_flip,
  input  logic [1:0]           lkp_sync_number,
  output logic                 lkp_rsp_valid,
  output logic [3:0]           lkp_rsp_bits,
  output logic [11:0]          lkp_rsp_gain,

  output logic [7:0]           lk_rd_en,
  output logic [8:0]           lk_rd_addr,
  output logic [3:0]           lk_sync,
  output logic                 lk_flip,
  output logic [1:0]           lk_number,
  input  logic [3:0]           lk_bank,
  input  logic [15:0]          lk_allow,
  input  logic [7:0][31:0]     bank_dout1
);

  // request register at the pins
  logic        req_valid;
  logic [1:0]  req_line;
  logic [9:0]  req_tone;
  logic        req_sync;
  logic        req_flip;
  logic [1:0]  req_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= lkp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_line <= lkp_line;
    req_tone <= lkp_tone;
    req_sync <= lkp_sync;
    req_flip <= lkp_flip;
    req_number <= lkp_sync_number;
  end

  // bank select, port-1 address
  wire       bank   = lk_bank[req_line] ^ (req_sync & req_flip & lk_allow[{req_line, req_number}]);
  wire [2:0] bank_k = {req_line, bank};

  for (genvar k = 0; k < 8; k++) begin : g_enable
    assign lk_rd_en[k] = req_valid & (bank_k == k);
  end

  for (genvar l = 0; l < 4; l++) begin : g_sync
    assign lk_sync[l] = req_valid & req_sync & (req_line == l);
  end

  assign lk_flip    = req_flip;
  assign lk_number  = req_number;
  assign lk_rd_addr = req_tone[9:1];

  logic       read_valid;
  logic [2:0] read_bank;
  logic       read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= bank_k;
    read_half <= req_tone[0];
  end

  // read register beside each bank, half selected
  logic [7:0]       bank_valid;
  logic [7:0][15:0] bank_entry;

  for (genvar k = 0; k < 8; k++) begin : g_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_valid[k] <= 1'b0;
      end else begin
        bank_valid[k] <= read_valid & (read_bank == k);
      end
    end

    always_ff @(posedge clk) begin
      bank_entry[k] <= read_half ? bank_dout1[k][31:16] : bank_dout1[k][15:0];
    end
  end

  // bank mux, response register at the pins
  logic [15:0] entry;

  always_comb begin
    entry = 16'd0;
    for (int k = 0; k < 8; k++) begin
      entry = entry | (bank_entry[k] & {16{bank_valid[k]}});
    end
  end

  logic        rsp_valid;
  logic [15:0] rsp_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= |bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_entry <= entry;
  end

  assign lkp_rsp_valid = rsp_valid;
  assign lkp_rsp_bits  = rsp_entry[3:0];
  assign lkp_rsp_gain  = rsp_entry[15:4];

endmodule
