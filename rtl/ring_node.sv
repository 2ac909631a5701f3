module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  output logic        hs_req,
  output logic        hs_write,
  output logic [15:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata,
  input  logic        hs_err,
  output logic        hs_core_reset
);

  localparam logic [31:0] NODE_ID = 32'h0DF2_0001;

  typedef enum logic [1:0] {
    KIND_PASS,
    KIND_DECREMENT,
    KIND_ADDRESSED
  } kind_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_DECIDE,
    NODE_WAIT,
    NODE_ANSWER
  } node_state_t;

  // pin registers
  logic       in_valid;
  logic       in_first;
  logic [7:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
      in_data  <= ring_in_data;
    end
  end

  // crossings into ctl_clk
  logic ack_sync;
  logic core_running;

  sync_2ff u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_ack),
    .q    (ack_sync)
  );

  // A core reset shorter than a ctl_clk period sets this flag, which keeps it until the next
  // edge, so the synchronizer below never misses it and the node ends the access with an error.
  logic core_reset_flag;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  sync_2ff u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (!core_reset_flag),
    .q    (core_running)
  );

  wire core_in_reset = !core_running;

  // The core serves no request after its reset until it has seen this copy of the node's view
  // rise and fall, so a request raised before the node saw the reset is never served after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_core_reset <= 1'b1;
    end else begin
      hs_core_reset <= core_in_reset;
    end
  end

  // packet framing
  node_state_t state;
  logic        rx_active;
  logic [2:0]  rx_next;
  logic        rx_drop;
  kind_t       rx_kind;
  logic        stray_run;
  logic        stage_head;
  logic        stage_body;
  logic [7:0]  stage_data;

  // the node stays busy until the core has also dropped its acknowledge
  wire busy          = state != NODE_IDLE || ack_sync;
  wire packet_start  = in_valid & in_first;
  wire packet_byte   = in_valid & !in_first & rx_active;
  wire packet_broken = rx_active & (!in_valid | in_first);
  wire stray_byte    = in_valid & !in_first & !rx_active;
  wire command_byte  = packet_byte & (rx_next == 3'd1);
  wire last_byte     = packet_byte & (rx_next == 3'd7);

  // byte 0 sits in the stage register while the command byte is at the pins' register
  kind_t command_kind;
  always_comb begin
    if (in_data[7]) begin
      command_kind = KIND_PASS;
    end else if (stage_data != 8'd0) begin
      command_kind = KIND_DECREMENT;
    end else begin
      command_kind = KIND_ADDRESSED;
    end
  end

  kind_t kind;
  always_comb begin
    if (command_byte) begin
      kind = command_kind;
    end else begin
      kind = rx_kind;
    end
  end

  wire hold_open      = !hs_req & !ack_sync;
  wire addressed_byte = packet_byte & !rx_drop & (kind == KIND_ADDRESSED);
  wire hold_blocked   = addressed_byte & !hold_open;
  wire hold_take      = addressed_byte & hold_open;
  wire packet_done    = hold_take & last_byte;

  wire count_error = (packet_start & busy)
                   | (packet_broken & !rx_drop)
                   | (stray_byte & !stray_run)
                   | hold_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active <= 1'b0;
      rx_next   <= '0;
      rx_drop   <= 1'b0;
      rx_kind   <= KIND_PASS;
      stray_run <= 1'b0;
    end else begin
      stray_run <= stray_byte;
      if (packet_start) begin
        rx_active <= 1'b1;
        rx_next   <= 3'd1;
        rx_drop   <= busy;
      end else if (packet_byte) begin
        rx_active <= !last_byte;
        rx_next   <= rx_next + 3'd1;
        if (hold_blocked) begin
          rx_drop <= 1'b1;
        end
        if (command_byte) begin
          rx_kind <= command_kind;
        end
      end else begin
        rx_active <= 1'b0;
      end
    end
  end

  // forwarding stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= 1'b0;
      stage_body <= 1'b0;
      stage_data <= '0;
    end else begin
      stage_head <= packet_start & !busy;
      stage_body <= packet_byte & !rx_drop & (kind != KIND_ADDRESSED);
      stage_data <= in_data;
    end
  end

  wire head_forward  = stage_head & command_byte & (command_kind != KIND_ADDRESSED);
  wire forward_valid = head_forward | stage_body;

  logic [7:0] forward_data;
  assign forward_data = (stage_head && command_kind == KIND_DECREMENT) ? stage_data - 8'd1 : stage_data;

  // hold registers, loaded while neither request nor acknowledge is up
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_take & !command_byte),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (hold_take && command_byte) begin
      hs_write <= in_data[0];
    end
  end

  // address and data bytes shift in behind the command byte
  always_ff @(posedge hold_clk) begin
    {hs_addr, hs_wdata} <= {hs_addr[7:0], hs_wdata, in_data};
  end

  // node registers
  logic [15:0] ring_errors;
  logic        errors_clk;

  // the gate also opens during reset, so the counter sees an edge in reset from any start
  clock_gate u_errors_gate (
    .clk        (clk),
    .enable     ((count_error & !(&ring_errors)) | !rst_n),
    .test_enable(scan_en),
    .gclk       (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_errors <= '0;
    end else begin
      ring_errors <= ring_errors + 16'd1;
    end
  end

  wire node_access = hs_addr[15:8] == 8'h00;
  wire node_error  = hs_write | (hs_addr[7:0] > 8'd2);

  logic [31:0] node_value;
  always_comb begin
    case (hs_addr[1:0])
      2'd0:    node_value = NODE_ID;
      2'd1:    node_value = {31'd0, core_in_reset};
      default: node_value = {16'd0, ring_errors};
    endcase
  end

  // answer contents
  logic        reply_load;
  logic        reply_error_next;
  logic [31:0] reply_data_next;
  logic        reply_clk;
  logic        reply_error;
  logic [31:0] reply_data;

  always_comb begin
    reply_load       = 1'b0;
    reply_error_next = 1'b1;
    case (state)
      NODE_DECIDE: begin
        reply_load       = node_access | core_in_reset;
        reply_error_next = !node_access | node_error;
      end
      NODE_WAIT: begin
        reply_load       = core_in_reset | ack_sync;
        reply_error_next = core_in_reset | hs_err;
      end
      default: ;
    endcase
  end

  always_comb begin
    if (hs_write) begin
      reply_data_next = hs_wdata;
    end else if (reply_error_next) begin
      reply_data_next = '0;
    end else if (node_access) begin
      reply_data_next = node_value;
    end else begin
      reply_data_next = hs_rdata;
    end
  end

  clock_gate u_reply_gate (
    .clk        (clk),
    .enable     (reply_load),
    .test_enable(scan_en),
    .gclk       (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_error <= reply_error_next;
    reply_data  <= reply_data_next;
  end

  // the core's answer must not change while the node may be taking it
  always @(hs_rdata or hs_err) begin
    assert (!(rst_n && state == NODE_WAIT && ack_sync && !core_in_reset));
  end

  // access sequence
  logic [2:0] answer_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= NODE_IDLE;
      hs_req       <= 1'b0;
      answer_index <= '0;
    end else begin
      case (state)
        NODE_IDLE: begin
          if (packet_done) begin
            state <= NODE_DECIDE;
          end
        end
        NODE_DECIDE: begin
          if (reply_load) begin
            state <= NODE_ANSWER;
          end else if (!ack_sync) begin
            hs_req <= 1'b1;
            state  <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (reply_load) begin
            hs_req <= 1'b0;
            state  <= NODE_ANSWER;
          end
        end
        NODE_ANSWER: begin
          answer_index <= answer_index + 3'd1;
          if (answer_index == 3'd7) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  wire answering = state == NODE_ANSWER;

  logic [7:0] answer_byte;
  always_comb begin
    case (answer_index)
      3'd0:    answer_byte = 8'h00;
      3'd1:    answer_byte = {1'b1, reply_error, 5'd0, hs_write};
      3'd2:    answer_byte = hs_addr[15:8];
      3'd3:    answer_byte = hs_addr[7:0];
      3'd4:    answer_byte = reply_data[31:24];
      3'd5:    answer_byte = reply_data[23:16];
      3'd6:    answer_byte = reply_data[15:8];
      default: answer_byte = reply_data[7:0];
    endcase
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= answering | forward_valid;
      ring_out_first <= answering ? answer_index == 3'd0 : head_forward;
      ring_out_data  <= answering ? answer_byte : forward_data;
    end
  end

endmodule
