module scupper_fcb
  import fcb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         fc_rx_clk_0,
  input  logic         fc_rx_rst_n_0,
  input  logic         fc_tx_clk_0,
  input  logic         fc_tx_rst_n_0,
  input  logic [63:0]  mac0_rx_data,
  input  logic [1:0]   mac0_rx_ctl,
  input  logic         mac0_rx_valid,
  output logic [63:0]  mac0_tx_data,
  output logic [1:0]   mac0_tx_ctl,
  output logic         mac0_tx_valid,
  input  logic         mac0_tx_ready,

  input  logic         fc_rx_clk_1,
  input  logic         fc_rx_rst_n_1,
  input  logic         fc_tx_clk_1,
  input  logic         fc_tx_rst_n_1,
  input  logic [63:0]  mac1_rx_data,
  input  logic [1:0]   mac1_rx_ctl,
  input  logic         mac1_rx_valid,
  output logic [63:0]  mac1_tx_data,
  output logic [1:0]   mac1_tx_ctl,
  output logic         mac1_tx_valid,
  input  logic         mac1_tx_ready,

  input  logic         fc_rx_clk_2,
  input  logic         fc_rx_rst_n_2,
  input  logic         fc_tx_clk_2,
  input  logic         fc_tx_rst_n_2,
  input  logic [63:0]  mac2_rx_data,
  input  logic [1:0]   mac2_rx_ctl,
  input  logic         mac2_rx_valid,
  output logic [63:0]  mac2_tx_data,
  output logic [1:0]   mac2_tx_ctl,
  output logic         mac2_tx_valid,
  input  logic         mac2_tx_ready,

  input  logic         fc_rx_clk_3,
  input  logic         fc_rx_rst_n_3,
  input  logic         fc_tx_clk_3,
  input  logic         fc_tx_rst_n_3,
  input  logic [63:0]  mac3_rx_data,
  input  logic [1:0]   mac3_rx_ctl,
  input  logic         mac3_rx_valid,
  output logic [63:0]  mac3_tx_data,
  output logic [1:0]   mac3_tx_ctl,
  output logic         mac3_tx_valid,
  input  logic         mac3_tx_ready,

  input  logic         fc_rx_clk_4,
  input  logic         fc_rx_rst_n_4,
  input  logic         fc_tx_clk_4,
  input  logic         fc_tx_rst_n_4,
  input  logic [63:0]  mac4_rx_data,
  input  logic [1:0]   mac4_rx_ctl,
  input  logic         mac4_rx_valid,
  output logic [63:0]  mac4_tx_data,
  output logic [1:0]   mac4_tx_ctl,
  output logic         mac4_tx_valid,
  input  logic         mac4_tx_ready,

  input  logic         fc_rx_clk_5,
  input  logic         fc_rx_rst_n_5,
  input  logic         fc_tx_clk_5,
  input  logic         fc_tx_rst_n_5,
  input  logic [63:0]  mac5_rx_data,
  input  logic [1:0]   mac5_rx_ctl,
  input  logic         mac5_rx_valid,
  output logic [63:0]  mac5_tx_data,
  output logic [1:0]   mac5_tx_ctl,
  output logic         mac5_tx_valid,
  input  logic         mac5_tx_ready,

  input  logic         fc_rx_clk_6,
  input  logic         fc_rx_rst_n_6,
  input  logic         fc_tx_clk_6,
  input  logic         fc_tx_rst_n_6,
  input  logic [63:0]  mac6_rx_data,
  input  logic [1:0]   mac6_rx_ctl,
  input  logic         mac6_rx_valid,
  output logic [63:0]  mac6_tx_data,
  output logic [1:0]   mac6_tx_ctl,
  output logic         mac6_tx_valid,
  input  logic         mac6_tx_ready,

  input  logic         fc_rx_clk_7,
  input  logic         fc_rx_rst_n_7,
  input  logic         fc_tx_clk_7,
  input  logic         fc_tx_rst_n_7,
  input  logic [63:0]  mac7_rx_data,
  input  logic [1:0]   mac7_rx_ctl,
  input  logic         mac7_rx_valid,
  output logic [63:0]  mac7_tx_data,
  output logic [1:0]   mac7_tx_ctl,
  output logic         mac7_tx_valid,
  input  logic         mac7_tx_ready,

  output logic [255:0] m_axis0_tdata,
  output logic [31:0]  m_axis0_tkeep,
  output logic [1:0]   m_axis0_tdest,
  output logic         m_axis0_tlast,
  output logic         m_axis0_tvalid,
  output logic         m_axis0_tuser,
  input  logic         m_axis0_tready,

  output logic [255:0] m_axis1_tdata,
  output logic [31:0]  m_axis1_tkeep,
  output logic [1:0]   m_axis1_tdest,
  output logic         m_axis1_tlast,
  output logic         m_axis1_tvalid,
  output logic         m_axis1_tuser,
  input  logic         m_axis1_tready,

  input  logic [255:0] s_axis0_tdata,
  input  logic [31:0]  s_axis0_tkeep,
  input  logic [1:0]   s_axis0_tdest,
  input  logic         s_axis0_tlast,
  input  logic         s_axis0_tvalid,
  input  logic         s_axis0_tuser,
  output logic         s_axis0_tready,
  output logic [3:0]   s_axis0_credit,

  input  logic [255:0] s_axis1_tdata,
  input  logic [31:0]  s_axis1_tkeep,
  input  logic [1:0]   s_axis1_tdest,
  input  logic         s_axis1_tlast,
  input  logic         s_axis1_tvalid,
  input  logic         s_axis1_tuser,
  output logic         s_axis1_tready,
  output logic [3:0]   s_axis1_credit,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic clk;
  logic rst;

  logic [PORTS-1:0] rxb_wvalid;
  logic [PORTS-1:0][6:0] rxb_waddr;
  logic [PORTS-1:0][BANK_WIDTH-1:0] rxb_wdata;
  logic [PORTS-1:0] rxb_wack;
  logic [PORTS-1:0] rxb_free;
  logic [PORTS-1:0][2:0] rxb_free_slot;
  logic [PORTS-1:0] rxd_valid;
  logic [PORTS-1:0][RXD_WIDTH-1:0] rxd_data;
  logic [PORTS-1:0] rxd_take;
  logic [PORTS-1:0] txb_wdone;
  logic [PORTS-1:0] txb_rreq;
  logic [PORTS-1:0] txb_rvalid;
  logic [PORTS-1:0][BANK_WIDTH-1:0] txb_rdata;
  logic [PORTS-1:0] txd_valid;
  logic [PORTS-1:0][TXD_WIDTH-1:0] txd_data;
  logic [PORTS-1:0] txd_free;
  logic [PORTS-1:0] tx_reset;

  logic [PORTS-1:0] ctx_ce;
  logic [PORTS-1:0] ctx_we;
  logic [PORTS-1:0][7:0] ctx_addr;
  logic [PORTS-1:0][CTX_WIDTH-1:0] ctx_wdata;
  logic [PORTS-1:0][CTX_WIDTH-1:0] ctx_rdata;

  logic [PORTS-1:0] tag_req;
  logic [PORTS-1:0] tag_we;
  logic [PORTS-1:0][7:0] tag_addr;
  logic [PORTS-1:0][TAG_WIDTH-1:0] tag_wdata;
  logic [PORTS-1:0] tag_ack;
  logic [PORTS-1:0] tag_rvalid;
  logic [TAG_WIDTH-1:0] tag_rdata;

  logic [PORTS-1:0] cfg_valid;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [PORTS-1:0] cfg_rvalid;
  logic [PORTS-1:0][31:0] cfg_rdata;

  logic [PORTS-1:0] bank_clk;
  logic [PORTS-1:0] bank_ce;
  logic [PORTS-1:0] bank_we;
  logic [PORTS-1:0][7:0] bank_addr;
  logic [PORTS-1:0][BANK_WIDTH-1:0] bank_wdata;
  logic [PORTS-1:0][BANK_WIDTH-1:0] bank_rdata;

  logic [PORTS-1:0] desc_take;
  logic [PORTS-1:0] rx_idle;
  logic [PORTS-1:0] word_valid;
  logic [PORTS-1:0][BANK_WIDTH-1:0] word_data;
  logic [PORTS-1:0] word_last;
  logic [PORTS-1:0][4:0] word_bytes;
  logic [PORTS-1:0] word_taken;

  logic [PORTS-1:0] push;
  logic [1:0][BANK_WIDTH-1:0] push_data;
  logic [1:0] push_header;
  logic [1:0] push_last;
  logic [PORTS-1:0] room;
  logic [PORTS-1:0] drop_credit;
  logic [PORTS-1:0] close;
  logic [1:0] close_quiet;
  logic [PORTS-1:0] credit;
  logic [PORTS-1:0] port_malformed;

  logic [1:0] lookup_req;
  logic [1:0][TAG_ADDR_WIDTH-1:0] lookup_addr;
  logic [1:0] lookup_grant;
  logic [1:0] lookup_rvalid;
  logic [1:0] lookup_rvalid_next;
  logic [1:0] stream_cfg_req;
  logic [1:0][102:0] stream_cfg_data;
  logic [1:0] cfg_accept;
  logic [1:0] invalid_tag;
  logic [1:0] stream_malformed;

  logic table_req;
  logic table_we;
  logic [TAG_ADDR_WIDTH-1:0] table_addr;
  logic [TAG_WIDTH-1:0] table_wdata;
  logic table_grant;
  logic table_rvalid;
  logic sweep_busy;
  logic [1:0] restart_wait;
  logic [1:0] rsp_valid;
  logic [1:0][15:0] rsp_address;
  logic [1:0][TAG_WIDTH-1:0] rsp_data;
  logic [1:0] rsp_taken;

  logic tag_ce;
  logic tag_write;
  logic [TAG_ADDR_WIDTH-1:0] tag_index;
  logic [TAG_WIDTH-1:0] tag_entry;
  logic [TAG_WIDTH-1:0] tag_read;

  // core clock and reset of the top
  clock_mux u_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // the flow stitches the top's own chains
  assign scan_out[SCAN_CHAINS-1:8*PORT_SCAN_CHAINS] = '0;

  // port 0

  fcb_port u_port0 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_0),
    .fc_tx_clk     (fc_tx_clk_0),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_0),
    .fc_tx_rst_n   (fc_tx_rst_n_0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[0*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac0_rx_data),
    .mac_rx_ctl    (mac0_rx_ctl),
    .mac_rx_valid  (mac0_rx_valid),
    .mac_tx_data   (mac0_tx_data),
    .mac_tx_ctl    (mac0_tx_ctl),
    .mac_tx_valid  (mac0_tx_valid),
    .mac_tx_ready  (mac0_tx_ready),
    .rxb_wvalid    (rxb_wvalid[0]),
    .rxb_waddr     (rxb_waddr[0]),
    .rxb_wdata     (rxb_wdata[0]),
    .rxb_wack      (rxb_wack[0]),
    .rxb_free      (rxb_free[0]),
    .rxb_free_slot (rxb_free_slot[0]),
    .rxd_valid     (rxd_valid[0]),
    .rxd_data      (rxd_data[0]),
    .rxd_take      (rxd_take[0]),
    .txb_wdone     (txb_wdone[0]),
    .txb_rreq      (txb_rreq[0]),
    .txb_rvalid    (txb_rvalid[0]),
    .txb_rdata     (txb_rdata[0]),
    .txd_valid     (txd_valid[0]),
    .txd_data      (txd_data[0]),
    .txd_free      (txd_free[0]),
    .tx_reset      (tx_reset[0]),
    .ctx_ce        (ctx_ce[0]),
    .ctx_we        (ctx_we[0]),
    .ctx_addr      (ctx_addr[0]),
    .ctx_wdata     (ctx_wdata[0]),
    .ctx_rdata     (ctx_rdata[0]),
    .tag_req       (tag_req[0]),
    .tag_we        (tag_we[0]),
    .tag_addr      (tag_addr[0]),
    .tag_wdata     (tag_wdata[0]),
    .tag_ack       (tag_ack[0]),
    .tag_rvalid    (tag_rvalid[0]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[0]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[0])
  );

  sram_256x64 u_ctx0 (
    .clk   (clk),
    .ce    (ctx_ce[0]),
    .we    (ctx_we[0]),
    .addr  (ctx_addr[0]),
    .wdata (ctx_wdata[0]),
    .rdata (ctx_rdata[0])
  );

  sram_256x256 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  bank_ctrl #(
    .PORT(0)
  ) u_bank_ctrl0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[0]),
    .rxb_waddr     (rxb_waddr[0]),
    .rxb_wdata     (rxb_wdata[0]),
    .rxb_wack      (rxb_wack[0]),
    .rxb_free      (rxb_free[0]),
    .rxb_free_slot (rxb_free_slot[0]),
    .rxd_data      (rxd_data[0]),
    .rxd_take      (rxd_take[0]),
    .txb_rreq      (txb_rreq[0]),
    .txb_rvalid    (txb_rvalid[0]),
    .txb_rdata     (txb_rdata[0]),
    .txb_wdone     (txb_wdone[0]),
    .txd_valid     (txd_valid[0]),
    .txd_data      (txd_data[0]),
    .txd_free      (txd_free[0]),
    .tx_reset      (tx_reset[0]),
    .bank_clk      (bank_clk[0]),
    .bank_ce       (bank_ce[0]),
    .bank_we       (bank_we[0]),
    .bank_addr     (bank_addr[0]),
    .bank_wdata    (bank_wdata[0]),
    .bank_rdata    (bank_rdata[0]),
    .desc_take     (desc_take[0]),
    .rx_idle       (rx_idle[0]),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_last     (word_last[0]),
    .word_bytes    (word_bytes[0]),
    .word_taken    (word_taken[0]),
    .push          (push[0]),
    .push_data     (push_data[0]),
    .push_header   (push_header[0]),
    .push_last     (push_last[0]),
    .room          (room[0]),
    .drop_credit   (drop_credit[0]),
    .close         (close[0]),
    .close_quiet   (close_quiet[0]),
    .credit        (credit[0]),
    .malformed     (port_malformed[0])
  );

  // port 1

  fcb_port u_port1 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_1),
    .fc_tx_clk     (fc_tx_clk_1),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_1),
    .fc_tx_rst_n   (fc_tx_rst_n_1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[1*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac1_rx_data),
    .mac_rx_ctl    (mac1_rx_ctl),
    .mac_rx_valid  (mac1_rx_valid),
    .mac_tx_data   (mac1_tx_data),
    .mac_tx_ctl    (mac1_tx_ctl),
    .mac_tx_valid  (mac1_tx_valid),
    .mac_tx_ready  (mac1_tx_ready),
    .rxb_wvalid    (rxb_wvalid[1]),
    .rxb_waddr     (rxb_waddr[1]),
    .rxb_wdata     (rxb_wdata[1]),
    .rxb_wack      (rxb_wack[1]),
    .rxb_free      (rxb_free[1]),
    .rxb_free_slot (rxb_free_slot[1]),
    .rxd_valid     (rxd_valid[1]),
    .rxd_data      (rxd_data[1]),
    .rxd_take      (rxd_take[1]),
    .txb_wdone     (txb_wdone[1]),
    .txb_rreq      (txb_rreq[1]),
    .txb_rvalid    (txb_rvalid[1]),
    .txb_rdata     (txb_rdata[1]),
    .txd_valid     (txd_valid[1]),
    .txd_data      (txd_data[1]),
    .txd_free      (txd_free[1]),
    .tx_reset      (tx_reset[1]),
    .ctx_ce        (ctx_ce[1]),
    .ctx_we        (ctx_we[1]),
    .ctx_addr      (ctx_addr[1]),
    .ctx_wdata     (ctx_wdata[1]),
    .ctx_rdata     (ctx_rdata[1]),
    .tag_req       (tag_req[1]),
    .tag_we        (tag_we[1]),
    .tag_addr      (tag_addr[1]),
    .tag_wdata     (tag_wdata[1]),
    .tag_ack       (tag_ack[1]),
    .tag_rvalid    (tag_rvalid[1]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[1]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[1])
  );

  sram_256x64 u_ctx1 (
    .clk   (clk),
    .ce    (ctx_ce[1]),
    .we    (ctx_we[1]),
    .addr  (ctx_addr[1]),
    .wdata (ctx_wdata[1]),
    .rdata (ctx_rdata[1])
  );

  sram_256x256 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  bank_ctrl #(
    .PORT(1)
  ) u_bank_ctrl1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[1]),
    .rxb_waddr     (rxb_waddr[1]),
    .rxb_wdata     (rxb_wdata[1]),
    .rxb_wack      (rxb_wack[1]),
    .rxb_free      (rxb_free[1]),
    .rxb_free_slot (rxb_free_slot[1]),
    .rxd_data      (rxd_data[1]),
    .rxd_take      (rxd_take[1]),
    .txb_rreq      (txb_rreq[1]),
    .txb_rvalid    (txb_rvalid[1]),
    .txb_rdata     (txb_rdata[1]),
    .txb_wdone     (txb_wdone[1]),
    .txd_valid     (txd_valid[1]),
    .txd_data      (txd_data[1]),
    .txd_free      (txd_free[1]),
    .tx_reset      (tx_reset[1]),
    .bank_clk      (bank_clk[1]),
    .bank_ce       (bank_ce[1]),
    .bank_we       (bank_we[1]),
    .bank_addr     (bank_addr[1]),
    .bank_wdata    (bank_wdata[1]),
    .bank_rdata    (bank_rdata[1]),
    .desc_take     (desc_take[1]),
    .rx_idle       (rx_idle[1]),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_last     (word_last[1]),
    .word_bytes    (word_bytes[1]),
    .word_taken    (word_taken[1]),
    .push          (push[1]),
    .push_data     (push_data[0]),
    .push_header   (push_header[0]),
    .push_last     (push_last[0]),
    .room          (room[1]),
    .drop_credit   (drop_credit[1]),
    .close         (close[1]),
    .close_quiet   (close_quiet[0]),
    .credit        (credit[1]),
    .malformed     (port_malformed[1])
  );

  // port 2

  fcb_port u_port2 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_2),
    .fc_tx_clk     (fc_tx_clk_2),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_2),
    .fc_tx_rst_n   (fc_tx_rst_n_2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[2*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac2_rx_data),
    .mac_rx_ctl    (mac2_rx_ctl),
    .mac_rx_valid  (mac2_rx_valid),
    .mac_tx_data   (mac2_tx_data),
    .mac_tx_ctl    (mac2_tx_ctl),
    .mac_tx_valid  (mac2_tx_valid),
    .mac_tx_ready  (mac2_tx_ready),
    .rxb_wvalid    (rxb_wvalid[2]),
    .rxb_waddr     (rxb_waddr[2]),
    .rxb_wdata     (rxb_wdata[2]),
    .rxb_wack      (rxb_wack[2]),
    .rxb_free      (rxb_free[2]),
    .rxb_free_slot (rxb_free_slot[2]),
    .rxd_valid     (rxd_valid[2]),
    .rxd_data      (rxd_data[2]),
    .rxd_take      (rxd_take[2]),
    .txb_wdone     (txb_wdone[2]),
    .txb_rreq      (txb_rreq[2]),
    .txb_rvalid    (txb_rvalid[2]),
    .txb_rdata     (txb_rdata[2]),
    .txd_valid     (txd_valid[2]),
    .txd_data      (txd_data[2]),
    .txd_free      (txd_free[2]),
    .tx_reset      (tx_reset[2]),
    .ctx_ce        (ctx_ce[2]),
    .ctx_we        (ctx_we[2]),
    .ctx_addr      (ctx_addr[2]),
    .ctx_wdata     (ctx_wdata[2]),
    .ctx_rdata     (ctx_rdata[2]),
    .tag_req       (tag_req[2]),
    .tag_we        (tag_we[2]),
    .tag_addr      (tag_addr[2]),
    .tag_wdata     (tag_wdata[2]),
    .tag_ack       (tag_ack[2]),
    .tag_rvalid    (tag_rvalid[2]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[2]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[2])
  );

  sram_256x64 u_ctx2 (
    .clk   (clk),
    .ce    (ctx_ce[2]),
    .we    (ctx_we[2]),
    .addr  (ctx_addr[2]),
    .wdata (ctx_wdata[2]),
    .rdata (ctx_rdata[2])
  );

  sram_256x256 u_bank2 (
    .clk   (bank_clk[2]),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  bank_ctrl #(
    .PORT(2)
  ) u_bank_ctrl2 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[2]),
    .rxb_waddr     (rxb_waddr[2]),
    .rxb_wdata     (rxb_wdata[2]),
    .rxb_wack      (rxb_wack[2]),
    .rxb_free      (rxb_free[2]),
    .rxb_free_slot (rxb_free_slot[2]),
    .rxd_data      (rxd_data[2]),
    .rxd_take      (rxd_take[2]),
    .txb_rreq      (txb_rreq[2]),
    .txb_rvalid    (txb_rvalid[2]),
    .txb_rdata     (txb_rdata[2]),
    .txb_wdone     (txb_wdone[2]),
    .txd_valid     (txd_valid[2]),
    .txd_data      (txd_data[2]),
    .txd_free      (txd_free[2]),
    .tx_reset      (tx_reset[2]),
    .bank_clk      (bank_clk[2]),
    .bank_ce       (bank_ce[2]),
    .bank_we       (bank_we[2]),
    .bank_addr     (bank_addr[2]),
    .bank_wdata    (bank_wdata[2]),
    .bank_rdata    (bank_rdata[2]),
    .desc_take     (desc_take[2]),
    .rx_idle       (rx_idle[2]),
    .word_valid    (word_valid[2]),
    .word_data     (word_data[2]),
    .word_last     (word_last[2]),
    .word_bytes    (word_bytes[2]),
    .word_taken    (word_taken[2]),
    .push          (push[2]),
    .push_data     (push_data[0]),
    .push_header   (push_header[0]),
    .push_last     (push_last[0]),
    .room          (room[2]),
    .drop_credit   (drop_credit[2]),
    .close         (close[2]),
    .close_quiet   (close_quiet[0]),
    .credit        (credit[2]),
    .malformed     (port_malformed[2])
  );

  // port 3

  fcb_port u_port3 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_3),
    .fc_tx_clk     (fc_tx_clk_3),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_3),
    .fc_tx_rst_n   (fc_tx_rst_n_3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[3*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac3_rx_data),
    .mac_rx_ctl    (mac3_rx_ctl),
    .mac_rx_valid  (mac3_rx_valid),
    .mac_tx_data   (mac3_tx_data),
    .mac_tx_ctl    (mac3_tx_ctl),
    .mac_tx_valid  (mac3_tx_valid),
    .mac_tx_ready  (mac3_tx_ready),
    .rxb_wvalid    (rxb_wvalid[3]),
    .rxb_waddr     (rxb_waddr[3]),
    .rxb_wdata     (rxb_wdata[3]),
    .rxb_wack      (rxb_wack[3]),
    .rxb_free      (rxb_free[3]),
    .rxb_free_slot (rxb_free_slot[3]),
    .rxd_valid     (rxd_valid[3]),
    .rxd_data      (rxd_data[3]),
    .rxd_take      (rxd_take[3]),
    .txb_wdone     (txb_wdone[3]),
    .txb_rreq      (txb_rreq[3]),
    .txb_rvalid    (txb_rvalid[3]),
    .txb_rdata     (txb_rdata[3]),
    .txd_valid     (txd_valid[3]),
    .txd_data      (txd_data[3]),
    .txd_free      (txd_free[3]),
    .tx_reset      (tx_reset[3]),
    .ctx_ce        (ctx_ce[3]),
    .ctx_we        (ctx_we[3]),
    .ctx_addr      (ctx_addr[3]),
    .ctx_wdata     (ctx_wdata[3]),
    .ctx_rdata     (ctx_rdata[3]),
    .tag_req       (tag_req[3]),
    .tag_we        (tag_we[3]),
    .tag_addr      (tag_addr[3]),
    .tag_wdata     (tag_wdata[3]),
    .tag_ack       (tag_ack[3]),
    .tag_rvalid    (tag_rvalid[3]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[3]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[3])
  );

  sram_256x64 u_ctx3 (
    .clk   (clk),
    .ce    (ctx_ce[3]),
    .we    (ctx_we[3]),
    .addr  (ctx_addr[3]),
    .wdata (ctx_wdata[3]),
    .rdata (ctx_rdata[3])
  );

  sram_256x256 u_bank3 (
    .clk   (bank_clk[3]),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  bank_ctrl #(
    .PORT(3)
  ) u_bank_ctrl3 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[3]),
    .rxb_waddr     (rxb_waddr[3]),
    .rxb_wdata     (rxb_wdata[3]),
    .rxb_wack      (rxb_wack[3]),
    .rxb_free      (rxb_free[3]),
    .rxb_free_slot (rxb_free_slot[3]),
    .rxd_data      (rxd_data[3]),
    .rxd_take      (rxd_take[3]),
    .txb_rreq      (txb_rreq[3]),
    .txb_rvalid    (txb_rvalid[3]),
    .txb_rdata     (txb_rdata[3]),
    .txb_wdone     (txb_wdone[3]),
    .txd_valid     (txd_valid[3]),
    .txd_data      (txd_data[3]),
    .txd_free      (txd_free[3]),
    .tx_reset      (tx_reset[3]),
    .bank_clk      (bank_clk[3]),
    .bank_ce       (bank_ce[3]),
    .bank_we       (bank_we[3]),
    .bank_addr     (bank_addr[3]),
    .bank_wdata    (bank_wdata[3]),
    .bank_rdata    (bank_rdata[3]),
    .desc_take     (desc_take[3]),
    .rx_idle       (rx_idle[3]),
    .word_valid    (word_valid[3]),
    .word_data     (word_data[3]),
    .word_last     (word_last[3]),
    .word_bytes    (word_bytes[3]),
    .word_taken    (word_taken[3]),
    .push          (push[3]),
    .push_data     (push_data[0]),
    .push_header   (push_header[0]),
    .push_last     (push_last[0]),
    .room          (room[3]),
    .drop_credit   (drop_credit[3]),
    .close         (close[3]),
    .close_quiet   (close_quiet[0]),
    .credit        (credit[3]),
    .malformed     (port_malformed[3])
  );

  // port 4

  fcb_port u_port4 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_4),
    .fc_tx_clk     (fc_tx_clk_4),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_4),
    .fc_tx_rst_n   (fc_tx_rst_n_4),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[4*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac4_rx_data),
    .mac_rx_ctl    (mac4_rx_ctl),
    .mac_rx_valid  (mac4_rx_valid),
    .mac_tx_data   (mac4_tx_data),
    .mac_tx_ctl    (mac4_tx_ctl),
    .mac_tx_valid  (mac4_tx_valid),
    .mac_tx_ready  (mac4_tx_ready),
    .rxb_wvalid    (rxb_wvalid[4]),
    .rxb_waddr     (rxb_waddr[4]),
    .rxb_wdata     (rxb_wdata[4]),
    .rxb_wack      (rxb_wack[4]),
    .rxb_free      (rxb_free[4]),
    .rxb_free_slot (rxb_free_slot[4]),
    .rxd_valid     (rxd_valid[4]),
    .rxd_data      (rxd_data[4]),
    .rxd_take      (rxd_take[4]),
    .txb_wdone     (txb_wdone[4]),
    .txb_rreq      (txb_rreq[4]),
    .txb_rvalid    (txb_rvalid[4]),
    .txb_rdata     (txb_rdata[4]),
    .txd_valid     (txd_valid[4]),
    .txd_data      (txd_data[4]),
    .txd_free      (txd_free[4]),
    .tx_reset      (tx_reset[4]),
    .ctx_ce        (ctx_ce[4]),
    .ctx_we        (ctx_we[4]),
    .ctx_addr      (ctx_addr[4]),
    .ctx_wdata     (ctx_wdata[4]),
    .ctx_rdata     (ctx_rdata[4]),
    .tag_req       (tag_req[4]),
    .tag_we        (tag_we[4]),
    .tag_addr      (tag_addr[4]),
    .tag_wdata     (tag_wdata[4]),
    .tag_ack       (tag_ack[4]),
    .tag_rvalid    (tag_rvalid[4]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[4]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[4]),
    .cfg_rdata     (cfg_rdata[4])
  );

  sram_256x64 u_ctx4 (
    .clk   (clk),
    .ce    (ctx_ce[4]),
    .we    (ctx_we[4]),
    .addr  (ctx_addr[4]),
    .wdata (ctx_wdata[4]),
    .rdata (ctx_rdata[4])
  );

  sram_256x256 u_bank4 (
    .clk   (bank_clk[4]),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  bank_ctrl #(
    .PORT(4)
  ) u_bank_ctrl4 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[4]),
    .rxb_waddr     (rxb_waddr[4]),
    .rxb_wdata     (rxb_wdata[4]),
    .rxb_wack      (rxb_wack[4]),
    .rxb_free      (rxb_free[4]),
    .rxb_free_slot (rxb_free_slot[4]),
    .rxd_data      (rxd_data[4]),
    .rxd_take      (rxd_take[4]),
    .txb_rreq      (txb_rreq[4]),
    .txb_rvalid    (txb_rvalid[4]),
    .txb_rdata     (txb_rdata[4]),
    .txb_wdone     (txb_wdone[4]),
    .txd_valid     (txd_valid[4]),
    .txd_data      (txd_data[4]),
    .txd_free      (txd_free[4]),
    .tx_reset      (tx_reset[4]),
    .bank_clk      (bank_clk[4]),
    .bank_ce       (bank_ce[4]),
    .bank_we       (bank_we[4]),
    .bank_addr     (bank_addr[4]),
    .bank_wdata    (bank_wdata[4]),
    .bank_rdata    (bank_rdata[4]),
    .desc_take     (desc_take[4]),
    .rx_idle       (rx_idle[4]),
    .word_valid    (word_valid[4]),
    .word_data     (word_data[4]),
    .word_last     (word_last[4]),
    .word_bytes    (word_bytes[4]),
    .word_taken    (word_taken[4]),
    .push          (push[4]),
    .push_data     (push_data[1]),
    .push_header   (push_header[1]),
    .push_last     (push_last[1]),
    .room          (room[4]),
    .drop_credit   (drop_credit[4]),
    .close         (close[4]),
    .close_quiet   (close_quiet[1]),
    .credit        (credit[4]),
    .malformed     (port_malformed[4])
  );

  // port 5

  fcb_port u_port5 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_5),
    .fc_tx_clk     (fc_tx_clk_5),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_5),
    .fc_tx_rst_n   (fc_tx_rst_n_5),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[5*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac5_rx_data),
    .mac_rx_ctl    (mac5_rx_ctl),
    .mac_rx_valid  (mac5_rx_valid),
    .mac_tx_data   (mac5_tx_data),
    .mac_tx_ctl    (mac5_tx_ctl),
    .mac_tx_valid  (mac5_tx_valid),
    .mac_tx_ready  (mac5_tx_ready),
    .rxb_wvalid    (rxb_wvalid[5]),
    .rxb_waddr     (rxb_waddr[5]),
    .rxb_wdata     (rxb_wdata[5]),
    .rxb_wack      (rxb_wack[5]),
    .rxb_free      (rxb_free[5]),
    .rxb_free_slot (rxb_free_slot[5]),
    .rxd_valid     (rxd_valid[5]),
    .rxd_data      (rxd_data[5]),
    .rxd_take      (rxd_take[5]),
    .txb_wdone     (txb_wdone[5]),
    .txb_rreq      (txb_rreq[5]),
    .txb_rvalid    (txb_rvalid[5]),
    .txb_rdata     (txb_rdata[5]),
    .txd_valid     (txd_valid[5]),
    .txd_data      (txd_data[5]),
    .txd_free      (txd_free[5]),
    .tx_reset      (tx_reset[5]),
    .ctx_ce        (ctx_ce[5]),
    .ctx_we        (ctx_we[5]),
    .ctx_addr      (ctx_addr[5]),
    .ctx_wdata     (ctx_wdata[5]),
    .ctx_rdata     (ctx_rdata[5]),
    .tag_req       (tag_req[5]),
    .tag_we        (tag_we[5]),
    .tag_addr      (tag_addr[5]),
    .tag_wdata     (tag_wdata[5]),
    .tag_ack       (tag_ack[5]),
    .tag_rvalid    (tag_rvalid[5]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[5]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[5]),
    .cfg_rdata     (cfg_rdata[5])
  );

  sram_256x64 u_ctx5 (
    .clk   (clk),
    .ce    (ctx_ce[5]),
    .we    (ctx_we[5]),
    .addr  (ctx_addr[5]),
    .wdata (ctx_wdata[5]),
    .rdata (ctx_rdata[5])
  );

  sram_256x256 u_bank5 (
    .clk   (bank_clk[5]),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  bank_ctrl #(
    .PORT(5)
  ) u_bank_ctrl5 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[5]),
    .rxb_waddr     (rxb_waddr[5]),
    .rxb_wdata     (rxb_wdata[5]),
    .rxb_wack      (rxb_wack[5]),
    .rxb_free      (rxb_free[5]),
    .rxb_free_slot (rxb_free_slot[5]),
    .rxd_data      (rxd_data[5]),
    .rxd_take      (rxd_take[5]),
    .txb_rreq      (txb_rreq[5]),
    .txb_rvalid    (txb_rvalid[5]),
    .txb_rdata     (txb_rdata[5]),
    .txb_wdone     (txb_wdone[5]),
    .txd_valid     (txd_valid[5]),
    .txd_data      (txd_data[5]),
    .txd_free      (txd_free[5]),
    .tx_reset      (tx_reset[5]),
    .bank_clk      (bank_clk[5]),
    .bank_ce       (bank_ce[5]),
    .bank_we       (bank_we[5]),
    .bank_addr     (bank_addr[5]),
    .bank_wdata    (bank_wdata[5]),
    .bank_rdata    (bank_rdata[5]),
    .desc_take     (desc_take[5]),
    .rx_idle       (rx_idle[5]),
    .word_valid    (word_valid[5]),
    .word_data     (word_data[5]),
    .word_last     (word_last[5]),
    .word_bytes    (word_bytes[5]),
    .word_taken    (word_taken[5]),
    .push          (push[5]),
    .push_data     (push_data[1]),
    .push_header   (push_header[1]),
    .push_last     (push_last[1]),
    .room          (room[5]),
    .drop_credit   (drop_credit[5]),
    .close         (close[5]),
    .close_quiet   (close_quiet[1]),
    .credit        (credit[5]),
    .malformed     (port_malformed[5])
  );

  // port 6

  fcb_port u_port6 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_6),
    .fc_tx_clk     (fc_tx_clk_6),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_6),
    .fc_tx_rst_n   (fc_tx_rst_n_6),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[6*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac6_rx_data),
    .mac_rx_ctl    (mac6_rx_ctl),
    .mac_rx_valid  (mac6_rx_valid),
    .mac_tx_data   (mac6_tx_data),
    .mac_tx_ctl    (mac6_tx_ctl),
    .mac_tx_valid  (mac6_tx_valid),
    .mac_tx_ready  (mac6_tx_ready),
    .rxb_wvalid    (rxb_wvalid[6]),
    .rxb_waddr     (rxb_waddr[6]),
    .rxb_wdata     (rxb_wdata[6]),
    .rxb_wack      (rxb_wack[6]),
    .rxb_free      (rxb_free[6]),
    .rxb_free_slot (rxb_free_slot[6]),
    .rxd_valid     (rxd_valid[6]),
    .rxd_data      (rxd_data[6]),
    .rxd_take      (rxd_take[6]),
    .txb_wdone     (txb_wdone[6]),
    .txb_rreq      (txb_rreq[6]),
    .txb_rvalid    (txb_rvalid[6]),
    .txb_rdata     (txb_rdata[6]),
    .txd_valid     (txd_valid[6]),
    .txd_data      (txd_data[6]),
    .txd_free      (txd_free[6]),
    .tx_reset      (tx_reset[6]),
    .ctx_ce        (ctx_ce[6]),
    .ctx_we        (ctx_we[6]),
    .ctx_addr      (ctx_addr[6]),
    .ctx_wdata     (ctx_wdata[6]),
    .ctx_rdata     (ctx_rdata[6]),
    .tag_req       (tag_req[6]),
    .tag_we        (tag_we[6]),
    .tag_addr      (tag_addr[6]),
    .tag_wdata     (tag_wdata[6]),
    .tag_ack       (tag_ack[6]),
    .tag_rvalid    (tag_rvalid[6]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[6]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[6]),
    .cfg_rdata     (cfg_rdata[6])
  );

  sram_256x64 u_ctx6 (
    .clk   (clk),
    .ce    (ctx_ce[6]),
    .we    (ctx_we[6]),
    .addr  (ctx_addr[6]),
    .wdata (ctx_wdata[6]),
    .rdata (ctx_rdata[6])
  );

  sram_256x256 u_bank6 (
    .clk   (bank_clk[6]),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  bank_ctrl #(
    .PORT(6)
  ) u_bank_ctrl6 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[6]),
    .rxb_waddr     (rxb_waddr[6]),
    .rxb_wdata     (rxb_wdata[6]),
    .rxb_wack      (rxb_wack[6]),
    .rxb_free      (rxb_free[6]),
    .rxb_free_slot (rxb_free_slot[6]),
    .rxd_data      (rxd_data[6]),
    .rxd_take      (rxd_take[6]),
    .txb_rreq      (txb_rreq[6]),
    .txb_rvalid    (txb_rvalid[6]),
    .txb_rdata     (txb_rdata[6]),
    .txb_wdone     (txb_wdone[6]),
    .txd_valid     (txd_valid[6]),
    .txd_data      (txd_data[6]),
    .txd_free      (txd_free[6]),
    .tx_reset      (tx_reset[6]),
    .bank_clk      (bank_clk[6]),
    .bank_ce       (bank_ce[6]),
    .bank_we       (bank_we[6]),
    .bank_addr     (bank_addr[6]),
    .bank_wdata    (bank_wdata[6]),
    .bank_rdata    (bank_rdata[6]),
    .desc_take     (desc_take[6]),
    .rx_idle       (rx_idle[6]),
    .word_valid    (word_valid[6]),
    .word_data     (word_data[6]),
    .word_last     (word_last[6]),
    .word_bytes    (word_bytes[6]),
    .word_taken    (word_taken[6]),
    .push          (push[6]),
    .push_data     (push_data[1]),
    .push_header   (push_header[1]),
    .push_last     (push_last[1]),
    .room          (room[6]),
    .drop_credit   (drop_credit[6]),
    .close         (close[6]),
    .close_quiet   (close_quiet[1]),
    .credit        (credit[6]),
    .malformed     (port_malformed[6])
  );

  // port 7

  fcb_port u_port7 (
    .core_clk      (core_clk),
    .fc_rx_clk     (fc_rx_clk_7),
    .fc_tx_clk     (fc_tx_clk_7),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .fc_rx_rst_n   (fc_rx_rst_n_7),
    .fc_tx_rst_n   (fc_tx_rst_n_7),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .scan_out      (scan_out[7*PORT_SCAN_CHAINS +: PORT_SCAN_CHAINS]),
    .mac_rx_data   (mac7_rx_data),
    .mac_rx_ctl    (mac7_rx_ctl),
    .mac_rx_valid  (mac7_rx_valid),
    .mac_tx_data   (mac7_tx_data),
    .mac_tx_ctl    (mac7_tx_ctl),
    .mac_tx_valid  (mac7_tx_valid),
    .mac_tx_ready  (mac7_tx_ready),
    .rxb_wvalid    (rxb_wvalid[7]),
    .rxb_waddr     (rxb_waddr[7]),
    .rxb_wdata     (rxb_wdata[7]),
    .rxb_wack      (rxb_wack[7]),
    .rxb_free      (rxb_free[7]),
    .rxb_free_slot (rxb_free_slot[7]),
    .rxd_valid     (rxd_valid[7]),
    .rxd_data      (rxd_data[7]),
    .rxd_take      (rxd_take[7]),
    .txb_wdone     (txb_wdone[7]),
    .txb_rreq      (txb_rreq[7]),
    .txb_rvalid    (txb_rvalid[7]),
    .txb_rdata     (txb_rdata[7]),
    .txd_valid     (txd_valid[7]),
    .txd_data      (txd_data[7]),
    .txd_free      (txd_free[7]),
    .tx_reset      (tx_reset[7]),
    .ctx_ce        (ctx_ce[7]),
    .ctx_we        (ctx_we[7]),
    .ctx_addr      (ctx_addr[7]),
    .ctx_wdata     (ctx_wdata[7]),
    .ctx_rdata     (ctx_rdata[7]),
    .tag_req       (tag_req[7]),
    .tag_we        (tag_we[7]),
    .tag_addr      (tag_addr[7]),
    .tag_wdata     (tag_wdata[7]),
    .tag_ack       (tag_ack[7]),
    .tag_rvalid    (tag_rvalid[7]),
    .tag_rdata     (tag_rdata),
    .cfg_valid     (cfg_valid[7]),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[7]),
    .cfg_rdata     (cfg_rdata[7])
  );

  sram_256x64 u_ctx7 (
    .clk   (clk),
    .ce    (ctx_ce[7]),
    .we    (ctx_we[7]),
    .addr  (ctx_addr[7]),
    .wdata (ctx_wdata[7]),
    .rdata (ctx_rdata[7])
  );

  sram_256x256 u_bank7 (
    .clk   (bank_clk[7]),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  bank_ctrl #(
    .PORT(7)
  ) u_bank_ctrl7 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .rxb_wvalid    (rxb_wvalid[7]),
    .rxb_waddr     (rxb_waddr[7]),
    .rxb_wdata     (rxb_wdata[7]),
    .rxb_wack      (rxb_wack[7]),
    .rxb_free      (rxb_free[7]),
    .rxb_free_slot (rxb_free_slot[7]),
    .rxd_data      (rxd_data[7]),
    .rxd_take      (rxd_take[7]),
    .txb_rreq      (txb_rreq[7]),
    .txb_rvalid    (txb_rvalid[7]),
    .txb_rdata     (txb_rdata[7]),
    .txb_wdone     (txb_wdone[7]),
    .txd_valid     (txd_valid[7]),
    .txd_data      (txd_data[7]),
    .txd_free      (txd_free[7]),
    .tx_reset      (tx_reset[7]),
    .bank_clk      (bank_clk[7]),
    .bank_ce       (bank_ce[7]),
    .bank_we       (bank_we[7]),
    .bank_addr     (bank_addr[7]),
    .bank_wdata    (bank_wdata[7]),
    .bank_rdata    (bank_rdata[7]),
    .desc_take     (desc_take[7]),
    .rx_idle       (rx_idle[7]),
    .word_valid    (word_valid[7]),
    .word_data     (word_data[7]),
    .word_last     (word_last[7]),
    .word_bytes    (word_bytes[7]),
    .word_taken    (word_taken[7]),
    .push          (push[7]),
    .push_data     (push_data[1]),
    .push_header   (push_header[1]),
    .push_last     (push_last[1]),
    .room          (room[7]),
    .drop_credit   (drop_credit[7]),
    .close         (close[7]),
    .close_quiet   (close_quiet[1]),
    .credit        (credit[7]),
    .malformed     (port_malformed[7])
  );

  // stream channel 0, ports 0 to 3

  stream_out #(
    .CHANNEL(0)
  ) u_stream_out0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .m_axis_tdata  (m_axis0_tdata),
    .m_axis_tkeep  (m_axis0_tkeep),
    .m_axis_tdest  (m_axis0_tdest),
    .m_axis_tlast  (m_axis0_tlast),
    .m_axis_tvalid (m_axis0_tvalid),
    .m_axis_tuser  (m_axis0_tuser),
    .m_axis_tready (m_axis0_tready),
    .rxd_valid     (rxd_valid[3:0]),
    .rxd_data      (rxd_data[3:0]),
    .rx_idle       (rx_idle[3:0]),
    .desc_take     (desc_take[3:0]),
    .word_valid    (word_valid[3:0]),
    .word_data     (word_data[3:0]),
    .word_last     (word_last[3:0]),
    .word_bytes    (word_bytes[3:0]),
    .word_taken    (word_taken[3:0]),
    .sweep_busy    (sweep_busy),
    .restart_wait  (restart_wait[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_address   (rsp_address[0]),
    .rsp_data      (rsp_data[0]),
    .rsp_taken     (rsp_taken[0])
  );

  stream_in #(
    .CHANNEL(0)
  ) u_stream_in0 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis0_tdata),
    .s_axis_tdest  (s_axis0_tdest),
    .s_axis_tlast  (s_axis0_tlast),
    .s_axis_tvalid (s_axis0_tvalid),
    .s_axis_tuser  (s_axis0_tuser),
    .s_axis_tready (s_axis0_tready),
    .push          (push[3:0]),
    .push_data     (push_data[0]),
    .push_header   (push_header[0]),
    .push_last     (push_last[0]),
    .room          (room[3:0]),
    .drop_credit   (drop_credit[3:0]),
    .close         (close[3:0]),
    .close_quiet   (close_quiet[0]),
    .tx_reset      (tx_reset[3:0]),
    .lookup_req    (lookup_req[0]),
    .lookup_addr   (lookup_addr[0]),
    .lookup_grant  (lookup_grant[0]),
    .lookup_rvalid (lookup_rvalid[0]),
    .lookup_rvalid_next (lookup_rvalid_next[0]),
    .lookup_rdata  (tag_rdata),
    .cfg_req       (stream_cfg_req[0]),
    .cfg_data      (stream_cfg_data[0]),
    .cfg_accept    (cfg_accept[0]),
    .sweep_busy    (sweep_busy),
    .restart_wait  (restart_wait[0]),
    .invalid_tag   (invalid_tag[0]),
    .malformed     (stream_malformed[0])
  );

  assign s_axis0_credit = credit[3:0];

  // stream channel 1, ports 4 to 7

  stream_out #(
    .CHANNEL(1)
  ) u_stream_out1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .m_axis_tdata  (m_axis1_tdata),
    .m_axis_tkeep  (m_axis1_tkeep),
    .m_axis_tdest  (m_axis1_tdest),
    .m_axis_tlast  (m_axis1_tlast),
    .m_axis_tvalid (m_axis1_tvalid),
    .m_axis_tuser  (m_axis1_tuser),
    .m_axis_tready (m_axis1_tready),
    .rxd_valid     (rxd_valid[7:4]),
    .rxd_data      (rxd_data[7:4]),
    .rx_idle       (rx_idle[7:4]),
    .desc_take     (desc_take[7:4]),
    .word_valid    (word_valid[7:4]),
    .word_data     (word_data[7:4]),
    .word_last     (word_last[7:4]),
    .word_bytes    (word_bytes[7:4]),
    .word_taken    (word_taken[7:4]),
    .sweep_busy    (sweep_busy),
    .restart_wait  (restart_wait[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_address   (rsp_address[1]),
    .rsp_data      (rsp_data[1]),
    .rsp_taken     (rsp_taken[1])
  );

  stream_in #(
    .CHANNEL(1)
  ) u_stream_in1 (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis1_tdata),
    .s_axis_tdest  (s_axis1_tdest),
    .s_axis_tlast  (s_axis1_tlast),
    .s_axis_tvalid (s_axis1_tvalid),
    .s_axis_tuser  (s_axis1_tuser),
    .s_axis_tready (s_axis1_tready),
    .push          (push[7:4]),
    .push_data     (push_data[1]),
    .push_header   (push_header[1]),
    .push_last     (push_last[1]),
    .room          (room[7:4]),
    .drop_credit   (drop_credit[7:4]),
    .close         (close[7:4]),
    .close_quiet   (close_quiet[1]),
    .tx_reset      (tx_reset[7:4]),
    .lookup_req    (lookup_req[1]),
    .lookup_addr   (lookup_addr[1]),
    .lookup_grant  (lookup_grant[1]),
    .lookup_rvalid (lookup_rvalid[1]),
    .lookup_rvalid_next (lookup_rvalid_next[1]),
    .lookup_rdata  (tag_rdata),
    .cfg_req       (stream_cfg_req[1]),
    .cfg_data      (stream_cfg_data[1]),
    .cfg_accept    (cfg_accept[1]),
    .sweep_busy    (sweep_busy),
    .restart_wait  (restart_wait[1]),
    .invalid_tag   (invalid_tag[1]),
    .malformed     (stream_malformed[1])
  );

  assign s_axis1_credit = credit[7:4];

  // tag table

  tag_ctrl u_tag_ctrl (
    .clk           (clk),
    .rst           (rst),
    .lookup_req    (lookup_req),
    .lookup_addr   (lookup_addr),
    .lookup_grant  (lookup_grant),
    .lookup_rvalid (lookup_rvalid),
    .lookup_rvalid_next (lookup_rvalid_next),
    .port_req      (tag_req),
    .port_we       (tag_we),
    .port_addr     (tag_addr),
    .port_wdata    (tag_wdata),
    .port_ack      (tag_ack),
    .port_rvalid   (tag_rvalid),
    .cfg_req       (table_req),
    .cfg_we        (table_we),
    .cfg_addr      (table_addr),
    .cfg_wdata     (table_wdata),
    .cfg_grant     (table_grant),
    .cfg_rvalid    (table_rvalid),
    .rdata         (tag_rdata),
    .sweep_busy    (sweep_busy),
    .tag_ce        (tag_ce),
    .tag_we        (tag_write),
    .tag_addr      (tag_index),
    .tag_wdata     (tag_entry),
    .tag_rdata     (tag_read)
  );

  sram_2048x39 u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_write),
    .addr  (tag_index),
    .wdata (tag_entry),
    .rdata (tag_read)
  );

  // configuration

  cfg_decode u_cfg_decode (
    .clk              (clk),
    .rst              (rst),
    .req              (stream_cfg_req),
    .req_data         (stream_cfg_data),
    .accept           (cfg_accept),
    .cfg_valid        (cfg_valid),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .tag_req          (table_req),
    .tag_we           (table_we),
    .tag_addr         (table_addr),
    .tag_wdata        (table_wdata),
    .tag_grant        (table_grant),
    .tag_rvalid       (table_rvalid),
    .tag_rdata        (tag_rdata),
    .sweep_busy       (sweep_busy),
    .invalid_tag      (invalid_tag),
    .stream_malformed (stream_malformed),
    .port_malformed   (port_malformed),
    .restart_wait     (restart_wait),
    .rsp_valid        (rsp_valid),
    .rsp_address      (rsp_address),
    .rsp_data         (rsp_data),
    .rsp_taken        (rsp_taken)
  );

endmodule
