module oregano_dfr #(
  parameter int RS_LANES = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        tone_valid,
  output logic        tone_ready,
  input  logic [1:0]  tone_line,
  input  logic [9:0]  tone_index,
  input  logic        tone_sync,
  input  logic        tone_flip,
  input  logic [1:0]  tone_sync_number,
  input  logic [14:0] tone_bits,

  input  logic        lkp_valid,
  input  logic [1:0]  lkp_line,
  input  logic [9:0]  lkp_tone,
  input  logic        lkp_sync,
  input  logic        lkp_flip,
  input  logic [1:0]  lkp_sync_number,
  output logic        lkp_rsp_valid,
  output logic [3:0]  lkp_rsp_bits,
  output logic [11:0] lkp_rsp_gain,

  output logic        ilv_enable,
  output logic        ilv_req_valid,
  input  logic        ilv_req_ready,
  output logic        ilv_req_write,
  output logic [17:0] ilv_req_addr,
  output logic [7:0]  ilv_req_wdata,
  input  logic        ilv_rsp_valid,
  output logic        ilv_rsp_ready,
  input  logic [7:0]  ilv_rsp_data,

  output logic        ptm_valid,
  input  logic        ptm_ready,
  output logic [7:0]  ptm_data,
  output logic [1:0]  ptm_line,
  output logic        ptm_path,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data
);

  // resets
  logic core_rst_sync_n;
  logic ctl_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_ctl_reset_sync (
    .clk      (ctl_clk),
    .rst_n_in (ctl_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ctl_rst_sync_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // ring handshake
  logic        hs_req;
  logic        hs_write;
  logic [15:0] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;
  logic        hs_core_reset;

  // configuration
  logic [3:0]       cfg_line_up;
  logic [3:0]       line_busy;
  logic [3:0]       demap_busy;
  logic [3:0]       deinterleave_busy;
  logic [3:0]       decode_busy;
  logic [3:0]       output_busy;
  logic [3:0]       join_line;
  logic [3:0][10:0] cfg_num_tones;
  logic [7:0][7:0]  cfg_rs_n;
  logic [7:0][4:0]  cfg_rs_r;
  logic [7:0][7:0]  cfg_ilv_d;
  logic [7:0][17:0] cfg_ilv_base;
  logic [7:0][4:0]  cfg_oh_len;

  // table access from the ring
  logic        tm_req;
  logic        tm_write;
  logic [1:0]  tm_line;
  logic [2:0]  tm_kind;
  logic [8:0]  tm_word;
  logic [31:0] tm_wdata;
  logic        tm_done;
  logic        tm_err;
  logic [31:0] tm_rdata;

  // status
  logic [3:0] dropped_tone;
  logic [7:0] rs_corrected;
  logic [7:0] rs_failed;
  logic [7:0] crc_error;
  logic [7:0] oh_frame;
  logic       oh_wr_valid;
  logic [2:0] oh_wr_path;
  logic [3:0] oh_wr_index;
  logic [7:0] oh_wr_data;

  // table banks
  logic [7:0]       lk_rd_en;
  logic [8:0]       lk_rd_addr;
  logic [3:0]       lk_sync;
  logic             lk_flip;
  logic [1:0]       lk_number;
  logic [3:0]       lk_bank;
  logic [15:0]      lk_allow;
  logic [7:0][31:0] bank_dout1;
  logic [7:0]       dm_rd_en;
  logic [8:0]       dm_rd_addr;
  logic [3:0]       dm_sync;
  logic             dm_flip;
  logic [1:0]       dm_number;
  logic [3:0]       dm_bank;
  logic [15:0]      dm_allow;
  logic [7:0][13:0] bank_l0;
  logic [7:0][13:0] bank_l1;
  logic [7:0][31:0] bank_dout0;

  // demapper bytes per path
  logic [7:0]      db_valid;
  logic [7:0]      db_ready;
  logic [7:0][7:0] db_data;

  // deinterleaved bytes
  logic       fill_valid;
  logic       fill_ready;
  logic [2:0] fill_path;
  logic [7:0] fill_data;

  // slots and decoder
  logic        cw_valid;
  logic        cw_ready;
  logic [3:0]  cw_slot;
  logic [2:0]  cw_path;
  logic        syn_rd_en;
  logic [3:0]  syn_rd_slot;
  logic [7:0]  syn_rd_addr;
  logic [31:0] syn_rd_data;
  logic        out_rd_en;
  logic [3:0]  out_rd_slot;
  logic [7:0]  out_rd_addr;
  logic        out_rd_gnt;
  logic [7:0]  out_rd_data;
  logic        rel_valid;
  logic [3:0]  rel_slot;

  // corrected message bytes
  logic       rs_valid;
  logic       rs_ready;
  logic [2:0] rs_path;
  logic [7:0] rs_data;
  logic       rs_first;
  logic       rs_last;

  // descrambled message bytes
  logic       ds_valid;
  logic       ds_ready;
  logic [2:0] ds_path;
  logic [7:0] ds_data;
  logic       ds_first;
  logic       ds_last;

  // data octets
  logic       df_valid;
  logic       df_ready;
  logic [2:0] df_path;
  logic [7:0] df_data;

  assign line_busy = demap_busy | deinterleave_busy | decode_busy | output_busy;

  // control domain
  ring_node u_ring_node (
    .clk           (ctl_clk),
    .rst_n         (ctl_rst_sync_n),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data (ring_out_data),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_err        (hs_err),
    .hs_core_reset (hs_core_reset)
  );

  // core domain
  ctl_regs u_ctl_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .hs_req       (hs_req),
    .hs_write     (hs_write),
    .hs_addr      (hs_addr),
    .hs_wdata     (hs_wdata),
    .hs_ack       (hs_ack),
    .hs_rdata     (hs_rdata),
    .hs_err       (hs_err),
    .hs_core_reset(hs_core_reset),
    .cfg_line_up  (cfg_line_up),
    .line_busy    (line_busy),
    .cfg_num_tones(cfg_num_tones),
    .cfg_rs_n     (cfg_rs_n),
    .cfg_rs_r     (cfg_rs_r),
    .cfg_ilv_d    (cfg_ilv_d),
    .cfg_ilv_base (cfg_ilv_base),
    .cfg_oh_len   (cfg_oh_len),
    .tm_req       (tm_req),
    .tm_write     (tm_write),
    .tm_line      (tm_line),
    .tm_kind      (tm_kind),
    .tm_word      (tm_word),
    .tm_wdata     (tm_wdata),
    .tm_done      (tm_done),
    .tm_err       (tm_err),
    .tm_rdata     (tm_rdata),
    .dropped_tone (dropped_tone),
    .rs_corrected (rs_corrected),
    .rs_failed    (rs_failed),
    .crc_error    (crc_error),
    .oh_frame     (oh_frame),
    .oh_wr_valid  (oh_wr_valid),
    .oh_wr_path   (oh_wr_path),
    .oh_wr_index  (oh_wr_index),
    .oh_wr_data   (oh_wr_data)
  );

  table_mgr u_table_mgr (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .cfg_line_up  (cfg_line_up),
    .cfg_num_tones(cfg_num_tones),
    .tm_req       (tm_req),
    .tm_write     (tm_write),
    .tm_line      (tm_line),
    .tm_kind      (tm_kind),
    .tm_word      (tm_word),
    .tm_wdata     (tm_wdata),
    .tm_done      (tm_done),
    .tm_err       (tm_err),
    .tm_rdata     (tm_rdata),
    .lk_rd_en     (lk_rd_en),
    .lk_rd_addr   (lk_rd_addr),
    .lk_sync      (lk_sync),
    .lk_flip      (lk_flip),
    .lk_number    (lk_number),
    .lk_bank      (lk_bank),
    .lk_allow     (lk_allow),
    .bank_dout1   (bank_dout1),
    .dm_rd_en     (dm_rd_en),
    .dm_rd_addr   (dm_rd_addr),
    .dm_sync      (dm_sync),
    .dm_flip      (dm_flip),
    .dm_number    (dm_number),
    .dm_bank      (dm_bank),
    .dm_allow     (dm_allow),
    .bank_l0      (bank_l0),
    .bank_l1      (bank_l1),
    .bank_dout0   (bank_dout0)
  );

  lookup u_lookup (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .lkp_valid    (lkp_valid),
    .lkp_line     (lkp_line),
    .lkp_tone     (lkp_tone),
    .lkp_sync     (lkp_sync),
    .lkp_flip     (lkp_flip),
    .lkp_sync_number(lkp_sync_number),
    .lkp_rsp_valid(lkp_rsp_valid),
    .lkp_rsp_bits (lkp_rsp_bits),
    .lkp_rsp_gain (lkp_rsp_gain),
    .lk_rd_en     (lk_rd_en),
    .lk_rd_addr   (lk_rd_addr),
    .lk_sync      (lk_sync),
    .lk_flip      (lk_flip),
    .lk_number    (lk_number),
    .lk_bank      (lk_bank),
    .lk_allow     (lk_allow),
    .bank_dout1   (bank_dout1)
  );

  demapper u_demapper (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_line    (tone_line),
    .tone_index   (tone_index),
    .tone_sync    (tone_sync),
    .tone_flip    (tone_flip),
    .tone_sync_number(tone_sync_number),
    .tone_bits    (tone_bits),
    .dm_rd_en     (dm_rd_en),
    .dm_rd_addr   (dm_rd_addr),
    .dm_sync      (dm_sync),
    .dm_flip      (dm_flip),
    .dm_number    (dm_number),
    .dm_bank      (dm_bank),
    .dm_allow     (dm_allow),
    .bank_l0      (bank_l0),
    .bank_l1      (bank_l1),
    .bank_dout0   (bank_dout0),
    .cfg_line_up  (cfg_line_up),
    .cfg_num_tones(cfg_num_tones),
    .dropped_tone (dropped_tone),
    .line_busy    (demap_busy),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_data      (db_data)
  );

  deinterleaver u_deinterleaver (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .db_valid     (db_valid),
    .db_ready     (db_ready),
    .db_data      (db_data),
    .ilv_enable   (ilv_enable),
    .ilv_req_valid(ilv_req_valid),
    .ilv_req_ready(ilv_req_ready),
    .ilv_req_write(ilv_req_write),
    .ilv_req_addr (ilv_req_addr),
    .ilv_req_wdata(ilv_req_wdata),
    .ilv_rsp_valid(ilv_rsp_valid),
    .ilv_rsp_ready(ilv_rsp_ready),
    .ilv_rsp_data (ilv_rsp_data),
    .cfg_line_up  (cfg_line_up),
    .cfg_rs_n     (cfg_rs_n),
    .cfg_ilv_d    (cfg_ilv_d),
    .cfg_ilv_base (cfg_ilv_base),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_path    (fill_path),
    .fill_data    (fill_data),
    .line_busy    (deinterleave_busy)
  );

  slot_buffer u_slot_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_path  (fill_path),
    .fill_data  (fill_data),
    .cfg_line_up(cfg_line_up),
    .cfg_rs_n   (cfg_rs_n),
    .cw_valid   (cw_valid),
    .cw_ready   (cw_ready),
    .cw_slot    (cw_slot),
    .cw_path    (cw_path),
    .join_line  (join_line),
    .syn_rd_en  (syn_rd_en),
    .syn_rd_slot(syn_rd_slot),
    .syn_rd_addr(syn_rd_addr),
    .syn_rd_data(syn_rd_data),
    .out_rd_en  (out_rd_en),
    .out_rd_slot(out_rd_slot),
    .out_rd_addr(out_rd_addr),
    .out_rd_gnt (out_rd_gnt),
    .out_rd_data(out_rd_data),
    .rel_valid  (rel_valid),
    .rel_slot   (rel_slot)
  );

  rs_decoder #(
    .RS_LANES(RS_LANES)
  ) u_rs_decoder (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_slot     (cw_slot),
    .cw_path     (cw_path),
    .syn_rd_en   (syn_rd_en),
    .syn_rd_slot (syn_rd_slot),
    .syn_rd_addr (syn_rd_addr),
    .syn_rd_data (syn_rd_data),
    .out_rd_en   (out_rd_en),
    .out_rd_slot (out_rd_slot),
    .out_rd_addr (out_rd_addr),
    .out_rd_gnt  (out_rd_gnt),
    .out_rd_data (out_rd_data),
    .rel_valid   (rel_valid),
    .rel_slot    (rel_slot),
    .cfg_rs_n    (cfg_rs_n),
    .cfg_rs_r    (cfg_rs_r),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_path     (rs_path),
    .rs_data     (rs_data),
    .rs_first    (rs_first),
    .rs_last     (rs_last),
    .rs_corrected(rs_corrected),
    .rs_failed   (rs_failed)
  );

  descrambler u_descrambler (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .cfg_line_up(cfg_line_up),
    .in_valid   (rs_valid),
    .in_ready   (rs_ready),
    .in_path    (rs_path),
    .in_data    (rs_data),
    .in_first   (rs_first),
    .in_last    (rs_last),
    .out_valid  (ds_valid),
    .out_ready  (ds_ready),
    .out_path   (ds_path),
    .out_data   (ds_data),
    .out_first  (ds_first),
    .out_last   (ds_last)
  );

  deframer u_deframer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .rs_valid   (ds_valid),
    .rs_ready   (ds_ready),
    .rs_path    (ds_path),
    .rs_data    (ds_data),
    .rs_first   (ds_first),
    .rs_last    (ds_last),
    .cfg_line_up(cfg_line_up),
    .cfg_oh_len (cfg_oh_len),
    .join_line  (join_line),
    .line_busy  (decode_busy),
    .crc_error  (crc_error),
    .oh_frame   (oh_frame),
    .oh_wr_valid(oh_wr_valid),
    .oh_wr_path (oh_wr_path),
    .oh_wr_index(oh_wr_index),
    .oh_wr_data (oh_wr_data),
    .df_valid   (df_valid),
    .df_ready   (df_ready),
    .df_path    (df_path),
    .df_data    (df_data)
  );

  ptm_out u_ptm_out (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .df_valid (df_valid),
    .df_ready (df_ready),
    .df_path  (df_path),
    .df_data  (df_data),
    .ptm_valid(ptm_valid),
    .ptm_ready(ptm_ready),
    .ptm_data (ptm_data),
    .ptm_line (ptm_line),
    .ptm_path (ptm_path),
    .line_busy(output_busy)
  );

endmodule
