module login_table
  import fcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      cfg_valid,
  input  logic                      cfg_we,
  input  logic [11:0]               cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic                      cfg_rvalid,
  output logic [31:0]               cfg_rdata,

  output logic                      ctrl_enable,
  output logic [3:0]                ctrl_bb_sc_n,
  output logic                      bb_sc_restart,
  output logic [7:0]                ctrl_tx_credit,
  output logic [NPORT_ID_WIDTH-1:0] port_id,

  input  logic [7:0]                status_credit,
  input  logic [3:0]                status_slots,
  input  logic                      status_pool_empty,
  input  logic                      status_tx_reset,

  input  logic [COUNTERS-1:0]       count_rx,
  input  logic [COUNTERS-1:0]       count_check,
  input  logic [COUNTERS-1:0]       count_tx,
  input  logic [1:0][COUNTERS-1:0]  count_link,
  input  logic [COUNTERS-1:0]       count_fifo,

  input  logic                      match_req,
  input  logic [NPORT_ID_WIDTH-1:0] match_sid,
  output logic                      match_hit,
  output logic [LOGIN_WIDTH-1:0]    match_index,

  input  logic [LOGIN_WIDTH-1:0]    login_index,
  output logic [NPORT_ID_WIDTH-1:0] login_nport_id,
  output logic [1:0]                login_max_code
);

  logic cfg_valid_q;
  logic cfg_we_q;
  logic [11:0] cfg_addr_q;
  logic [26:0] cfg_wdata_q;

  logic [LOGINS-1:0][NPORT_ID_WIDTH-1:0] login_nport;
  logic [LOGINS-1:0] login_valid;
  logic [LOGINS-1:0][1:0] login_code;
  logic [COUNTERS-1:0][COUNTER_WIDTH-1:0] counter;

  logic write;
  logic read;
  logic login_addressed;
  logic counter_addressed;
  logic [LOGIN_WIDTH-1:0] login_select;
  logic [3:0] counter_select;
  logic [31:0] read_data;
  logic [LOGINS-1:0] sid_equal;
  logic [LOGINS-1:0] first_equal;
  logic [LOGIN_WIDTH-1:0] first_index;

  // configuration pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_we_q <= cfg_we;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[26:0];
  end

  assign write = cfg_valid_q && cfg_we_q;
  assign read = cfg_valid_q && !cfg_we_q;
  assign login_addressed = cfg_addr_q[11:LOGIN_WIDTH] == REG_LOGIN_BASE[11:LOGIN_WIDTH];
  assign login_select = cfg_addr_q[LOGIN_WIDTH-1:0];
  assign counter_addressed = (cfg_addr_q[11:4] == REG_COUNTER_BASE[11:4])
      && (cfg_addr_q[3:0] < 4'(COUNTERS));
  assign counter_select = cfg_addr_q[3:0];

  // control and port id
  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_bb_sc_n <= '0;
      ctrl_tx_credit <= TX_CREDIT_RESET;
      port_id <= '0;
    end else if (write) begin
      if (cfg_addr_q == REG_CONTROL) begin
        ctrl_enable <= cfg_wdata_q[0];
        ctrl_bb_sc_n <= cfg_wdata_q[7:4];
        ctrl_tx_credit <= cfg_wdata_q[15:8];
      end
      if (cfg_addr_q == REG_PORT_ID) begin
        port_id <= cfg_wdata_q[NPORT_ID_WIDTH-1:0];
      end
    end
  end

  // a new bb_sc_n restarts the BB_SC counts on the edge that takes it
  assign bb_sc_restart = write && (cfg_addr_q == REG_CONTROL) && (cfg_wdata_q[7:4] != ctrl_bb_sc_n);

  // logins
  always_ff @(posedge clk) begin
    if (rst) begin
      login_valid <= '0;
      login_code <= '0;
    end else if (write && login_addressed) begin
      login_valid[login_select] <= cfg_wdata_q[24];
      login_code[login_select] <= cfg_wdata_q[26:25];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      login_nport <= '0;
    end else if (write && login_addressed) begin
      login_nport[login_select] <= cfg_wdata_q[NPORT_ID_WIDTH-1:0];
    end
  end

  // counters, each taking up to six events a cycle, two of them from the link
  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] <= counter[i]
            + COUNTER_WIDTH'(count_rx[i])
            + COUNTER_WIDTH'(count_check[i])
            + COUNTER_WIDTH'(count_tx[i])
            + COUNTER_WIDTH'(count_link[0][i])
            + COUNTER_WIDTH'(count_link[1][i])
            + COUNTER_WIDTH'(count_fifo[i]);
      end
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (login_addressed) begin
      read_data = {5'b0, login_code[login_select], login_valid[login_select],
          login_nport[login_select]};
    end else if (counter_addressed) begin
      read_data = {24'b0, counter[counter_select]};
    end else begin
      case (cfg_addr_q)
        REG_CONTROL: read_data = {16'b0, ctrl_tx_credit, ctrl_bb_sc_n, 3'b0, ctrl_enable};
        REG_PORT_ID: read_data = {8'b0, port_id};
        REG_STATUS: read_data = {14'b0, status_tx_reset, status_pool_empty, 4'b0,
            status_slots, status_credit};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      cfg_rdata <= read_data;
    end
  end

  // source id match, lowest login wins; the encoder is flat to stay shallow
  always_comb begin
    for (int i = 0; i < LOGINS; i++) begin
      sid_equal[i] = login_valid[i] && (login_nport[i] == match_sid);
    end
    for (int i = 0; i < LOGINS; i++) begin
      first_equal[i] = sid_equal[i] && ((sid_equal & ((LOGINS'(1) << i) - LOGINS'(1))) == '0);
    end
    first_index = '0;
    for (int i = 0; i < LOGINS; i++) begin
      first_index = first_index | (first_equal[i] ? LOGIN_WIDTH'(i) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_hit <= 1'b0;
      match_index <= '0;
    end else if (match_req) begin
      match_hit <= |sid_equal;
      match_index <= first_index;
    end
  end

  // transmit header lookup
  assign login_nport_id = login_nport[login_index];
  assign login_max_code = login_code[login_index];

endmodule
