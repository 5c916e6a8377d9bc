module tag_ctrl
  import fcb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic [1:0]                     lookup_req,
  input  logic [1:0][TAG_ADDR_WIDTH-1:0] lookup_addr,
  output logic [1:0]                     lookup_grant,
  output logic [1:0]                     lookup_rvalid,
  output logic [1:0]                     lookup_rvalid_next,

  input  logic [PORTS-1:0]               port_req,
  input  logic [PORTS-1:0]               port_we,
  input  logic [PORTS-1:0][7:0]          port_addr,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0] port_wdata,
  output logic [PORTS-1:0]               port_ack,
  output logic [PORTS-1:0]               port_rvalid,

  input  logic                           cfg_req,
  input  logic                           cfg_we,
  input  logic [TAG_ADDR_WIDTH-1:0]      cfg_addr,
  input  logic [TAG_WIDTH-1:0]           cfg_wdata,
  output logic                           cfg_grant,
  output logic                           cfg_rvalid,

  output logic [TAG_WIDTH-1:0]           rdata,
  output logic                           sweep_busy,

  output logic                           tag_ce,
  output logic                           tag_we,
  output logic [TAG_ADDR_WIDTH-1:0]      tag_addr,
  output logic [TAG_WIDTH-1:0]           tag_wdata,
  input  logic [TAG_WIDTH-1:0]           tag_rdata
);

  // requesters in round robin: ports 0 to 7, then configuration
  localparam int USERS = PORTS + 1;
  localparam logic [3:0] USER_CFG = 4'(PORTS);
  localparam logic [3:0] USER_LOOKUP0 = 4'(PORTS + 1);
  localparam logic [3:0] USER_LOOKUP1 = 4'(PORTS + 2);

  logic [TAG_ADDR_WIDTH-1:0] sweep_addr;
  logic [PORTS-1:0][1:0] hold_off;
  logic [USERS-1:0] eligible;
  logic [USERS-1:0] upper;
  logic [USERS-1:0] pick;
  logic [USERS-1:0] rr_mask;
  logic [3:0] pick_index;
  logic any_pick;

  logic grant_valid;
  logic grant_we;
  logic [TAG_ADDR_WIDTH-1:0] grant_addr;
  logic [TAG_WIDTH-1:0] grant_wdata;
  logic [3:0] grant_user;

  logic [3:0] request_user;
  logic read_valid;
  logic [3:0] read_user;
  logic [USERS+1:0] rsp_valid;
  logic [1:0][2:0] lookup_age;

  // sweep of every entry after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_busy <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_busy) begin
      sweep_addr <= sweep_addr + 11'd1;
      if (&sweep_addr) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // round robin over ports and configuration; a port is ignored in its ack cycle and two more
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      eligible[p] = port_req[p] && (hold_off[p] == 2'd0);
    end
    eligible[USERS - 1] = cfg_req;
  end

  assign upper = eligible & rr_mask;
  assign pick = (upper != '0) ? (upper & (~upper + 1'b1)) : (eligible & (~eligible + 1'b1));
  assign any_pick = eligible != '0;

  always_comb begin
    pick_index = '0;
    for (int u = 0; u < USERS; u++) begin
      if (pick[u]) begin
        pick_index = 4'(u);
      end
    end
  end

  // inbound lookups first, channel 0 before channel 1
  always_comb begin
    lookup_grant = '0;
    grant_valid = 1'b1;
    grant_we = 1'b0;
    grant_addr = '0;
    grant_wdata = '0;
    grant_user = pick_index;
    if (sweep_busy) begin
      grant_we = 1'b1;
      grant_addr = sweep_addr;
    end else if (lookup_req[0]) begin
      lookup_grant[0] = 1'b1;
      grant_addr = lookup_addr[0];
      grant_user = USER_LOOKUP0;
    end else if (lookup_req[1]) begin
      lookup_grant[1] = 1'b1;
      grant_addr = lookup_addr[1];
      grant_user = USER_LOOKUP1;
    end else if (pick[USERS - 1]) begin
      grant_we = cfg_we;
      grant_addr = cfg_addr;
      grant_wdata = cfg_wdata;
    end else begin
      grant_valid = any_pick;
      for (int p = 0; p < PORTS; p++) begin
        if (pick[p]) begin
          grant_we = port_we[p];
          grant_addr = {3'(p), port_addr[p]};
          grant_wdata = port_wdata[p];
        end
      end
    end
  end

  assign cfg_grant = !sweep_busy && (lookup_req == 2'd0) && pick[USERS - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_mask <= '0;
      hold_off <= '0;
    end else begin
      if (!sweep_busy && (lookup_req == 2'd0) && any_pick) begin
        rr_mask <= ~((pick << 1) - 1'b1);
      end
      for (int p = 0; p < PORTS; p++) begin
        if (!sweep_busy && (lookup_req == 2'd0) && pick[p]) begin
          hold_off[p] <= 2'd3;
        end else if (hold_off[p] != 2'd0) begin
          hold_off[p] <= hold_off[p] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ack[p] = hold_off[p] == 2'd3;
    end
  end

  // request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else begin
      tag_ce <= grant_valid;
      tag_we <= grant_we;
    end
  end

  always_ff @(posedge clk) begin
    tag_addr <= grant_addr;
    tag_wdata <= grant_wdata;
    request_user <= grant_user;
  end

  // response stage, its data valid in the rvalid cycle only
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      rsp_valid <= '0;
    end else begin
      read_valid <= tag_ce && !tag_we;
      for (int u = 0; u < USERS + 2; u++) begin
        rsp_valid[u] <= read_valid && (read_user == 4'(u));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_user <= request_user;
    rdata <= tag_rdata;
  end

  assign port_rvalid = rsp_valid[PORTS-1:0];
  assign cfg_rvalid = rsp_valid[USER_CFG];
  assign lookup_rvalid = rsp_valid[USER_LOOKUP1:USER_LOOKUP0];
  assign lookup_rvalid_next[0] = read_valid && (read_user == USER_LOOKUP0);
  assign lookup_rvalid_next[1] = read_valid && (read_user == USER_LOOKUP1);

  // lookup latency bound, cycles from the first request cycle to rvalid
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst || lookup_rvalid[c]) begin
        lookup_age[c] <= '0;
      end else if (lookup_req[c] || (lookup_age[c] != 3'd0)) begin
        lookup_age[c] <= lookup_age[c] + 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) lookup_age[0] <= 3'd5);
  assert property (@(posedge clk) disable iff (rst) lookup_age[1] <= 3'd5);

endmodule
