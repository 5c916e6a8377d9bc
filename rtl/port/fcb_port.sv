module fcb_port
  import fcb_pkg::*;
#(
  parameter int FIFO_DEPTH = 6
) (
  input  logic                  core_clk,
  input  logic                  fc_rx_clk,
  input  logic                  fc_tx_clk,
  input  logic                  scan_clk,
  input  logic                  core_rst_n,
  input  logic                  fc_rx_rst_n,
  input  logic                  fc_tx_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0] scan_in,
  output logic [PORT_SCAN_CHAINS-1:0] scan_out,

  input  logic [63:0]           mac_rx_data,
  input  logic [1:0]            mac_rx_ctl,
  input  logic                  mac_rx_valid,
  output logic [63:0]           mac_tx_data,
  output logic [1:0]            mac_tx_ctl,
  output logic                  mac_tx_valid,
  input  logic                  mac_tx_ready,

  output logic                  rxb_wvalid,
  output logic [6:0]            rxb_waddr,
  output logic [BANK_WIDTH-1:0] rxb_wdata,
  input  logic                  rxb_wack,
  input  logic                  rxb_free,
  input  logic [2:0]            rxb_free_slot,
  output logic                  rxd_valid,
  output logic [RXD_WIDTH-1:0]  rxd_data,
  input  logic                  rxd_take,

  input  logic                  txb_wdone,
  output logic                  txb_rreq,
  input  logic                  txb_rvalid,
  input  logic [BANK_WIDTH-1:0] txb_rdata,
  input  logic                  txd_valid,
  input  logic [TXD_WIDTH-1:0]  txd_data,
  output logic                  txd_free,
  output logic                  tx_reset,

  output logic                  ctx_ce,
  output logic                  ctx_we,
  output logic [7:0]            ctx_addr,
  output logic [CTX_WIDTH-1:0]  ctx_wdata,
  input  logic [CTX_WIDTH-1:0]  ctx_rdata,

  output logic                  tag_req,
  output logic                  tag_we,
  output logic [RXID_WIDTH-1:0] tag_addr,
  output logic [TAG_WIDTH-1:0]  tag_wdata,
  input  logic                  tag_ack,
  input  logic                  tag_rvalid,
  input  logic [TAG_WIDTH-1:0]  tag_rdata,

  input  logic                  cfg_valid,
  input  logic                  cfg_we,
  input  logic [11:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata
);

  // clocks and resets
  logic clk_core;
  logic clk_rx;
  logic clk_tx;
  logic clk_rx_path;
  logic core_rst;
  logic core_rst_next;
  logic fc_rx_rst;
  logic fc_rx_rst_next;
  logic fc_tx_rst;
  logic fc_tx_rst_next;
  logic rx_rst;
  logic tx_rst;
  logic rx_clock_enable;

  // receive path
  logic word_valid;
  logic [63:0] word_data;
  logic [1:0] word_ctl;
  logic fifo_pending;
  logic overflow;
  logic fw_valid;
  logic [63:0] fw_data;
  logic fw_two;
  logic fw_sof;
  logic fw_eof;
  logic [1:0] fw_eof_kind;
  logic fw_err;
  logic [1:0] ev_r_rdy;
  logic ev_bb_scs;
  logic ev_bb_scr;
  logic [1:0] ev_other_os;
  logic decode_busy;
  logic crc_done;
  logic crc_ok;
  logic crc_busy;
  logic frame_rx;

  logic pw_frame_start;
  logic pw_valid;
  logic [63:0] pw_data;
  logic pw_two;
  logic pw_last;
  logic pw_frame_drop;
  logic [2:0] start_slot;
  logic start_has_slot;
  logic frame_overrun;
  logic desc_push;
  logic [RXD_WIDTH-1:0] desc_data;
  logic desc_pending;
  logic desc_has_slot;
  logic desc_ready;
  logic desc_resolve;
  logic [STATUS_WIDTH-1:0] desc_status;
  logic slot_drop;
  logic [2:0] slot_drop_id;
  logic slot_freed;
  logic [3:0] slots_used;

  // exchanges and logins
  logic alloc;
  logic [RXID_WIDTH-1:0] alloc_id;
  logic alloc_ok;
  logic pool_empty;
  logic [RXID_WIDTH-1:0] query_id;
  logic query_hit;
  logic rxid_release;
  logic [RXID_WIDTH-1:0] rxid_release_id;
  logic tag_inv_req;
  logic [RXID_WIDTH-1:0] tag_inv_rxid;
  logic tag_inv_ack;
  logic reject_push;
  logic [LOGIN_WIDTH-1:0] reject_login;
  logic [15:0] reject_ox_id;
  logic [15:0] reject_rx_id;
  logic reject_full;
  logic match_req;
  logic [NPORT_ID_WIDTH-1:0] match_sid;
  logic match_hit;
  logic [LOGIN_WIDTH-1:0] match_index;
  logic [LOGIN_WIDTH-1:0] login_index;
  logic [NPORT_ID_WIDTH-1:0] login_nport_id;
  logic [1:0] login_max_code;
  logic ctrl_enable;
  logic [3:0] ctrl_bb_sc_n;
  logic bb_sc_restart;
  logic [7:0] ctrl_tx_credit;
  logic [NPORT_ID_WIDTH-1:0] port_id;
  logic [COUNTERS-1:0] count_rx;
  logic [COUNTERS-1:0] count_check;
  logic [COUNTERS-1:0] count_tx;

  // context requests
  logic rx_ctx_req;
  logic [1:0] rx_ctx_kind;
  logic [RXID_WIDTH-1:0] rx_ctx_rxid;
  logic [SEQ_WIDTH-1:0] rx_ctx_seq;
  logic [31:0] rx_ctx_param;
  logic [9:0] rx_ctx_bytes;
  logic rx_ctx_ack;
  logic rx_ctx_done;
  logic [STATUS_WIDTH-1:0] rx_ctx_status;
  logic tx_ctx_req;
  logic [1:0] tx_ctx_kind;
  logic [RXID_WIDTH-1:0] tx_ctx_rxid;
  logic [OFFSET_WIDTH-1:0] tx_ctx_offset;
  logic [11:0] tx_ctx_bytes;
  logic [BURST_WIDTH-1:0] tx_ctx_burst;
  logic tx_ctx_ack;
  logic tx_ctx_done;
  logic [STATUS_WIDTH-1:0] tx_ctx_status;
  logic [SEQ_WIDTH-1:0] tx_ctx_seq;

  // transmit path
  logic td_valid;
  logic [TXD_WIDTH-1:0] td_data;
  logic td_reset;
  logic td_pop;
  logic lane_valid;
  logic [63:0] lane_data;
  logic lane_take;
  logic lane_end;
  logic [7:0] ring_words;
  logic credit_ok;
  logic [7:0] credit_count;
  logic r_rdy_owed;
  logic r_rdy_owed_two;
  logic bb_scs_due;
  logic bb_scr_due;
  logic bb_scr_next;
  logic cnt_bbsc_rx;
  logic cnt_bbsc_tx;
  logic frame_sent;
  logic [1:0] r_rdy_sent;
  logic bb_scs_sent;
  logic bb_scr_sent;
  logic fifo_full;
  logic fifo_wr_en;
  logic [FIFO_WIDTH-1:0] fifo_wr_data;

  // the flow stitches the scan chains
  assign scan_out = '0;

  clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  clock_mux u_rx_clock_mux (
    .clk       (fc_rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_rx)
  );

  clock_mux u_tx_clock_mux (
    .clk       (fc_tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_tx)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .rst_next  (core_rst_next)
  );

  reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_n     (fc_rx_rst_n),
    .test_mode (test_mode),
    .rst       (fc_rx_rst),
    .rst_next  (fc_rx_rst_next)
  );

  reset_sync u_tx_reset (
    .clk       (clk_tx),
    .rst_n     (fc_tx_rst_n),
    .test_mode (test_mode),
    .rst       (fc_tx_rst),
    .rst_next  (fc_tx_rst_next)
  );

  // receive path
  rx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_rx_fifo (
    .fc_rx_clk      (clk_rx),
    .fc_rx_rst      (fc_rx_rst),
    .fc_rx_rst_next (fc_rx_rst_next),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_ctl     (mac_rx_ctl),
    .mac_rx_valid   (mac_rx_valid),
    .core_clk       (clk_core),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_next),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ctl       (word_ctl),
    .pending        (fifo_pending),
    .rx_rst         (rx_rst),
    .overflow       (overflow)
  );

  clock_gate u_rx_clock_gate (
    .clk         (clk_core),
    .enable      (rx_clock_enable),
    .test_enable (test_mode),
    .gclk        (clk_rx_path)
  );

  rx_decode u_rx_decode (
    .clk         (clk_rx_path),
    .rst         (rx_rst),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_ctl    (word_ctl),
    .fw_valid    (fw_valid),
    .fw_data     (fw_data),
    .fw_two      (fw_two),
    .fw_sof      (fw_sof),
    .fw_eof      (fw_eof),
    .fw_eof_kind (fw_eof_kind),
    .fw_err      (fw_err),
    .ev_r_rdy    (ev_r_rdy),
    .ev_bb_scs   (ev_bb_scs),
    .ev_bb_scr   (ev_bb_scr),
    .ev_other_os (ev_other_os),
    .busy        (decode_busy)
  );

  // a receive reset keeps the verdict of a frame whose EOF was taken
  rx_crc u_rx_crc (
    .clk      (clk_rx_path),
    .rst      (core_rst),
    .fw_valid (fw_valid),
    .fw_data  (fw_data),
    .fw_two   (fw_two),
    .fw_sof   (fw_sof),
    .fw_eof   (fw_eof),
    .crc_done (crc_done),
    .crc_ok   (crc_ok),
    .busy     (crc_busy)
  );

  rx_parse u_rx_parse (
    .clk             (clk_rx_path),
    .rst             (core_rst),
    .rx_rst          (rx_rst),
    .fifo_pending    (fifo_pending),
    .decode_busy     (decode_busy),
    .crc_busy        (crc_busy),
    .rx_clock_enable (rx_clock_enable),
    .fw_valid        (fw_valid),
    .fw_data         (fw_data),
    .fw_two          (fw_two),
    .fw_sof          (fw_sof),
    .fw_eof          (fw_eof),
    .fw_eof_kind     (fw_eof_kind),
    .fw_err          (fw_err),
    .crc_done        (crc_done),
    .crc_ok          (crc_ok),
    .port_id         (port_id),
    .ctrl_enable     (ctrl_enable),
    .match_req       (match_req),
    .match_sid       (match_sid),
    .match_hit       (match_hit),
    .match_index     (match_index),
    .pw_frame_start  (pw_frame_start),
    .pw_valid        (pw_valid),
    .pw_data         (pw_data),
    .pw_two          (pw_two),
    .pw_last         (pw_last),
    .pw_frame_drop   (pw_frame_drop),
    .start_slot      (start_slot),
    .start_has_slot  (start_has_slot),
    .frame_overrun   (frame_overrun),
    .desc_push       (desc_push),
    .desc_data       (desc_data),
    .desc_pending    (desc_pending),
    .desc_has_slot   (desc_has_slot),
    .desc_ready      (desc_ready),
    .desc_resolve    (desc_resolve),
    .desc_status     (desc_status),
    .slot_drop       (slot_drop),
    .slot_drop_id    (slot_drop_id),
    .alloc           (alloc),
    .alloc_id        (alloc_id),
    .alloc_ok        (alloc_ok),
    .pool_empty      (pool_empty),
    .query_id        (query_id),
    .query_hit       (query_hit),
    .rx_ctx_req      (rx_ctx_req),
    .rx_ctx_ack      (rx_ctx_ack),
    .rx_ctx_kind     (rx_ctx_kind),
    .rx_ctx_rxid     (rx_ctx_rxid),
    .rx_ctx_seq      (rx_ctx_seq),
    .rx_ctx_param    (rx_ctx_param),
    .rx_ctx_bytes    (rx_ctx_bytes),
    .rx_ctx_done     (rx_ctx_done),
    .rx_ctx_status   (rx_ctx_status),
    .tag_req         (tag_req),
    .tag_we          (tag_we),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_ack         (tag_ack),
    .tag_rvalid      (tag_rvalid),
    .tag_rdata       (tag_rdata),
    .tag_inv_req     (tag_inv_req),
    .tag_inv_rxid    (tag_inv_rxid),
    .tag_inv_ack     (tag_inv_ack),
    .reject_push     (reject_push),
    .reject_login    (reject_login),
    .reject_ox_id    (reject_ox_id),
    .reject_rx_id    (reject_rx_id),
    .reject_full     (reject_full),
    .frame_rx        (frame_rx),
    .count_rx        (count_rx),
    .count_check     (count_check)
  );

  rx_pack u_rx_pack (
    .clk            (clk_core),
    .rst            (core_rst),
    .rx_rst         (rx_rst),
    .pw_frame_start (pw_frame_start),
    .pw_valid       (pw_valid),
    .pw_data        (pw_data),
    .pw_two         (pw_two),
    .pw_last        (pw_last),
    .pw_frame_drop  (pw_frame_drop),
    .start_slot     (start_slot),
    .start_has_slot (start_has_slot),
    .frame_overrun  (frame_overrun),
    .desc_push      (desc_push),
    .desc_data      (desc_data),
    .desc_pending   (desc_pending),
    .desc_has_slot  (desc_has_slot),
    .desc_ready     (desc_ready),
    .desc_resolve   (desc_resolve),
    .desc_status    (desc_status),
    .slot_drop      (slot_drop),
    .slot_drop_id   (slot_drop_id),
    .rxb_wvalid     (rxb_wvalid),
    .rxb_waddr      (rxb_waddr),
    .rxb_wdata      (rxb_wdata),
    .rxb_wack       (rxb_wack),
    .rxb_free       (rxb_free),
    .rxb_free_slot  (rxb_free_slot),
    .rxd_valid      (rxd_valid),
    .rxd_data       (rxd_data),
    .rxd_take       (rxd_take),
    .slot_freed     (slot_freed),
    .slots_used     (slots_used)
  );

  rxid_alloc u_rxid_alloc (
    .clk           (clk_core),
    .rst           (core_rst),
    .alloc         (alloc),
    .alloc_id      (alloc_id),
    .alloc_ok      (alloc_ok),
    .pool_empty    (pool_empty),
    .release_valid (rxid_release),
    .release_id    (rxid_release_id),
    .query_id      (query_id),
    .query_hit     (query_hit)
  );

  login_table u_login_table (
    .clk               (clk_core),
    .rst               (core_rst),
    .cfg_valid         (cfg_valid),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata),
    .ctrl_enable       (ctrl_enable),
    .ctrl_bb_sc_n      (ctrl_bb_sc_n),
    .bb_sc_restart     (bb_sc_restart),
    .ctrl_tx_credit    (ctrl_tx_credit),
    .port_id           (port_id),
    .status_credit     (credit_count),
    .status_slots      (slots_used),
    .status_pool_empty (pool_empty),
    .status_tx_reset   (tx_rst),
    .count_rx          (count_rx),
    .count_check       (count_check),
    .count_tx          (count_tx),
    .count_link        ({{8'b0, ev_other_os[1], 4'b0},
                         {cnt_bbsc_tx, cnt_bbsc_rx, 6'b0, ev_other_os[0], 4'b0}}),
    .count_fifo        ({8'b0, overflow, 4'b0}),
    .match_req         (match_req),
    .match_sid         (match_sid),
    .match_hit         (match_hit),
    .match_index       (match_index),
    .login_index       (login_index),
    .login_nport_id    (login_nport_id),
    .login_max_code    (login_max_code)
  );

  ctx_engine u_ctx_engine (
    .clk           (clk_core),
    .rst           (core_rst),
    .rx_ctx_req    (rx_ctx_req),
    .rx_ctx_kind   (rx_ctx_kind),
    .rx_ctx_rxid   (rx_ctx_rxid),
    .rx_ctx_seq    (rx_ctx_seq),
    .rx_ctx_param  (rx_ctx_param),
    .rx_ctx_bytes  (rx_ctx_bytes),
    .rx_ctx_ack    (rx_ctx_ack),
    .rx_ctx_done   (rx_ctx_done),
    .rx_ctx_status (rx_ctx_status),
    .tx_ctx_req    (tx_ctx_req),
    .tx_ctx_kind   (tx_ctx_kind),
    .tx_ctx_rxid   (tx_ctx_rxid),
    .tx_ctx_offset (tx_ctx_offset),
    .tx_ctx_bytes  (tx_ctx_bytes),
    .tx_ctx_burst  (tx_ctx_burst),
    .tx_ctx_ack    (tx_ctx_ack),
    .tx_ctx_done   (tx_ctx_done),
    .tx_ctx_status (tx_ctx_status),
    .tx_ctx_seq    (tx_ctx_seq),
    .ctx_ce        (ctx_ce),
    .ctx_we        (ctx_we),
    .ctx_addr      (ctx_addr),
    .ctx_wdata     (ctx_wdata),
    .ctx_rdata     (ctx_rdata)
  );

  bb_credit u_bb_credit (
    .clk            (clk_core),
    .rst            (core_rst),
    .tx_rst         (tx_rst),
    .ev_r_rdy       (ev_r_rdy),
    .ev_bb_scs      (ev_bb_scs),
    .ev_bb_scr      (ev_bb_scr),
    .frame_rx       (frame_rx),
    .slot_freed     (slot_freed),
    .frame_sent     (frame_sent),
    .r_rdy_sent     (r_rdy_sent),
    .bb_scs_sent    (bb_scs_sent),
    .bb_scr_sent    (bb_scr_sent),
    .ctrl_bb_sc_n   (ctrl_bb_sc_n),
    .bb_sc_restart  (bb_sc_restart),
    .ctrl_tx_credit (ctrl_tx_credit),
    .credit_ok      (credit_ok),
    .credit_count   (credit_count),
    .r_rdy_owed     (r_rdy_owed),
    .r_rdy_owed_two (r_rdy_owed_two),
    .bb_scs_due     (bb_scs_due),
    .bb_scr_due     (bb_scr_due),
    .bb_scr_next    (bb_scr_next),
    .cnt_bbsc_rx    (cnt_bbsc_rx),
    .cnt_bbsc_tx    (cnt_bbsc_tx)
  );

  // transmit path
  tx_unpack u_tx_unpack (
    .clk        (clk_core),
    .rst        (core_rst),
    .tx_rst     (tx_rst),
    .txd_valid  (txd_valid),
    .txd_data   (txd_data),
    .txd_free   (txd_free),
    .txb_wdone  (txb_wdone),
    .txb_rreq   (txb_rreq),
    .txb_rvalid (txb_rvalid),
    .txb_rdata  (txb_rdata),
    .td_valid   (td_valid),
    .td_data    (td_data),
    .td_reset   (td_reset),
    .td_pop     (td_pop),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_take  (lane_take),
    .lane_end   (lane_end),
    .ring_words (ring_words)
  );

  tx_frame u_tx_frame (
    .clk             (clk_core),
    .rst             (core_rst),
    .tx_rst          (tx_rst),
    .td_valid        (td_valid),
    .td_data         (td_data),
    .td_reset        (td_reset),
    .td_pop          (td_pop),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_take       (lane_take),
    .lane_end        (lane_end),
    .ring_words      (ring_words),
    .tx_ctx_req      (tx_ctx_req),
    .tx_ctx_kind     (tx_ctx_kind),
    .tx_ctx_rxid     (tx_ctx_rxid),
    .tx_ctx_offset   (tx_ctx_offset),
    .tx_ctx_bytes    (tx_ctx_bytes),
    .tx_ctx_burst    (tx_ctx_burst),
    .tx_ctx_ack      (tx_ctx_ack),
    .tx_ctx_done     (tx_ctx_done),
    .tx_ctx_status   (tx_ctx_status),
    .tx_ctx_seq      (tx_ctx_seq),
    .login_index     (login_index),
    .login_nport_id  (login_nport_id),
    .login_max_code  (login_max_code),
    .port_id         (port_id),
    .credit_ok       (credit_ok),
    .r_rdy_owed      (r_rdy_owed),
    .r_rdy_owed_two  (r_rdy_owed_two),
    .bb_scs_due      (bb_scs_due),
    .bb_scr_due      (bb_scr_due),
    .bb_scr_next     (bb_scr_next),
    .frame_sent      (frame_sent),
    .r_rdy_sent      (r_rdy_sent),
    .bb_scs_sent     (bb_scs_sent),
    .bb_scr_sent     (bb_scr_sent),
    .fifo_full       (fifo_full),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .tag_inv_req     (tag_inv_req),
    .tag_inv_rxid    (tag_inv_rxid),
    .tag_inv_ack     (tag_inv_ack),
    .rxid_release    (rxid_release),
    .rxid_release_id (rxid_release_id),
    .reject_push     (reject_push),
    .reject_login    (reject_login),
    .reject_ox_id    (reject_ox_id),
    .reject_rx_id    (reject_rx_id),
    .reject_full     (reject_full),
    .count_tx        (count_tx)
  );

  tx_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .core_clk       (clk_core),
    .core_rst       (core_rst),
    .core_rst_next  (core_rst_next),
    .push           (fifo_wr_en),
    .push_data      (fifo_wr_data[63:0]),
    .push_ctl       (fifo_wr_data[65:64]),
    .full           (fifo_full),
    .tx_rst         (tx_rst),
    .tx_reset       (tx_reset),
    .fc_tx_clk      (clk_tx),
    .fc_tx_rst      (fc_tx_rst),
    .fc_tx_rst_next (fc_tx_rst_next),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ctl     (mac_tx_ctl),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_ready   (mac_tx_ready)
  );

endmodule
