module scupper_fcb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;
  import fcb_ref_model::*;
  import fcb_scoreboard::*;
  import fcb_traffic::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fc_rx_clk [8];
  logic fc_tx_clk [8];
  logic scan_clk = 1'b0;
  // Resets start high so that power_up gives them a falling edge, which asserts the reset synchronizers
  // before the first clock edge whatever state the flops start in.
  logic core_rst_n = 1'b1;
  logic fc_rx_rst_n [8] = '{default: 1'b1};
  logic fc_tx_rst_n [8] = '{default: 1'b1};
  real core_period = 1.25;
  real rx_period [8] = '{default: 0};
  real tx_period [8] = '{default: 0};
  bit clocks_on = 0;

  // MAC side
  logic [63:0] rx_data [8];
  logic [1:0] rx_ctl [8];
  logic rx_valid [8];
  logic [63:0] tx_data [8];
  logic [1:0] tx_ctl [8];
  logic tx_valid [8];
  logic tx_ready [8];

  // stream side
  logic [255:0] m_tdata [2];
  logic [31:0] m_tkeep [2];
  logic [1:0] m_tdest [2];
  logic m_tlast [2];
  logic m_tvalid [2];
  logic m_tuser [2];
  logic m_tready [2];
  logic [255:0] s_tdata [2];
  logic [31:0] s_tkeep [2];
  logic [1:0] s_tdest [2];
  logic s_tlast [2];
  logic s_tvalid [2];
  logic s_tuser [2];
  logic s_tready [2];
  logic [3:0] s_credit [2];

  // scan held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [fcb_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [fcb_pkg::SCAN_CHAINS-1:0] scan_out;

  scupper_fcb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fc_rx_clk_0(fc_rx_clk[0]),
    .fc_rx_rst_n_0(fc_rx_rst_n[0]),
    .fc_tx_clk_0(fc_tx_clk[0]),
    .fc_tx_rst_n_0(fc_tx_rst_n[0]),
    .fc_rx_clk_1(fc_rx_clk[1]),
    .fc_rx_rst_n_1(fc_rx_rst_n[1]),
    .fc_tx_clk_1(fc_tx_clk[1]),
    .fc_tx_rst_n_1(fc_tx_rst_n[1]),
    .fc_rx_clk_2(fc_rx_clk[2]),
    .fc_rx_rst_n_2(fc_rx_rst_n[2]),
    .fc_tx_clk_2(fc_tx_clk[2]),
    .fc_tx_rst_n_2(fc_tx_rst_n[2]),
    .fc_rx_clk_3(fc_rx_clk[3]),
    .fc_rx_rst_n_3(fc_rx_rst_n[3]),
    .fc_tx_clk_3(fc_tx_clk[3]),
    .fc_tx_rst_n_3(fc_tx_rst_n[3]),
    .fc_rx_clk_4(fc_rx_clk[4]),
    .fc_rx_rst_n_4(fc_rx_rst_n[4]),
    .fc_tx_clk_4(fc_tx_clk[4]),
    .fc_tx_rst_n_4(fc_tx_rst_n[4]),
    .fc_rx_clk_5(fc_rx_clk[5]),
    .fc_rx_rst_n_5(fc_rx_rst_n[5]),
    .fc_tx_clk_5(fc_tx_clk[5]),
    .fc_tx_rst_n_5(fc_tx_rst_n[5]),
    .fc_rx_clk_6(fc_rx_clk[6]),
    .fc_rx_rst_n_6(fc_rx_rst_n[6]),
    .fc_tx_clk_6(fc_tx_clk[6]),
    .fc_tx_rst_n_6(fc_tx_rst_n[6]),
    .fc_rx_clk_7(fc_rx_clk[7]),
    .fc_rx_rst_n_7(fc_rx_rst_n[7]),
    .fc_tx_clk_7(fc_tx_clk[7]),
    .fc_tx_rst_n_7(fc_tx_rst_n[7]),
    .mac0_rx_data(rx_data[0]),
    .mac0_rx_ctl(rx_ctl[0]),
    .mac0_rx_valid(rx_valid[0]),
    .mac0_tx_data(tx_data[0]),
    .mac0_tx_ctl(tx_ctl[0]),
    .mac0_tx_valid(tx_valid[0]),
    .mac0_tx_ready(tx_ready[0]),
    .mac1_rx_data(rx_data[1]),
    .mac1_rx_ctl(rx_ctl[1]),
    .mac1_rx_valid(rx_valid[1]),
    .mac1_tx_data(tx_data[1]),
    .mac1_tx_ctl(tx_ctl[1]),
    .mac1_tx_valid(tx_valid[1]),
    .mac1_tx_ready(tx_ready[1]),
    .mac2_rx_data(rx_data[2]),
    .mac2_rx_ctl(rx_ctl[2]),
    .mac2_rx_valid(rx_valid[2]),
    .mac2_tx_data(tx_data[2]),
    .mac2_tx_ctl(tx_ctl[2]),
    .mac2_tx_valid(tx_valid[2]),
    .mac2_tx_ready(tx_ready[2]),
    .mac3_rx_data(rx_data[3]),
    .mac3_rx_ctl(rx_ctl[3]),
    .mac3_rx_valid(rx_valid[3]),
    .mac3_tx_data(tx_data[3]),
    .mac3_tx_ctl(tx_ctl[3]),
    .mac3_tx_valid(tx_valid[3]),
    .mac3_tx_ready(tx_ready[3]),
    .mac4_rx_data(rx_data[4]),
    .mac4_rx_ctl(rx_ctl[4]),
    .mac4_rx_valid(rx_valid[4]),
    .mac4_tx_data(tx_data[4]),
    .mac4_tx_ctl(tx_ctl[4]),
    .mac4_tx_valid(tx_valid[4]),
    .mac4_tx_ready(tx_ready[4]),
    .mac5_rx_data(rx_data[5]),
    .mac5_rx_ctl(rx_ctl[5]),
    .mac5_rx_valid(rx_valid[5]),
    .mac5_tx_data(tx_data[5]),
    .mac5_tx_ctl(tx_ctl[5]),
    .mac5_tx_valid(tx_valid[5]),
    .mac5_tx_ready(tx_ready[5]),
    .mac6_rx_data(rx_data[6]),
    .mac6_rx_ctl(rx_ctl[6]),
    .mac6_rx_valid(rx_valid[6]),
    .mac6_tx_data(tx_data[6]),
    .mac6_tx_ctl(tx_ctl[6]),
    .mac6_tx_valid(tx_valid[6]),
    .mac6_tx_ready(tx_ready[6]),
    .mac7_rx_data(rx_data[7]),
    .mac7_rx_ctl(rx_ctl[7]),
    .mac7_rx_valid(rx_valid[7]),
    .mac7_tx_data(tx_data[7]),
    .mac7_tx_ctl(tx_ctl[7]),
    .mac7_tx_valid(tx_valid[7]),
    .mac7_tx_ready(tx_ready[7]),
    .m_axis0_tdata(m_tdata[0]),
    .m_axis0_tkeep(m_tkeep[0]),
    .m_axis0_tdest(m_tdest[0]),
    .m_axis0_tlast(m_tlast[0]),
    .m_axis0_tvalid(m_tvalid[0]),
    .m_axis0_tuser(m_tuser[0]),
    .m_axis0_tready(m_tready[0]),
    .s_axis0_tdata(s_tdata[0]),
    .s_axis0_tkeep(s_tkeep[0]),
    .s_axis0_tdest(s_tdest[0]),
    .s_axis0_tlast(s_tlast[0]),
    .s_axis0_tvalid(s_tvalid[0]),
    .s_axis0_tuser(s_tuser[0]),
    .s_axis0_tready(s_tready[0]),
    .s_axis0_credit(s_credit[0]),
    .m_axis1_tdata(m_tdata[1]),
    .m_axis1_tkeep(m_tkeep[1]),
    .m_axis1_tdest(m_tdest[1]),
    .m_axis1_tlast(m_tlast[1]),
    .m_axis1_tvalid(m_tvalid[1]),
    .m_axis1_tuser(m_tuser[1]),
    .m_axis1_tready(m_tready[1]),
    .s_axis1_tdata(s_tdata[1]),
    .s_axis1_tkeep(s_tkeep[1]),
    .s_axis1_tdest(s_tdest[1]),
    .s_axis1_tlast(s_tlast[1]),
    .s_axis1_tvalid(s_tvalid[1]),
    .s_axis1_tuser(s_tuser[1]),
    .s_axis1_tready(s_tready[1]),
    .s_axis1_credit(s_credit[1]),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar p = 0; p < 8; p++) begin : g_port
    initial begin
      fc_rx_clk[p] = 1'b0;
      fc_tx_clk[p] = 1'b0;
    end

    // Every receive clock has one phase and every transmit clock another. A port still meets each phase
    // of core_clk because the periods differ, and the simulator has far fewer time steps, which halves
    // the run time.
    initial begin
      wait (clocks_on);
      #0.173;
      forever begin
        #(rx_period[p] / 2.0);
        fc_rx_clk[p] = ~fc_rx_clk[p];
      end
    end

    initial begin
      wait (clocks_on);
      #0.389;
      forever begin
        #(tx_period[p] / 2.0);
        fc_tx_clk[p] = ~fc_tx_clk[p];
      end
    end

    mac_rx_driver u_rx (
      .clk(fc_rx_clk[p]),
      .rx_rst_n(fc_rx_rst_n[p]),
      .core_rst_n(core_rst_n),
      .port(3'(p)),
      .data(rx_data[p]),
      .ctl(rx_ctl[p]),
      .valid(rx_valid[p])
    );

    mac_tx_monitor u_tx (
      .clk(fc_tx_clk[p]),
      .tx_rst_n(fc_tx_rst_n[p]),
      .core_rst_n(core_rst_n),
      .port(3'(p)),
      .data(tx_data[p]),
      .ctl(tx_ctl[p]),
      .valid(tx_valid[p]),
      .ready(tx_ready[p])
    );
  end

  for (genvar c = 0; c < 2; c++) begin : g_channel
    stream_in_driver u_in (
      .clk(core_clk),
      .core_rst_n(core_rst_n),
      .channel(1'(c)),
      .tdata(s_tdata[c]),
      .tkeep(s_tkeep[c]),
      .tdest(s_tdest[c]),
      .tlast(s_tlast[c]),
      .tvalid(s_tvalid[c]),
      .tuser(s_tuser[c]),
      .tready(s_tready[c]),
      .credit(s_credit[c])
    );

    stream_out_monitor u_out (
      .clk(core_clk),
      .core_rst_n(core_rst_n),
      .channel(1'(c)),
      .tdata(m_tdata[c]),
      .tkeep(m_tkeep[c]),
      .tdest(m_tdest[c]),
      .tlast(m_tlast[c]),
      .tvalid(m_tvalid[c]),
      .tuser(m_tuser[c]),
      .tready(m_tready[c])
    );
  end

  initial begin
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  longint core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles++;
    if (!core_rst_n) begin
      core_release_edges = 0;
      core_released = 0;
    end else if (core_release_edges < RELEASE_EDGES) begin
      core_release_edges++;
      core_released = core_release_edges == RELEASE_EDGES;
    end
  end

  // run control
  string test;
  int unsigned seed = 0;

  // A process that resumes from a delay on a core_clk edge and waits for an edge of core_clk in the same
  // time step makes Verilator 5.046 drop that edge for every other process, so the wait starts one
  // scheduling step later.
  task automatic cycles(int n);
    #0;
    repeat (n) @(posedge core_clk);
  endtask

  task automatic set_fc_period(real period);
    for (int p = 0; p < 8; p++) begin
      rx_period[p] = period;
      tx_period[p] = period;
    end
  endtask

  bit powered = 0;

  // every reset low, then released; the bridge answers with RESTART on both channels
  task automatic power_up();
    powered = 1;
    core_rst_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      fc_rx_rst_n[p] = 1'b0;
      fc_tx_rst_n[p] = 1'b0;
      tx_pin[p] = 1'b0;
    end
    model::core_reset();
    bench::reset_links();
    cycles(20);
    #0.3;
    for (int p = 0; p < 8; p++) begin
      fc_rx_rst_n[p] = 1'b1;
      fc_tx_rst_n[p] = 1'b1;
      tx_pin[p] = 1'b1;
    end
    core_rst_n = 1'b1;
    wait_restart();
  endtask

  // A test that follows another in the same run goes on from the quiet state that the last one left,
  // since a power-up costs a sweep of the tag table.
  task automatic power_up_once();
    if (!powered) begin
      power_up();
    end
  endtask

  task automatic wait_restart();
    int n;
    n = 0;
    while ((restart_wait[0] || restart_wait[1]) && n < 20000) begin
      cycles(1);
      n++;
    end
    if (restart_wait[0] || restart_wait[1]) begin
      bench::fail($sformatf("no RESTART handshake within %0d cycles of the core reset", n));
    end
    bench::note($sformatf("restart handshake done after %0d core cycles", n));
  endtask

  task automatic configure_port(int p, int logins, int code, int bb_sc, int credit, bit en);
    int c;
    c = p / 4;
    agent::cfg_write(c, p, REG_PORT_ID, {15'h0, agent::port_fcid(p)});
    for (int i = 0; i < logins; i++) begin
      agent::cfg_write(c, p, REG_LOGIN + i, {7'h0, agent::login_word(p, i, code)});
    end
    agent::cfg_write(c, p, REG_CONTROL, {7'h0, agent::control_word(en, bb_sc, credit)});
    peer_bb_sc_n[p] = bb_sc;
  endtask

  // a read of each port orders everything written before it
  task automatic sync_config();
    int n;
    for (int p = 0; p < 8; p++) begin
      agent::cfg_read(p / 4, p, REG_CONTROL);
    end
    n = 0;
    while ((cfg_queue[0].size() > 0 || cfg_queue[1].size() > 0 || cfg_busy[0] || cfg_busy[1] || exp_cfg[0].size() > 0 || exp_cfg[1].size() > 0) && n < 5000) begin
      cycles(1);
      n++;
    end
    if (exp_cfg[0].size() > 0 || exp_cfg[1].size() > 0) begin
      bench::fail("configuration reads not answered");
    end
    cfg_result[0].delete();
    cfg_result[1].delete();
  endtask

  task automatic cfg_rd(int c, int target, int reg_address, output logic [38:0] value);
    int n;
    cfg_result[c].delete();
    agent::cfg_read(c, target, reg_address);
    n = 0;
    while (cfg_result[c].size() == 0 && n < 5000) begin
      cycles(1);
      n++;
    end
    if (cfg_result[c].size() == 0) begin
      bench::fail($sformatf("no CFG_RSP on m_axis%0d for target %0d register %03h", c, target, reg_address));
      value = '0;
      return;
    end
    value = cfg_result[c].pop_front();
  endtask

  task automatic cfg_wr(int c, int target, int reg_address, logic [38:0] value);
    int n;
    agent::cfg_write(c, target, reg_address, value);
    n = 0;
    while ((cfg_queue[c].size() > 0 || cfg_busy[c]) && n < 5000) begin
      cycles(1);
      n++;
    end
  endtask

  function automatic string busy_reason();
    for (int p = 0; p < 8; p++) begin
      if (rx_queue[p].size() > 0 || rx_busy[p] || rx_os_queue[p].size() > 0) begin
        return $sformatf("port %0d still has %0d frames to send", p, rx_queue[p].size());
      end
      if (in_queue[p].size() > 0) begin
        return $sformatf("port %0d still has %0d packets to send", p, in_queue[p].size());
      end
      if (board::pending_out(p) > 0) begin
        return $sformatf("port %0d: %0d outbound packets predicted and not seen (first kind %0d)", p, board::pending_out(p), exp_out[p][0].kind);
      end
      if (board::pending_fc(p) > 0) begin
        return $sformatf("port %0d: %0d transmit frames predicted and not seen", p, board::pending_fc(p));
      end
      if (rx_credit[p] != RX_CREDIT) begin
        return $sformatf("port %0d: %0d of %0d receive credits returned by R_RDY", p, rx_credit[p], RX_CREDIT);
      end
      if (in_credit[p] != STREAM_CREDIT) begin
        return $sformatf("port %0d: %0d of %0d stream credits returned", p, in_credit[p], STREAM_CREDIT);
      end
      if (rrdy_owed[p] != 0 || tx_outstanding[p] != 0) begin
        return $sformatf("port %0d: R_RDY owed %0d, frames outstanding %0d", p, rrdy_owed[p], tx_outstanding[p]);
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (cfg_queue[c].size() > 0 || in_busy[c] || exp_cfg[c].size() > 0) begin
        return $sformatf("channel %0d configuration traffic pending", c);
      end
    end
    return "";
  endfunction

  task automatic drain(int limit);
    int n;
    n = 0;
    while (busy_reason() != "" && n < limit) begin
      cycles(8);
      n += 8;
    end
    if (busy_reason() != "") begin
      bench::fail($sformatf("not quiet %0d cycles after the traffic: %s", n, busy_reason()));
    end
    cycles(300);
    board::drop_maybes();
  endtask

  function automatic bit in_range(logic [38:0] value, int lo, int hi, int width);
    for (int n = lo; n <= hi; n++) begin
      if ((n & ((1 << width) - 1)) == int'(value)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Reads queued on channel c since its results were cleared, answered in order. The decoder takes
  // them back to back, which costs a few cycles each against a round trip for a read at a time.
  task automatic collect_reads(int c, int count, output logic [38:0] values [$]);
    int n;
    n = 0;
    while (cfg_result[c].size() < count && n < 5000) begin
      cycles(1);
      n++;
    end
    if (cfg_result[c].size() < count) begin
      bench::fail($sformatf("%0d of %0d CFG_RSPs on m_axis%0d within %0d cycles", cfg_result[c].size(), count, c, n));
    end
    values = cfg_result[c];
    cfg_result[c].delete();
  endtask

  function automatic void request_counters(int p);
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      agent::cfg_read(p / 4, p, REG_COUNTER + i);
    end
  endfunction

  // the port's counters from values[first] on
  function automatic void compare_counters(int p, logic [38:0] values [$], int first);
    string names [NUM_COUNTERS] = '{"FRAMES_RX", "FRAMES_TX", "FRAME_ERR", "CRC_ERR", "OTHER", "NOT_LOGGED_IN", "UNKNOWN_RXID", "CTX_ERR", "POOL_EMPTY", "ABORTS", "ABORT_NOMATCH", "BBSC_RX", "BBSC_TX"};
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      logic [38:0] v;
      v = values[first + i];
      if (v[38:8] != 0 || !in_range(v, cnt_min[p][i], cnt_max[p][i], 8)) begin
        bench::fail($sformatf("port %0d counter %s reads %0d (expected %0d to %0d, modulo 256)", p, names[i], v, cnt_min[p][i], cnt_max[p][i]));
      end
    end
  endfunction

  // one port's counters against the model, with its traffic quiet
  task automatic check_port_counters(int p);
    logic [38:0] values [$];
    cfg_result[p / 4].delete();
    request_counters(p);
    collect_reads(p / 4, NUM_COUNTERS, values);
    if (values.size() == NUM_COUNTERS) begin
      compare_counters(p, values, 0);
    end
  endtask

  // one counter of port p, read through channel c
  task automatic read_counter(int c, int p, int index, output int value);
    logic [38:0] v;
    cfg_rd(c, p, REG_COUNTER + index, v);
    value = int'(v[7:0]);
  endtask

  // counters and status against the model, with the traffic quiet
  task automatic check_counters();
    logic [38:0] values [2][$];
    logic [38:0] v;
    cfg_result[0].delete();
    cfg_result[1].delete();
    for (int p = 0; p < 8; p++) begin
      request_counters(p);
      agent::cfg_read(p / 4, p, REG_STATUS);
    end
    agent::cfg_read(0, TARGET_TOP, REG_TOP_INVALID_TAG);
    agent::cfg_read(0, TARGET_TOP, REG_TOP_STATUS);
    agent::cfg_read(1, TARGET_TOP, REG_TOP_MALFORMED);
    collect_reads(0, 4 * (NUM_COUNTERS + 1) + 2, values[0]);
    collect_reads(1, 4 * (NUM_COUNTERS + 1) + 1, values[1]);
    if (values[0].size() != 4 * (NUM_COUNTERS + 1) + 2 || values[1].size() != 4 * (NUM_COUNTERS + 1) + 1) begin
      return;
    end

    for (int p = 0; p < 8; p++) begin
      logic [31:0] want;
      compare_counters(p, values[p / 4], (NUM_COUNTERS + 1) * (p % 4));
      v = values[p / 4][(NUM_COUNTERS + 1) * (p % 4) + NUM_COUNTERS];
      want = {14'h0, tx_reset[p], model::ids_free(p) == 0, 4'h0, 4'h0, 8'(tx_credit_now[p])};
      if (v != {7'h0, want}) begin
        bench::fail($sformatf("port %0d STATUS reads %08h (expected %08h)", p, v, want));
      end
    end
    v = values[0][4 * (NUM_COUNTERS + 1)];
    if (v[38:16] != 0 || !in_range(v, invalid_tag_min, invalid_tag_max, 16)) begin
      bench::fail($sformatf("top INVALID_TAG reads %0d (expected %0d to %0d)", v, invalid_tag_min, invalid_tag_max));
    end
    v = values[0][4 * (NUM_COUNTERS + 1) + 1];
    if (v != 0) begin
      bench::fail($sformatf("top STATUS reads %08h (expected 0)", v));
    end
    v = values[1][4 * (NUM_COUNTERS + 1)];
    if (v[38:16] != 0 || !in_range(v, malformed_min, malformed_max, 16)) begin
      bench::fail($sformatf("top MALFORMED reads %0d (expected %0d to %0d)", v, malformed_min, malformed_max));
    end
  endtask


  // exchanges driven step by step by the tests
  task automatic wait_rx_id(int i);
    int n;
    n = 0;
    while (bx[i].rx_id < 0 && n < 6000) begin
      cycles(1);
      n++;
    end
    if (bx[i].rx_id < 0) begin
      bench::fail($sformatf("port %0d: no CMD packet for OX_ID %04h", bx[i].port, bx[i].ox_id));
    end
  endtask

  task automatic open_manual(int p, int login, bit write, output int i);
    i = agent::start_exchange(p, login, write, 1 << 20, 1 << 19, 512, 2048, 32, 0);
    bx[i].manual = 1;
    wait_rx_id(i);
  endtask

  task automatic manual_xfer(int i, int offset, int burst);
    bx[i].xfer_offset = offset;
    bx[i].xfer_burst = burst;
    bx[i].burst_got = 0;
    agent::send_packet(agent::make_packet(bx[i].port, IN_XFER, bx[i].rx_id, 0, offset, burst, 0));
  endtask

  task automatic manual_rsp(int i);
    bx[i].rsp_sent = 1;
    agent::send_packet(agent::make_packet(bx[i].port, IN_RSP, bx[i].rx_id, 32, 0, 0, 0));
  endtask

  function automatic bit port_quiet(int p);
    return rx_queue[p].size() == 0 && !rx_busy[p] && rx_os_queue[p].size() == 0 && in_queue[p].size() == 0 && board::pending_out(p) == 0 && board::pending_fc(p) == 0 && !in_open[p];
  endfunction

  task automatic settle(int limit);
    int n;
    bit quiet;
    n = 0;
    do begin
      quiet = 1;
      for (int p = 0; p < 8; p++) begin
        quiet &= port_quiet(p);
      end
      if (!quiet) begin
        cycles(4);
        n += 4;
      end
    end while (!quiet && n < limit);
    if (!quiet) begin
      bench::fail($sformatf("traffic not settled after %0d cycles: %s", n, busy_reason()));
    end
    cycles(40);
  endtask

  task automatic wait_frames_sent(int p, int n, int limit);
    int k;
    k = 0;
    while (rx_frames_sent[p] < n && k < limit) begin
      cycles(1);
      k++;
    end
  endtask

  task automatic configure_all(int logins, int code, int bb_sc, int credit);
    for (int p = 0; p < 8; p++) begin
      configure_port(p, logins, code, bb_sc, credit, 1);
    end
    sync_config();
  endtask

  task automatic start_line_rate_traffic(int p);
    for (int k = 0; k < 2; k++) begin
      void'(agent::start_exchange(p, 0, 0, 16384, 0, 512, 2048, 512, 1));
      void'(agent::start_exchange(p, 0, 1, 16384, 8192, 512, 2048, 512, 1));
    end
    void'(agent::start_exchange(p, 0, 0, 16384, 0, 512, 2048, 512, 1));
  endtask

  task automatic stop_traffic();
    keep_on = 0;
    settle(60000);
    keep_on = 1;
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // line rate over the measurement window, per port direction
  function automatic real line_rate(int d);
    longint taken;
    taken = meas_last[d] - meas_first[d];
    if (meas_frames[d] == 0 || taken <= 0) begin
      return 0.0;
    end
    return 100.0 * real'(meas_need[d]) / real'(taken);
  endfunction

  task automatic test_workload();
    real worst;
    power_up();
    for (int p = 0; p < 8; p++) begin
      configure_port(p, 1, 2, 0, 8, 1);
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      start_line_rate_traffic(p);
    end
    cycles(2400);
    meas_on = 1;
    cycles(5600);
    meas_on = 0;
    keep_on = 0;
    drain(40000);

    // Line time of a frame of W words from SOF to EOF is (W + 6) / 2 MAC cycles on receive and the same
    // rounded up on transmit, the six being the primitives that must separate frames. The need of a
    // direction is the line time of the frames whose SOF falls in the window, all but the last, and the
    // time taken runs from the first of those SOFs to the last, in cycles of that port's FC clock.
    worst = 1000.0;
    for (int d = 0; d < 16; d++) begin
      real r;
      r = line_rate(d);
      bench::note($sformatf("%s port %0d: %0d frames, need %0d, taken %0d %s, %0.2f%%, %0d cycles with nothing queued by the bench", d < 8 ? "receive" : "transmit", d % 8, meas_frames[d], meas_need[d], meas_last[d] - meas_first[d], d < 8 ? "words" : "cycles", r, meas_bench_idle[d]));
      if (meas_frames[d] < 4) begin
        bench::fail($sformatf("%s port %0d carried only %0d frames in the window", d < 8 ? "receive" : "transmit", d % 8, meas_frames[d]));
      end
      if (meas_need[d] < meas_last[d] - meas_first[d]) begin
        bench::fail($sformatf("%s port %0d below line rate: %0d %s taken for frames that need %0d", d < 8 ? "receive" : "transmit", d % 8, meas_last[d] - meas_first[d], d < 8 ? "words" : "cycles", meas_need[d]));
      end
      if (r < worst) begin
        worst = r;
      end
    end
    $display("FIGURE line_rate_pct %0.2f", worst);
    check_counters();
  endtask

  task automatic test_overdrive();
    int xi [8];
    real worst;
    int frames;
    frames = 72;
    set_fc_period(core_period);
    power_up();
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      xi[p] = agent::start_exchange(p, 0, 1, 1 << 20, 1 << 19, 512, 2048, 32, 0);
      bx[xi[p]].manual = 1;
    end
    for (int p = 0; p < 8; p++) begin
      wait_rx_id(xi[p]);
      manual_xfer(xi[p], 0, 20'h80000);
    end
    settle(4000);

    // minimum frames (no payload) back to back on every port at once
    record_sof = 1;
    for (int p = 0; p < 8; p++) begin
      rx_sof_time[p].delete();
      for (int k = 0; k < frames; k++) begin
        agent::send_frame(p, agent::make_data(p, 0, bx[xi[p]].ox_id, bx[xi[p]].rx_id, k, 0, 0, 0));
      end
    end
    settle(20000);
    record_sof = 0;

    // mean spacing of accepted frames once the first eight credits are spent
    worst = 0.0;
    for (int p = 0; p < 8; p++) begin
      real mean;
      if (rx_sof_time[p].size() != frames) begin
        bench::fail($sformatf("port %0d started %0d of %0d frames", p, rx_sof_time[p].size(), frames));
        continue;
      end
      mean = (rx_sof_time[p][frames - 1] - rx_sof_time[p][16]) / core_period / real'(frames - 17);
      bench::note($sformatf("port %0d: %0.2f core cycles per accepted frame", p, mean));
      if (mean > worst) begin
        worst = mean;
      end
    end
    $display("FIGURE frame_cycles %0.2f", worst);

    // payload at 64 bits a core cycle, which every port accepts
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 24; k++) begin
        agent::send_frame(p, agent::make_data(p, 0, bx[xi[p]].ox_id, bx[xi[p]].rx_id, frames + k, 64 * k, 64, 0));
      end
    end
    settle(20000);
    for (int p = 0; p < 8; p++) begin
      manual_rsp(xi[p]);
    end
    drain(20000);
    check_counters();
  endtask

  // Commands of 16 bytes back to back on every port, one every 9.5 core cycles, with the R_RDYs back at
  // once. The eight ports meet at the tag table, so a port's commands wait for their grants and its frame
  // records fill, and only the credit may then hold the peer back. No command may be lost.
  task automatic command_stream(int commands);
    int x [8][$];
    int unsigned cmds [8];
    for (int p = 0; p < 8; p++) begin
      cmds[p] = out_seen[p][OUT_CMD];
      for (int k = 0; k < commands; k++) begin
        int i;
        i = agent::start_exchange(p, 0, k % 2, 4096, 4096, 512, 2048, 16, 0);
        bx[i].manual = 1;
        x[p].push_back(i);
      end
    end
    settle(20000);
    for (int p = 0; p < 8; p++) begin
      foreach (x[p][k]) begin
        if (bx[x[p][k]].rx_id < 0) begin
          bench::fail($sformatf("port %0d: %0d CMD packets for %0d commands at the FC clocks' overdrive, the first missing OX_ID %04h", p, out_seen[p][OUT_CMD] - cmds[p], commands, bx[x[p][k]].ox_id));
          break;
        end
      end
    end
    drain(20000);
  endtask

  task automatic test_command_stream();
    set_fc_period(core_period);
    power_up_once();
    configure_all(1, 2, 0, 8);
    command_stream(120);
    check_counters();
  endtask

  // receive errors on one port: a write exchange w with a burst of 256 bytes open, and a read exchange r
  task automatic rx_errors(int p, int w, int r);
    rx_frame_t f;
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 0, 0, 64, 0));
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 1, 64, 64, 0);
    f.bad_crc = 1;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 1, 64, 64, 0);
    f.eof = OS_EOFA;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 1, 64, 64, 0);
    f.cut_at = 10;
    f.eof_after_cut = 0;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 1, 64, 64, 0);
    f.os_at = 12;
    f.os_word = OS_IDLE;
    agent::send_frame(p, f);

    // an owed R_RDY inside a frame is taken and the frame goes on
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 1, 64, 64, 0);
    f.os_at = 9;
    f.os_word = OS_R_RDY;
    agent::send_frame(p, f);
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 516, 0));
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.cut_at = 5;
    f.eof_after_cut = 1;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.cut_at = 0;
    f.eof_after_cut = 1;
    agent::send_frame(p, f);
    agent::send_frame(p, agent::make_cmd(p, 0, 16'h7001, 1, 12, 16'h0001));
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.hdr[0][23:0] = agent::port_fcid((p + 1) % 8);
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.hdr[3][23:16] = 8'h40;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.hdr[0][31:24] = 8'h02;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.hdr[2][31:24] = 8'h08;
    agent::send_frame(p, f);
    f = agent::make_abts(p, 0, bx[w].ox_id, 16'(bx[w].rx_id));
    f.hdr[2][31:24] = 8'h28;
    agent::send_frame(p, f);
    f = agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 64, 0);
    f.hdr[1][23:0] = agent::host_fcid(p, 5);
    agent::send_frame(p, f);
    rx_os_queue[p].push_back(32'hBCB5E5E5);
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, 200, 0, 0, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, 16'h0100 | 16'(bx[w].rx_id), 2, 128, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 5, 128, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 132, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 32'h01000080, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 256, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[r].ox_id, bx[r].rx_id, 0, 0, 64, 0));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 2, 128, 128, 1));
    agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, 3, 256, 4, 0));
  endtask

  // transmit errors on one port: a write exchange w with a burst open and a read exchange r
  task automatic tx_errors(int p, int w, int r);
    in_pkt_t k;
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[w].rx_id, 64, 0, 0, 1));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[w].rx_id, 100, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_BA_ACC, bx[r].rx_id, 0, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 1024, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_XFER, bx[r].rx_id, 0, 0, 512, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, 77, 64, 0, 0, 0));
    k = agent::make_packet(p, IN_DATA, bx[r].rx_id, 64, 1024, 0, 0);
    k.beats = 3;
    agent::send_packet(k);
    k = agent::make_packet(p, IN_DATA, bx[r].rx_id, 96, 1024, 0, 0);
    k.beats = 2;
    agent::send_packet(k);
    k = agent::make_packet(p, IN_RSP, bx[r].rx_id, 32, 0, 0, 0);
    k.beats = 0;
    agent::send_packet(k);

    // fields out of range
    agent::send_packet(agent::make_packet(p, 5, bx[r].rx_id, 0, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 0, 1024, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 2052, 1024, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 6, 1024, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 64, 32'h01000400, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_RSP, bx[r].rx_id, 516, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_XFER, bx[r].rx_id, 0, 0, 0, 0));
    agent::send_packet(agent::make_packet(p, IN_XFER, bx[r].rx_id, 0, 0, 32'h00100000, 0));
    k = agent::make_packet(p, IN_XFER, bx[r].rx_id, 4, 0, 64, 0);
    k.beats = 1;
    agent::send_packet(k);

    // payload beats with no packet open, and a header before the previous tlast
    k = agent::make_packet(p, IN_DATA, bx[r].rx_id, 64, 1024, 0, 0);
    k.headless = 1;
    agent::send_packet(k);
    k = agent::make_packet(p, IN_DATA, bx[r].rx_id, 64, 1024, 0, 0);
    k.no_tlast = 1;
    agent::send_packet(k);
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 2044, 1024, 0, 1));
    manual_rsp(r);
  endtask

  // Two ordered sets that the table does not name, 0xBC001230 and 0xBC004560, in the two halves of one MAC
  // word on every port. Each half counts once in OTHER, between frames and inside a frame, where the first
  // also ends the frame with a frame error.
  task automatic unknown_os_pairs();
    int other [8];
    int frame_err [8];
    int n;
    rx_frame_t f;
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      read_counter(p / 4, p, CNT_OTHER, other[p]);
      rx_os_pairs[p].push_back({32'hBC004560, 32'hBC001230});
    end
    n = 0;
    while (n < 400 && (rx_os_pairs[0].size() + rx_os_pairs[1].size() + rx_os_pairs[2].size() + rx_os_pairs[3].size() + rx_os_pairs[4].size() + rx_os_pairs[5].size() + rx_os_pairs[6].size() + rx_os_pairs[7].size()) > 0) begin
      cycles(4);
      n += 4;
    end
    cycles(60);
    for (int p = 0; p < 8; p++) begin
      int v;
      read_counter(p / 4, p, CNT_OTHER, v);
      if (((v - other[p]) & 255) != 2) begin
        bench::fail($sformatf("port %0d: OTHER rose by %0d for two unknown ordered sets in one word between frames (expected 2)", p, (v - other[p]) & 255));
      end
      other[p] = v;
      read_counter(p / 4, p, CNT_FRAME_ERR, frame_err[p]);
      f = agent::make_data(p, 0, 16'hDD04, 244, 0, 0, 64, 0);
      f.os_at = 10;
      f.os_pair = 1;
      f.os_word = 32'hBC001230;
      f.os_word2 = 32'hBC004560;
      agent::send_frame(p, f);
    end
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      int v;
      read_counter(p / 4, p, CNT_OTHER, v);
      if (((v - other[p]) & 255) != 2) begin
        bench::fail($sformatf("port %0d: OTHER rose by %0d for two unknown ordered sets in one word inside a frame (expected 2)", p, (v - other[p]) & 255));
      end
      read_counter(p / 4, p, CNT_FRAME_ERR, v);
      if (((v - frame_err[p]) & 255) != 1) begin
        bench::fail($sformatf("port %0d: FRAME_ERR rose by %0d for a frame ended by an unknown ordered set (expected 1)", p, (v - frame_err[p]) & 255));
      end
    end
  endtask

  task automatic test_os_pairs();
    power_up_once();
    configure_all(1, 2, 0, 8);
    unknown_os_pairs();
    drain(20000);
    check_counters();
  endtask

  // Sixteen pairs back to back on one port: a SOF and one word, then at once a SOF and a whole 16-byte
  // command. The second SOF ends the first frame with a frame error. Slots are free for every command,
  // so all sixteen must come out, with nothing in OTHER.
  task automatic sof_pairs(int p);
    int x [16];
    int frame_err;
    int other;
    int unsigned cmds;
    int got;
    int v;
    rx_frame_t f;
    settle(4000);
    cmds = out_seen[p][OUT_CMD];
    read_counter(p / 4, p, CNT_FRAME_ERR, frame_err);
    read_counter(p / 4, p, CNT_OTHER, other);
    for (int k = 0; k < 16; k++) begin
      f = agent::make_data(p, 0, 16'hDD05, 245, 0, 0, 64, 0);
      f.cut_at = 1;
      f.eof_after_cut = 0;
      f.abut = 1;
      agent::send_frame(p, f);
      x[k] = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 16, 0);
      bx[x[k]].manual = 1;
    end
    wait_frames_sent(p, rx_frames_sent[p] + 32, 4000);
    cycles(600);
    got = int'(out_seen[p][OUT_CMD] - cmds);
    if (got != 16) begin
      bench::fail($sformatf("port %0d: %0d CMD packets for 16 commands, each right behind a frame cut by its SOF (expected 16)", p, got));
    end
    read_counter(p / 4, p, CNT_FRAME_ERR, v);
    if (((v - frame_err) & 255) != 16) begin
      bench::fail($sformatf("port %0d: FRAME_ERR rose by %0d for 16 frames cut by a SOF (expected 16)", p, (v - frame_err) & 255));
    end
    read_counter(p / 4, p, CNT_OTHER, v);
    if (((v - other) & 255) != 0) begin
      bench::fail($sformatf("port %0d: OTHER rose by %0d with receive slots free (expected 0)", p, (v - other) & 255));
    end
    foreach (x[k]) begin
      if (bx[x[k]].rx_id >= 0) begin
        manual_rsp(x[k]);
      end
    end
    settle(8000);
  endtask

  task automatic test_sof_pairs();
    power_up_once();
    configure_all(1, 2, 0, 8);
    sof_pairs(6);
    drain(20000);
    check_counters();
  endtask

  task automatic test_errors();
    int w [8];
    int r [8];
    int w2 [8];
    int r2 [8];
    int pool [$];
    power_up();
    configure_all(2, 2, 0, 8);

    // every receive error on every port; the peer holds its R_RDY for the transfer ready, so that it
    // goes inside a data frame
    for (int p = 0; p < 8; p++) begin
      open_manual(p, 0, 1, w[p]);
      open_manual(p, 0, 0, r[p]);
      rrdy_hold[p] = 1;
      manual_xfer(w[p], 0, 256);
    end
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      rx_errors(p, w[p], r[p]);
    end
    settle(20000);
    for (int p = 0; p < 8; p++) begin
      rrdy_hold[p] = 0;
    end

    // disabled ports
    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(0, 0, 8)});
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      agent::send_frame(p, agent::make_cmd(p, 0, 16'h7600, 1, 32, 16'h0006));
    end
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(1, 0, 8)});
    end
    sync_config();

    // every transmit error on every port; a DATA packet that fails its context check with a length that
    // ends in the middle of a lane is dropped without touching the packet behind it
    for (int p = 0; p < 8; p++) begin
      open_manual(p, 0, 1, w2[p]);
      open_manual(p, 0, 0, r2[p]);
      manual_xfer(w2[p], 0, 4096);
      manual_xfer(w2[p], 0, 4096);
    end
    for (int p = 0; p < 8; p++) begin
      tx_errors(p, w2[p], r2[p]);
    end

    // configuration packets with an unknown op or with a payload beat
    begin
      in_pkt_t k;
      cfg_queue[0].push_back(agent::make_cfg(5, 0, REG_CONTROL, 39'h1));
      k = agent::make_cfg(CFG_WRITE, 1, REG_PORT_ID, 39'h123456);
      k.beats = 1;
      k.bytes = 32;
      cfg_queue[1].push_back(k);
    end
    settle(30000);

    // receive-id pool exhausted on port 3, then one id freed
    for (int k = model::ids_free(3); k > 0; k--) begin
      int i;
      i = agent::start_exchange(3, k % 2, 1, 4096, 4096, 512, 2048, 16, 0);
      bx[i].manual = 1;
      pool.push_back(i);
    end
    settle(40000);
    agent::send_frame(3, agent::make_cmd(3, 0, 16'h7300, 1, 16, 16'h0003));
    settle(4000);
    foreach (pool[k]) begin
      if (bx[pool[k]].rx_id < 0) begin
        bench::fail($sformatf("port 3 command %0d of %0d got no receive id", k, pool.size()));
      end
    end
    begin
      int i;
      i = -1;
      foreach (pool[k]) begin
        if (bx[pool[k]].rx_id == 37) begin
          i = pool[k];
        end
      end
      if (i < 0) begin
        bench::fail("port 3: no command holds receive id 37");
      end else begin
        manual_rsp(i);
        settle(4000);
        i = agent::start_exchange(3, 1, 0, 4096, 4096, 512, 2048, 16, 0);
        bx[i].manual = 1;
        wait_rx_id(i);
        if (bx[i].rx_id != 37) begin
          bench::fail($sformatf("port 3 command after the release of id 37 got id %0d", bx[i].rx_id));
        end
      end
    end
    drain(20000);
    check_counters();
  endtask

  task automatic test_credits();
    int r0;
    int frames_before;
    longint window_start;
    logic [38:0] v;
    power_up();
    for (int p = 0; p < 8; p++) begin
      configure_port(p, 1, 2, (p == 1) ? 1 : (p == 2 || p == 5) ? 3 : 0, (p == 0) ? 3 : 8, 1);
    end
    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_LOGIN + 1, {7'h0, agent::login_word(p, 1, 0)});
    end
    sync_config();

    // every port: packets of four 512-byte frames while the peer holds its R_RDYs, so that the credit
    // runs out in the middle of a packet and the frames behind wait for it one by one
    begin
      int x [8];
      for (int p = 0; p < 8; p++) begin
        open_manual(p, 1, 0, x[p]);
        rrdy_hold[p] = 1;
        for (int k = 0; k < 3; k++) begin
          agent::send_packet(agent::make_packet(p, IN_DATA, bx[x[p]].rx_id, 2048, 2048 * k, 0, k == 2));
        end
      end
      for (int p = 0; p < 8; p++) begin
        wait_outstanding(p, 8, 8000);
      end
      cycles(100);
      for (int p = 0; p < 8; p++) begin
        rrdy_hold[p] = 0;
        manual_rsp(x[p]);
      end
      settle(8000);
    end

    // port 0: a new tx_credit applies from the next transmit reset, and then limits exactly
    cfg_rd(0, 0, REG_STATUS, v);
    if (v[7:0] != 8) begin
      bench::fail($sformatf("port 0 STATUS credit %0d after a tx_credit write without reset (expected 8)", v[7:0]));
    end
    tx_reset_port(0, 40, -1, -1);
    cfg_rd(0, 0, REG_STATUS, v);
    if (v[7:0] != 3) begin
      bench::fail($sformatf("port 0 STATUS credit %0d after the transmit reset (expected 3)", v[7:0]));
    end
    open_manual(0, 0, 0, r0);
    rrdy_hold[0] = 1;
    frames_before = tx_frames_seen[0];
    for (int k = 0; k < 6; k++) begin
      agent::send_packet(agent::make_packet(0, IN_DATA, bx[r0].rx_id, 512, 512 * k, 0, k == 5));
    end

    // ports 1 and 2: losses both ways, recovered by BB_SC
    start_line_rate_traffic(1);
    start_line_rate_traffic(2);
    start_line_rate_traffic(3);
    start_read_traffic(5);
    cycles(1500);
    if (tx_frames_seen[0] - frames_before != 3) begin
      bench::fail($sformatf("port 0 sent %0d frames against a credit of 3 with no R_RDY", tx_frames_seen[0] - frames_before));
    end
    cfg_rd(0, 0, REG_STATUS, v);
    if (v[7:0] != 0) begin
      bench::fail($sformatf("port 0 STATUS credit %0d with every credit used", v[7:0]));
    end
    rrdy_hold[0] = 0;

    rrdy_lose[1] = 1;
    tx_lose_frames[1] = 1;
    tx_lose_rrdy[1] = 1;
    begin
      rx_frame_t f;
      f = agent::make_data(1, 0, 16'h7777, 201, 0, 0, 64, 0);
      f.lost = 1;
      agent::send_frame(1, f);
      model::count(1, CNT_BBSC_RX);
      model::count(1, CNT_BBSC_TX);
    end
    cycles(1500);
    rrdy_lose[2] = 2;
    model::count(2, CNT_BBSC_TX);
    begin
      rx_frame_t f;
      f = agent::make_data(2, 0, 16'h7777, 201, 0, 0, 64, 0);
      f.lost = 1;
      agent::send_frame(2, f);
      f.serial++;
      agent::send_frame(2, f);
      model::count(2, CNT_BBSC_RX);
    end
    model::count_maybe(2, CNT_BBSC_TX);
    model::count_maybe(2, CNT_BBSC_RX);
    tx_lose_frames[2] = 1;
    tx_lose_rrdy[2] = 2;

    // port 3: the receive credit loop while transmit is busy with 2,048-byte frames
    cycles(1000);
    rx_starved[3] = 0;
    window_start = core_cycles;

    // port 5 meanwhile: bb_sc_n from 3 to 2 while 2,048-byte frames are being sent
    switch_bb_sc(5, 2);
    if (core_cycles - window_start < 3000) begin
      cycles(3000 - int'(core_cycles - window_start));
    end
    if (rx_starved[3] != 0) begin
      bench::fail($sformatf("port 3 receive credit ran out for %0d FC cycles while transmit was busy", rx_starved[3]));
    end
    stop_traffic();
    drain(30000);

    // an R_RDY that no frame is owed leaves the transmit credit at CONTROL.tx_credit
    for (int p = 0; p < 8; p++) begin
      rx_os_queue[p].push_back(OS_R_RDY);
    end
    cycles(100);
    long_bb_sc_periods();
    check_counters();
  endtask

  // BB_SC periods of 2^8 and 2^12 on every port, where the counts need their upper bits. A BB_SCs
  // right after the write that sets bb_sc_n finds no frame lost. Then 2,048 R_RDYs arrive with the
  // credit at its limit, one frame goes out whose R_RDY the peer holds, and a BB_SCr follows: 2,048
  // R_RDYs count as lost, which brings the credit back to its limit and counts once in BBSC_TX.
  task automatic long_bb_sc_periods();
    int x [8];
    logic [38:0] v;
    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(1, 8, tx_credit[p])});
      peer_bb_sc_n[p] = 8;
      peer_restart[p] = 1;
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      rx_os_queue[p].push_back(OS_BB_SCS);
    end
    cycles(200);

    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(1, 12, tx_credit[p])});
      peer_bb_sc_n[p] = 12;
      peer_restart[p] = 1;
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      x[p] = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 32, 0);
      bx[x[p]].manual = 1;
    end
    for (int p = 0; p < 8; p++) begin
      wait_rx_id(x[p]);
    end
    for (int p = 0; p < 8; p++) begin
      repeat (2048) rx_os_queue[p].push_back(OS_R_RDY);
    end
    wait_os_sent(4000);
    for (int p = 0; p < 8; p++) begin
      rrdy_hold[p] = 1;
      agent::send_packet(agent::make_packet(p, IN_DATA, bx[x[p]].rx_id, 64, 0, 0, 0));
    end
    for (int p = 0; p < 8; p++) begin
      wait_outstanding(p, 1, 4000);
    end
    cycles(40);
    for (int p = 0; p < 8; p++) begin
      cfg_rd(p / 4, p, REG_STATUS, v);
      if (v[7:0] != tx_credit_now[p] - 1) begin
        bench::fail($sformatf("port %0d STATUS credit %0d with one frame unanswered (expected %0d)", p, v[7:0], tx_credit_now[p] - 1));
      end
      rx_os_queue[p].push_back(OS_BB_SCR);
      model::count(p, CNT_BBSC_TX);
    end
    wait_os_sent(400);
    cycles(40);
    for (int p = 0; p < 8; p++) begin
      cfg_rd(p / 4, p, REG_STATUS, v);
      if (v[7:0] != tx_credit_now[p]) begin
        bench::fail($sformatf("port %0d STATUS credit %0d after a BB_SCr that ends a period of 4,096 with 2,048 R_RDYs received (expected %0d)", p, v[7:0], tx_credit_now[p]));
      end
      rrdy_hold[p] = 0;
      manual_rsp(x[p]);
    end
    settle(8000);
  endtask

  // every ordered set queued for the receive links has left the driver
  task automatic wait_os_sent(int limit);
    int n;
    bit waiting;
    n = 0;
    do begin
      waiting = 0;
      for (int p = 0; p < 8; p++) begin
        waiting |= rx_os_queue[p].size() > 0;
      end
      if (waiting) begin
        cycles(8);
        n += 8;
      end
    end while (waiting && n < limit);
    if (waiting) begin
      bench::fail($sformatf("bench: ordered sets still queued for the receive links after %0d cycles", n));
    end
    cycles(20);
  endtask

  // A write that changes bb_sc_n restarts all four BB_SC counts. The peer's frames are held so that none
  // is in flight across the write, and the write lands early in a long frame of the port, after the R_RDY
  // for the frame before it has arrived, so the new periods start at a known place. Every count is left
  // mid-period and not a multiple of the new 2^N, so a count that did not restart shows as a BB_SCs or
  // BB_SCr in the wrong place, or as R_RDYs or credit recovered from nothing (BBSC_RX, BBSC_TX).
  task automatic switch_bb_sc(int p, int bb_sc);
    int n;
    int tries;
    int new_n;
    int unsigned seen;
    int unsigned peer_scs;
    int unsigned peer_scr;
    new_n = 1 << bb_sc;
    rx_pause[p] = 1;
    n = 0;

    // frames received and R_RDYs sent by the port, one filler frame at a time
    for (tries = 0; tries < 8; tries++) begin
      while ((rx_busy[p] || rx_credit[p] != RX_CREDIT) && n < 8000) begin
        cycles(4);
        n += 4;
      end
      if (peer_scs_count[p] % new_n != 0 && tx_rrdy_period[p] % new_n != 0) begin
        break;
      end
      rx_queue[p].push_front(agent::make_data(p, 0, 16'hDD01, 241, 0, 0, 64, 0));
      rx_pause[p] = 0;
      while (!rx_busy[p] && n < 8000) begin
        cycles(1);
        n++;
      end
      rx_pause[p] = 1;
    end

    // frames sent and R_RDYs received by the port: a frame that ends no period
    tries = 0;
    do begin
      seen = tx_frames_seen[p];
      while (tx_frames_seen[p] == seen && n < 8000) begin
        cycles(1);
        n++;
      end
      seen = tx_frames_seen[p];
      cycles(40);
      n += 40;
      tries++;
    end while (!(tx_in_frame[p] && tx_frames_seen[p] == seen && tx_frames_period[p] % new_n != 0 && peer_scr_count[p] % new_n != 0) && tries < 12 && n < 8000);
    if (!(tx_in_frame[p] && tx_frames_seen[p] == seen) || peer_scs_count[p] % new_n == 0 || tx_rrdy_period[p] % new_n == 0 || peer_scr_count[p] % new_n == 0 || tx_frames_period[p] % new_n == 0) begin
      bench::fail($sformatf("bench: port %0d BB_SC counts not set up for the bb_sc_n change (peer frames %0d, peer R_RDYs %0d, port frames %0d, port R_RDYs %0d, %0d cycles)", p, peer_scs_count[p], peer_scr_count[p], tx_frames_period[p], tx_rrdy_period[p], n));
    end
    bench::note($sformatf("port %0d bb_sc_n %0d to %0d with the periods at %0d frames and %0d R_RDYs received, %0d frames and %0d R_RDYs sent", p, peer_bb_sc_n[p], bb_sc, peer_scs_count[p], peer_scr_count[p], tx_frames_period[p], tx_rrdy_period[p]));
    cfg_wr(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(1, bb_sc, 8)});
    peer_bb_sc_n[p] = bb_sc;
    peer_restart[p] = 1;
    cycles(30);
    if (!tx_in_frame[p] || tx_frames_seen[p] != seen) begin
      bench::fail($sformatf("bench: port %0d frame ended within 30 cycles of the bb_sc_n write", p));
    end
    peer_scs = peer_scs_sent[p];
    peer_scr = peer_scr_sent[p];
    rx_pause[p] = 0;

    // new periods of 2^N on every count
    for (int k = 0; k < 2 * new_n; k++) begin
      agent::send_frame(p, agent::make_data(p, 0, 16'hDD01, 241, 0, 0, 64, 0));
    end
    n = 0;
    while ((tx_first_scs[p] < 0 || tx_first_scr[p] < 0 || peer_scs_sent[p] == peer_scs || peer_scr_sent[p] == peer_scr) && n < 8000) begin
      cycles(8);
      n += 8;
    end
    if (tx_first_scs[p] != new_n || tx_first_scr[p] != new_n) begin
      bench::fail($sformatf("port %0d: first BB_SCs after %0d frames and first BB_SCr after %0d R_RDYs counted from the bb_sc_n write (expected %0d, -1 for none)", p, tx_first_scs[p], tx_first_scr[p], new_n));
    end
    if (peer_scs_sent[p] == peer_scs || peer_scr_sent[p] == peer_scr) begin
      bench::fail($sformatf("port %0d: the peer sent no BB_SCs or BB_SCr within %0d cycles of the bb_sc_n write", p, n));
    end
  endtask

  task automatic test_aborts();
    int a;
    int b;
    int c;
    int d;
    int e;
    int g;
    int x [3];
    rx_frame_t f;
    power_up();
    configure_all(2, 2, 0, 8);

    // known receive id
    open_manual(0, 0, 1, a);
    agent::send_frame(0, agent::make_abts(0, 0, bx[a].ox_id, 16'(bx[a].rx_id)));
    settle(4000);

    // the exchange is already ABORTED: a second ABTS, direct or by search, gets no answer
    agent::send_frame(0, agent::make_abts(0, 0, bx[a].ox_id, 16'(bx[a].rx_id)));
    agent::send_frame(0, agent::make_abts(0, 0, bx[a].ox_id, 16'hFFFF));
    settle(4000);
    wait_counter(0, CNT_ABORT_NOMATCH, 6000);
    agent::send_packet(agent::make_packet(0, IN_BA_ACC, bx[a].rx_id, 0, 0, 0, 0));
    settle(4000);
    agent::send_frame(0, agent::make_data(0, 0, bx[a].ox_id, bx[a].rx_id, 0, 0, 64, 0));
    agent::send_frame(0, agent::make_abts(0, 0, bx[a].ox_id, 16'(bx[a].rx_id)));
    settle(4000);

    // a write with its burst open, aborted between two data frames
    open_manual(0, 0, 1, a);
    manual_xfer(a, 0, 4096);
    settle(4000);
    agent::send_frame(0, agent::make_data(0, 0, bx[a].ox_id, bx[a].rx_id, 0, 0, 64, 0));
    agent::send_frame(0, agent::make_abts(0, 0, bx[a].ox_id, 16'(bx[a].rx_id)));
    agent::send_frame(0, agent::make_data(0, 0, bx[a].ox_id, bx[a].rx_id, 1, 64, 64, 0));
    settle(4000);
    agent::send_packet(agent::make_packet(0, IN_XFER, bx[a].rx_id, 0, 0, 512, 0));
    agent::send_packet(agent::make_packet(0, IN_BA_ACC, bx[a].rx_id, 0, 0, 0, 0));
    settle(4000);

    // RX_ID 0xFFFF right behind the command, before any frame went back
    b = agent::start_exchange(1, 0, 1, 4096, 4096, 512, 2048, 32, 0);
    bx[b].manual = 1;
    agent::send_frame(1, agent::make_abts(1, 0, bx[b].ox_id, 16'hFFFF));
    settle(6000);
    if (bx[b].rx_id < 0) begin
      bench::fail("port 1: no CMD packet for the exchange aborted behind its command");
    end else begin
      agent::send_packet(agent::make_packet(1, IN_BA_ACC, bx[b].rx_id, 0, 0, 0, 0));
    end
    settle(4000);

    // no match: each answered by a BA_RJT with the ABTS's own OX_ID and RX_ID; one at a time, so that
    // every answer is certain
    open_manual(2, 0, 0, c);
    agent::send_frame(2, agent::make_abts(2, 0, bx[c].ox_id, 16'd300));
    wait_rjt_sent(2, 4000);
    agent::send_frame(2, agent::make_abts(2, 0, bx[c].ox_id ^ 16'h0001, 16'(bx[c].rx_id)));
    wait_rjt_sent(2, 4000);
    agent::send_frame(2, agent::make_abts(2, 1, bx[c].ox_id, 16'(bx[c].rx_id)));
    wait_rjt_sent(2, 4000);
    agent::send_frame(2, agent::make_abts(2, 0, 16'h6666, 16'hFFFF));
    settle(8000);
    wait_counter(2, CNT_ABORT_NOMATCH, 30000);

    // an exchange with read data sent, then aborted
    agent::send_packet(agent::make_packet(2, IN_DATA, bx[c].rx_id, 4096, 0, 0, 0));
    settle(8000);
    agent::send_frame(2, agent::make_abts(2, 0, bx[c].ox_id, 16'(bx[c].rx_id)));
    settle(4000);
    agent::send_packet(agent::make_packet(2, IN_DATA, bx[c].rx_id, 512, 4096, 0, 1));
    agent::send_packet(agent::make_packet(2, IN_RSP, bx[c].rx_id, 32, 0, 0, 0));
    agent::send_packet(agent::make_packet(2, IN_BA_ACC, bx[c].rx_id, 0, 0, 0, 0));
    agent::send_frame(2, agent::make_abts(2, 0, bx[c].ox_id, 16'(bx[c].rx_id)));
    settle(6000);

    // two searches that find nothing keep the queue full, so a third is dropped although it would match
    for (int k = 0; k < 3; k++) begin
      open_manual(3, 0, 1, x[k]);
    end
    agent::send_frame(3, agent::make_abts(3, 0, 16'h3A00, 16'hFFFF));
    agent::send_frame(3, agent::make_abts(3, 0, 16'h3A01, 16'hFFFF));
    f = agent::make_abts(3, 0, bx[x[2]].ox_id, 16'hFFFF);
    f.note = 1;
    agent::send_frame(3, f);
    settle(8000);
    wait_counter(3, CNT_ABORT_NOMATCH, 30000);
    agent::send_frame(3, agent::make_abts(3, 0, bx[x[1]].ox_id, 16'hFFFF));
    agent::send_frame(3, agent::make_abts(3, 0, bx[x[2]].ox_id, 16'(bx[x[2]].rx_id)));
    wait_port_output(3, 30000);
    for (int k = 1; k < 3; k++) begin
      agent::send_packet(agent::make_packet(3, IN_BA_ACC, bx[x[k]].rx_id, 0, 0, 0, 0));
    end
    manual_rsp(x[0]);
    settle(4000);

    // two exchanges share OX_ID and login: the lowest receive id wins
    open_manual(4, 1, 1, d);
    agent::send_frame(4, agent::make_cmd(4, 1, bx[d].ox_id, 0, 32, 16'h0004));
    settle(4000);
    open_manual(4, 0, 1, e);
    agent::send_frame(4, agent::make_abts(4, 1, bx[d].ox_id, 16'hFFFF));
    settle(6000);
    agent::send_packet(agent::make_packet(4, IN_BA_ACC, bx[d].rx_id, 0, 0, 0, 0));
    agent::send_packet(agent::make_packet(4, IN_RSP, bx[d].rx_id + 1, 32, 0, 0, 0));
    manual_rsp(e);

    // Three ABTS without an exchange while the transmit credit is spent. Two BA_RJTs wait, the third ABTS
    // gets no answer, and both BA_RJTs go out ahead of the data frame that waits with them.
    open_manual(5, 0, 0, g);
    rrdy_hold[5] = 1;
    for (int k = 0; k < 8; k++) begin
      agent::send_packet(agent::make_packet(5, IN_DATA, bx[g].rx_id, 64, 64 * k, 0, 0));
    end
    wait_outstanding(5, 8, 4000);
    agent::send_packet(agent::make_packet(5, IN_DATA, bx[g].rx_id, 64, 512, 0, 1));
    cycles(200);
    begin
      int sent;
      int seen;
      int n;
      sent = rx_frames_sent[5];
      agent::send_frame(5, agent::make_abts(5, 0, 16'h5A00, 16'd300));
      agent::send_frame(5, agent::make_abts(5, 0, bx[g].ox_id ^ 16'h0001, 16'(bx[g].rx_id)));
      f = agent::make_abts(5, 0, 16'h5A02, 16'h00FE);
      f.note = 8;
      agent::send_frame(5, f);
      wait_frames_sent(5, sent + 3, 4000);
      cycles(200);
      seen = tx_frames_seen[5];
      rrdy_hold[5] = 0;
      n = 0;
      while (tx_frames_seen[5] < seen + 3 && n < 4000) begin
        cycles(4);
        n += 4;
      end
      cycles(40);
      if (tx_rctl_log[5].size() < 3 || tx_rctl_log[5][$ - 2] != 8'h85 || tx_rctl_log[5][$ - 1] != 8'h85 || tx_rctl_log[5][$] != 8'h01) begin
        bench::fail($sformatf("port 5: %0d frames after the transmit credit returned, last R_CTLs %p (expected BA_RJT, BA_RJT, DATA)", tx_frames_seen[5] - seen, tx_rctl_log[5]));
      end
    end
    settle(4000);
    agent::send_frame(5, agent::make_abts(5, 0, 16'h5A03, 16'h00FD));
    settle(4000);
    manual_rsp(g);

    // Every port: a search that finds nothing while commands arrive and a response closes an exchange.
    // The commands' tag writes share the tag pins with the search reads and the invalidation, and each
    // entry must be written whole.
    begin
      int old_x [8];
      int fresh [8][$];
      for (int p = 0; p < 8; p++) begin
        open_manual(p, 1, 0, old_x[p]);
      end
      settle(4000);
      for (int p = 0; p < 8; p++) begin
        agent::send_frame(p, agent::make_abts(p, 0, 16'h5B00 + 16'(p), 16'hFFFF));
        for (int k = 0; k < 8; k++) begin
          int i;
          i = agent::start_exchange(p, k % 2, 0, 4096, 0, 512, 2048, 32, 0);
          bx[i].manual = 1;
          fresh[p].push_back(i);
        end
      end
      cycles(300);
      for (int p = 0; p < 8; p++) begin
        manual_rsp(old_x[p]);
      end
      settle(8000);
      wait_counter(7, CNT_ABORT_NOMATCH, 30000);
      settle(4000);
      for (int p = 0; p < 8; p++) begin
        foreach (fresh[p][k]) begin
          logic [38:0] v;
          int i;
          i = fresh[p][k];
          if (bx[i].rx_id < 0) begin
            bench::fail($sformatf("port %0d: no CMD packet for OX_ID %04h", p, bx[i].ox_id));
            continue;
          end
          if (k < 2) begin
            cfg_rd(p / 4, TARGET_TAG, {p[2:0], 8'(bx[i].rx_id)}, v);
          end
          agent::send_packet(agent::make_packet(p, IN_DATA, bx[i].rx_id, 64, 0, 0, 0));
          manual_rsp(i);
        end
      end
    end
    drain(20000);
    check_counters();
  endtask

  // The tag table kept busy: ports 0 to 6 each run two searches that find nothing and take twelve 4-byte
  // DATA packets, whose lookups go first, and six configuration reads of the table go in. Port 7 then gets
  // three ABTS back to back: one for its open exchange, which waits for its tag read, one with RX_ID 0xFFFF
  // for an unknown OX_ID, and one for the unallocated RX_ID 77. Slots are free for all three, so each gets
  // its answer: an ABORT, and a BA_RJT with the ABTS's own OX_ID and RX_ID for each of the other two.
  task automatic aborts_tag_busy(int delay);
    int r [7];
    int a;
    int nomatch;
    int other;
    int unsigned aborts;
    int v;
    int n;
    int unsigned sent;
    for (int p = 0; p < 7; p++) begin
      open_manual(p, 0, 0, r[p]);
    end
    open_manual(7, 0, 1, a);
    settle(4000);
    read_counter(1, 7, CNT_ABORT_NOMATCH, nomatch);
    read_counter(1, 7, CNT_OTHER, other);
    aborts = out_seen[7][OUT_ABORT];
    for (int p = 0; p < 7; p++) begin
      for (int k = 0; k < 2; k++) begin
        agent::send_frame(p, agent::make_abts(p, 0, 16'h6B00 + 16'(2 * p + k), 16'hFFFF));
      end
      for (int k = 0; k < 12; k++) begin
        agent::send_packet(agent::make_packet(p, IN_DATA, bx[r[p]].rx_id, 4, 4 * k, 0, 0));
      end
    end
    for (int k = 0; k < 6; k++) begin
      agent::cfg_read(k % 2, TARGET_TAG, 2040 + k);
    end
    cycles(delay);
    sent = rx_frames_sent[7];
    agent::send_frame(7, agent::make_abts(7, 0, bx[a].ox_id, 16'(bx[a].rx_id)));
    agent::send_frame(7, agent::make_abts(7, 0, 16'h6B70, 16'hFFFF));
    agent::send_frame(7, agent::make_abts(7, 0, 16'h6B71, 16'd77));
    wait_frames_sent(7, sent + 3, 4000);
    cycles(4);
    wait_port_output(7, 4000);
    n = 0;
    while (board::pending_fc(7) > 0 && n < 8000) begin
      cycles(8);
      n += 8;
    end
    bench::note($sformatf("port 7: BA_RJTs sent %0d cycles after the third ABTS", n));
    for (int i = exp_rjt[7].size() - 1; i >= 0; i--) begin
      if (!exp_rjt[7][i].maybe) begin
        bench::fail($sformatf("port 7: no BA_RJT for the ABTS with OX_ID %04h RX_ID %04h while the tag table was busy", exp_rjt[7][i].hdr[4][31:16], exp_rjt[7][i].hdr[4][15:0]));
        exp_rjt[7].delete(i);
        cnt_min[7][CNT_FRAMES_TX]--;
        cnt_max[7][CNT_FRAMES_TX]--;
      end
    end
    settle(8000);
    if (out_seen[7][OUT_ABORT] - aborts != 1) begin
      bench::fail($sformatf("port 7: %0d ABORT packets for the ABTS of its open exchange (expected 1)", out_seen[7][OUT_ABORT] - aborts));
    end
    wait_counter(7, CNT_ABORT_NOMATCH, 4000);
    read_counter(1, 7, CNT_ABORT_NOMATCH, v);
    if (((v - nomatch) & 255) != 2) begin
      bench::fail($sformatf("port 7: ABORT_NOMATCH rose by %0d for two ABTS without an exchange (expected 2)", (v - nomatch) & 255));
    end
    read_counter(1, 7, CNT_OTHER, v);
    if (v != other) begin
      bench::fail($sformatf("port 7: OTHER rose by %0d for three ABTS with slots free (expected 0)", (v - other) & 255));
    end
    agent::send_packet(agent::make_packet(7, IN_BA_ACC, bx[a].rx_id, 0, 0, 0, 0));
    for (int p = 0; p < 7; p++) begin
      manual_rsp(r[p]);
    end
    settle(8000);
  endtask

  // the third ABTS at two distances from the start of the load, since its record is held only while
  // the lookups of the DATA packets still go ahead of the port's read
  task automatic test_tag_busy();
    power_up_once();
    configure_all(2, 2, 0, 8);
    aborts_tag_busy(20);
    aborts_tag_busy(80);
    drain(20000);
    check_counters();
  endtask

  // every BA_RJT predicted for a port that is not a search result has been sent
  task automatic wait_rjt_sent(int p, int limit);
    int n;
    bit waiting;
    n = 0;
    do begin
      waiting = rx_queue[p].size() > 0 || rx_busy[p];
      foreach (exp_rjt[p][i]) begin
        waiting |= !exp_rjt[p][i].search;
      end
      if (waiting) begin
        cycles(4);
        n += 4;
      end
    end while (waiting && n < limit);
    if (waiting) begin
      bench::fail($sformatf("port %0d: BA_RJT not sent within %0d cycles", p, limit));
    end
  endtask

  // frames of a port the peer has not yet answered with R_RDY
  task automatic wait_outstanding(int p, int frames, int limit);
    int n;
    n = 0;
    while (tx_outstanding[p] < frames && n < limit) begin
      cycles(4);
      n += 4;
    end
    if (tx_outstanding[p] < frames) begin
      bench::fail($sformatf("port %0d: %0d frames outstanding after %0d cycles (expected %0d)", p, tx_outstanding[p], n, frames));
    end
  endtask

  task automatic test_config();
    logic [38:0] v;
    logic [38:0] slot_bits;
    logic [38:0] values [8][40];
    int open_x [4];
    int before_nl;
    int before_nm;
    int unmapped [6];
    unmapped = '{12'h003, 12'h00F, 12'h01D, 12'h0FF, 12'h120, 12'hFFF};
    power_up();

    // counter wrap: CRC errors on port 7 while the registers are checked
    for (int k = 0; k < 260; k++) begin
      rx_frame_t f;
      f = agent::make_data(7, 0, 16'h7700, 3, k, 0, 0, 0);
      f.bad_crc = 1;
      agent::send_frame(7, f);
    end

    // reset values, unmapped addresses and read-only registers
    for (int p = 0; p < 8; p += 7) begin
      // the frames arriving on port 7 hold a slot at times, so its slot count is left out
      slot_bits = (p == 7) ? 39'hF00 : 39'h0;
      cfg_rd(p / 4, p, REG_CONTROL, v);
      cfg_rd(p / 4, p, REG_PORT_ID, v);
      cfg_rd(p / 4, p, REG_LOGIN, v);
      cfg_rd(p / 4, p, REG_LOGIN + 31, v);
      cfg_rd(p / 4, p, REG_STATUS, v);
      if ((v & ~slot_bits) != 39'h8) begin
        bench::fail($sformatf("port %0d STATUS %08h after reset (expected 00000008)", p, v));
      end
      cfg_wr(p / 4, p, REG_STATUS, 39'hFFFFFFFF);
      cfg_wr(p / 4, p, REG_COUNTER + CNT_CRC_ERR, 39'h55);
      cfg_wr(p / 4, p, 12'h003, 39'hFFFFFFFF);
      cfg_rd(p / 4, p, REG_STATUS, v);
      if ((v & ~slot_bits) != 39'h8) begin
        bench::fail($sformatf("port %0d STATUS %08h after a write to it (expected 00000008)", p, v));
      end
      cfg_rd(p / 4, p, REG_COUNTER + CNT_ABORTS, v);
      foreach (unmapped[i]) begin
        cfg_rd(p / 4, p, unmapped[i], v);
      end
    end
    cfg_wr(0, TARGET_TOP, REG_TOP_INVALID_TAG, 39'h1234);
    cfg_rd(1, TARGET_TOP, REG_TOP_INVALID_TAG, v);
    cfg_rd(1, TARGET_TOP, 12'h003, v);
    cfg_rd(0, TARGET_TOP, 12'hFFF, v);
    for (int t = 10; t < 16; t++) begin
      cfg_rd(t % 2, t, 12'h000, v);
    end

    // every port register written and read back through the other channel
    for (int p = 0; p < 8; p++) begin
      values[p][0] = {7'h0, 16'h0, 8'(bench::urange(1, 255)), 4'(bench::urange(0, 15)), 3'h0, 1'b0};
      values[p][1] = {15'h0, 24'(bench::rand32())};
      for (int i = 0; i < 32; i++) begin
        values[p][2 + i] = {12'h0, 2'(bench::urange(0, 3)), 1'(bench::rand32()), 24'(bench::rand32())};
      end
      agent::cfg_write(p / 4, p, REG_CONTROL, values[p][0]);
      agent::cfg_write(p / 4, p, REG_PORT_ID, values[p][1]);
      for (int i = 0; i < 32; i++) begin
        agent::cfg_write(p / 4, p, REG_LOGIN + i, values[p][2 + i]);
      end
    end
    for (int p = 0; p < 8; p++) begin
      cfg_rd(1 - p / 4, p, REG_CONTROL, v);
      cfg_rd(1 - p / 4, p, REG_PORT_ID, v);
      for (int i = 0; i < 32; i++) begin
        cfg_rd(1 - p / 4, p, REG_LOGIN + i, v);
      end
    end

    // tag table: free entries written and read back, then cleared
    for (int t = 2040; t < 2048; t++) begin
      agent::cfg_write(t % 2, TARGET_TAG, t, {1'b0, 38'(bench::rand32()) << 6 ^ 38'(bench::rand32())});
    end
    for (int t = 2040; t < 2048; t++) begin
      cfg_rd(1 - t % 2, TARGET_TAG, t, v);
      agent::cfg_write(t % 2, TARGET_TAG, t, '0);
    end
    for (int t = 2040; t < 2048; t++) begin
      cfg_rd(t % 2, TARGET_TAG, t, v);
    end
    cfg_rd(0, TARGET_TOP, REG_TOP_STATUS, v);
    if (v != 0) begin
      bench::fail($sformatf("top STATUS reads %08h with nothing pending", v));
    end

    // entries written by commands
    configure_all(4, 1, 0, 8);
    for (int p = 0; p < 4; p++) begin
      open_manual(p, p % 4, p % 2, open_x[p]);
    end
    for (int p = 0; p < 4; p++) begin
      cfg_rd(p % 2, TARGET_TAG, {p[2:0], 8'(bx[open_x[p]].rx_id)}, v);
    end

    // configuration interleaved with traffic on the same channels
    for (int p = 0; p < 8; p++) begin
      if (p != 4) begin
        start_line_rate_traffic(p);
      end
    end
    cycles(1000);
    for (int k = 0; k < 20; k++) begin
      int p;
      p = bench::urange(0, 7);
      cfg_wr(k % 2, p, REG_LOGIN + 10 + k % 20, {12'h0, 2'(k % 3), 1'b1, 24'(bench::rand32())});
      cfg_rd(1 - k % 2, p, REG_LOGIN + 10 + k % 20, v);
      cfg_rd(k % 2, TARGET_TAG, 2047 - k, v);
      cycles(bench::urange(0, 40));
    end

    // one register against traffic: the login of a stream of ABTS frames goes away and comes back
    cfg_rd(1, 4, REG_COUNTER + CNT_NOT_LOGGED_IN, v);
    before_nl = int'(v[7:0]);
    cfg_rd(1, 4, REG_COUNTER + CNT_ABORT_NOMATCH, v);
    before_nm = int'(v[7:0]);
    for (int k = 0; k < 48; k++) begin
      rx_frame_t f;
      f = agent::make_abts(4, 0, 16'h5500 + 16'(k), 16'd400);
      f.note = 2;
      agent::send_frame(4, f);
    end
    wait_frames_sent(4, rx_frames_sent[4] + 12, 4000);
    cfg_wr(1, 4, REG_LOGIN + 0, {12'h0, 2'd1, 1'b0, agent::host_fcid(4, 0)});
    wait_frames_sent(4, rx_frames_sent[4] + 12, 4000);
    cfg_wr(1, 4, REG_LOGIN + 0, {12'h0, 2'd1, 1'b1, agent::host_fcid(4, 0)});
    wait_port_idle(4, 8000);
    begin
      int nl;
      int nm;
      cfg_rd(1, 4, REG_COUNTER + CNT_NOT_LOGGED_IN, v);
      nl = (int'(v[7:0]) - before_nl) & 255;
      cfg_rd(1, 4, REG_COUNTER + CNT_ABORT_NOMATCH, v);
      nm = (int'(v[7:0]) - before_nm) & 255;
      if (nl + nm != 48 || nl == 0 || nm == 0) begin
        bench::fail($sformatf("port 4: %0d ABTS frames counted %0d NOT_LOGGED_IN and %0d ABORT_NOMATCH around a login write", 48, nl, nm));
      end
      cnt_min[4][CNT_NOT_LOGGED_IN] += nl;
      cnt_max[4][CNT_NOT_LOGGED_IN] -= 48 - nl;
      cnt_min[4][CNT_ABORT_NOMATCH] += nm;
      cnt_max[4][CNT_ABORT_NOMATCH] -= 48 - nm;
    end
    stop_traffic();
    drain(30000);
    check_counters();
  endtask

  task automatic wait_port_idle(int p, int limit);
    int n;
    n = 0;
    while ((agent::open_exchanges(p) > 0 || !port_quiet(p)) && n < limit) begin
      cycles(4);
      n += 4;
    end
    if (agent::open_exchanges(p) > 0) begin
      bench::fail($sformatf("port %0d exchanges still open after %0d cycles", p, n));
    end
  endtask

  // background searches end when their counter reaches the model's count
  task automatic wait_counter(int p, int index, int limit);
    logic [38:0] v;
    int n;
    n = 0;
    racy_reads = 1;
    do begin
      cycles(400);
      n += 400;
      cfg_rd(p / 4, p, REG_COUNTER + index, v);
    end while (int'(v[7:0]) != (cnt_max[p][index] & 255) && n < limit);
    racy_reads = 0;
  endtask

  task automatic wait_port_output(int p, int limit);
    int n;
    n = 0;
    while (board::pending_out(p) > 0 && n < limit) begin
      cycles(8);
      n += 8;
    end
    if (board::pending_out(p) > 0) begin
      bench::fail($sformatf("port %0d: %0d outbound packets not seen within %0d cycles", p, board::pending_out(p), limit));
    end
  endtask

  task automatic measure_window(int length);
    for (int d = 0; d < 16; d++) begin
      meas_frames[d] = 0;
      meas_need[d] = 0;
    end
    meas_on = 1;
    cycles(length);
    meas_on = 0;
  endtask

  // A transmit reset of one port. Its inbound packets pause around the falling edge, so that no packet
  // straddles the start of the clear, and go on during the reset, where they are discarded. With
  // cut_exchange, a 2,048-byte packet of that exchange is instead eight beats into the channel when the
  // reset comes. The top closes it with discard set and discards its later beats, so none of its frames
  // may reach the link.
  task automatic tx_reset_port(int p, int length, int first_packet, int cut_exchange);
    int n;
    in_pkt_t cut;
    in_pause[p] = 1;
    n = 0;
    while (in_open[p] && n < 2000) begin
      cycles(1);
      n++;
    end
    if (cut_exchange >= 0) begin
      int unsigned sent;
      cut = agent::make_packet(p, IN_DATA, bx[cut_exchange].rx_id, 2048, 0, 0, 0);
      in_queue[p].push_front(cut);
      in_pause[p] = 0;
      while (!in_open[p] && n < 2000) begin
        cycles(1);
        n++;
      end
      in_pause[p] = 1;
      sent = in_beats_sent[p];
      while (in_beats_sent[p] < sent + 8 && n < 2000) begin
        cycles(1);
        n++;
      end
      if (!in_open[p] || in_beats_sent[p] < sent + 8) begin
        bench::fail($sformatf("bench: port %0d packet to be cut not in the channel (%0d beats sent)", p, in_beats_sent[p] - sent));
      end
    end else begin
      cycles(2);
    end
    @(posedge fc_tx_clk[p]);
    #0.5;
    fc_tx_rst_n[p] = 1'b0;
    tx_pin[p] = 1'b0;
    model::tx_reset_assert(p);
    if (cut_exchange >= 0) begin
      if (model::tx_reset_drop_packet(p, cut.serial) == 0) begin
        bench::fail($sformatf("bench: port %0d packet to be cut has no frames predicted", p));
      end
    end
    rrdy_owed[p] = 0;
    tx_outstanding[p] = 0;
    in_queue[p].delete();
    cycles(6);
    in_pause[p] = 0;
    begin
      logic [38:0] v;
      cfg_rd(p / 4, p, REG_STATUS, v);
      if (v[7:0] != tx_credit[p] || !v[17]) begin
        bench::fail($sformatf("port %0d STATUS %08h during a transmit reset (expected credit %0d, in reset)", p, v, tx_credit[p]));
      end
    end
    if (first_packet >= 0) begin
      for (int k = 0; k < 3; k++) begin
        agent::send_packet(agent::make_packet(p, IN_DATA, bx[first_packet].rx_id, 64, 0, 0, 0));
      end
    end
    cycles(length);
    if (in_queue[p].size() > 0 || in_open[p]) begin
      bench::fail($sformatf("port %0d: packets for a port in transmit reset were not taken (%0d queued, credit %0d, packet open %0d)", p, in_queue[p].size(), in_credit[p], in_open[p]));
    end
    if (first_packet >= 0) begin
      in_pkt_t k;
      k = agent::make_packet(p, IN_DATA, bx[first_packet].rx_id, 2048, 0, 0, 1);
      k.after_clear = 1;
      in_queue[p].push_front(k);
    end
    @(posedge fc_tx_clk[p]);
    #0.3;
    fc_tx_rst_n[p] = 1'b1;
    tx_pin[p] = 1'b1;
    model::tx_reset_release(p);
    cycles(20);
  endtask

  // A transmit reset of four FC cycles in the second frame of a packet of four 512-byte frames. The frame
  // is cut, mac_tx_valid falls on the first edge, and the frames behind it are dropped and counted once in
  // OTHER, although the clear ends before the port reaches them. The transmit credit restarts, and the
  // exchange goes on from the context that the cut frame left. With stall, the MAC holds the word in
  // flight when the reset comes.
  task automatic tx_cut_port(int p, bit stall);
    int r;
    int n;
    int unsigned seen;
    logic [38:0] v;
    wait_tx_idle(p, 20000);
    r = agent::start_exchange(p, 1, 0, 1 << 20, 1 << 19, 512, 2048, 32, 0);
    bx[r].manual = 1;
    begin
      rx_frame_t f;
      f = rx_queue[p].pop_back();
      rx_queue[p].push_front(f);
    end
    wait_rx_id(r);
    seen = tx_frames_seen[p];
    rrdy_hold[p] = 1;
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 2048, 0, 0, 0));
    n = 0;
    while (!(tx_in_frame[p] && tx_frames_seen[p] == seen + 2 && tx_frame_words[p] >= 40) && n < 20000) begin
      @(posedge fc_tx_clk[p]);
      n++;
    end
    if (!(tx_in_frame[p] && tx_frames_seen[p] == seen + 2 && tx_frame_words[p] < 80)) begin
      bench::fail($sformatf("bench: port %0d second frame of the packet not in flight (%0d frames, %0d words)", p, tx_frames_seen[p] - seen, tx_frame_words[p]));
    end
    if (stall) begin
      tx_ready_hold[p] = 1;
      repeat (3) @(posedge fc_tx_clk[p]);
    end
    @(posedge fc_tx_clk[p]);
    #0.5;
    fc_tx_rst_n[p] = 1'b0;
    tx_pin[p] = 1'b0;
    if (!model::tx_reset_cut(p)) begin
      bench::fail($sformatf("bench: port %0d has more than the cut packet to send", p));
      model::tx_reset_assert(p);
    end
    rrdy_owed[p] = 0;
    tx_outstanding[p] = 0;
    repeat (4) @(posedge fc_tx_clk[p]);
    #0.3;
    fc_tx_rst_n[p] = 1'b1;
    tx_pin[p] = 1'b1;
    model::tx_reset_release(p);
    tx_ready_hold[p] = 0;
    rrdy_hold[p] = 0;
    n = 0;
    do begin
      cfg_rd(p / 4, p, REG_STATUS, v);
      n++;
    end while (v[17] && n < 20);
    if (v[7:0] != tx_credit[p] || v[17]) begin
      bench::fail($sformatf("port %0d STATUS %08h after a transmit reset (expected credit %0d, not in reset)", p, v, tx_credit[p]));
    end
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[r].rx_id, 512, 4096, 0, 1));
    manual_rsp(r);
    settle_port(p, 8000);
  endtask

  // A transmit reset while the port drops a 2,048-byte DATA packet, one frame, whose context check failed
  // because its exchange has a write burst open. After the check the port reads and drops the packet's 64
  // ring words, which takes about 350 cycles. The reset falls 120 cycles after the last beat's credit, by
  // when the check has been made, and about 250 cycles of the drop are left. The packet counts in CTX_ERR
  // alone, not in OTHER, no frame leaves, every beat's credit has returned, and the port then sends the
  // response that closes the exchange.
  task automatic tx_reset_in_drop(int p);
    int w;
    int n;
    logic [38:0] v;
    open_manual(p, 0, 1, w);
    manual_xfer(w, 0, 4096);
    settle_port(p, 8000);
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[w].rx_id, 2048, 0, 0, 0));
    n = 0;
    while ((in_queue[p].size() > 0 || in_open[p] || in_credit[p] != STREAM_CREDIT) && n < 2000) begin
      cycles(1);
      n++;
    end
    if (n >= 2000) begin
      bench::fail($sformatf("bench: port %0d packet to be dropped not taken (%0d credits)", p, in_credit[p]));
    end
    cycles(120);
    @(posedge fc_tx_clk[p]);
    #0.5;
    fc_tx_rst_n[p] = 1'b0;
    tx_pin[p] = 1'b0;
    if (!model::tx_reset_in_drop(p)) begin
      bench::fail($sformatf("bench: port %0d has more than the failed packet to send (%0d failed packets, %0d frames predicted)", p, tx_failed_packets[p], exp_fc[p].size()));
      model::tx_reset_assert(p);
    end
    rrdy_owed[p] = 0;
    tx_outstanding[p] = 0;
    repeat (8) @(posedge fc_tx_clk[p]);
    #0.3;
    fc_tx_rst_n[p] = 1'b1;
    tx_pin[p] = 1'b1;
    model::tx_reset_release(p);
    cycles(400);
    if (cnt_min[p][CNT_OTHER] != cnt_max[p][CNT_OTHER] || cnt_min[p][CNT_CTX_ERR] != cnt_max[p][CNT_CTX_ERR]) begin
      bench::fail($sformatf("bench: port %0d OTHER or CTX_ERR not predicted exactly", p));
    end
    check_port_counters(p);
    cfg_rd(p / 4, p, REG_STATUS, v);
    if (v[7:0] != tx_credit[p] || v[17]) begin
      bench::fail($sformatf("port %0d STATUS %08h after a transmit reset (expected credit %0d, not in reset)", p, v, tx_credit[p]));
    end
    if (in_credit[p] != STREAM_CREDIT) begin
      bench::fail($sformatf("port %0d: %0d of %0d stream credits returned after the dropped packet", p, in_credit[p], STREAM_CREDIT));
    end
    manual_rsp(w);
    settle_port(p, 8000);
  endtask

  // nothing of the port's own on the transmit side, primitives aside
  task automatic wait_tx_idle(int p, int limit);
    int n;
    n = 0;
    while ((agent::open_exchanges(p) > 0 || in_queue[p].size() > 0 || in_open[p] || board::pending_fc(p) > 0 || tx_in_frame[p]) && n < limit) begin
      cycles(4);
      n += 4;
    end
    if (n >= limit) begin
      foreach (bx[i]) begin
        if (bx[i].port == p && !bx[i].done && !bx[i].dead) begin
          bench::note($sformatf("port %0d exchange OX_ID %04h RX_ID %0d write %0d response sent %0d, %0d of %0d bytes read", p, bx[i].ox_id, bx[i].rx_id, bx[i].write, bx[i].rsp_sent, bx[i].read_got, bx[i].size));
        end
      end
      bench::fail($sformatf("port %0d transmit side not idle after %0d cycles: %0d exchanges open, %0d packets queued, %0d frames predicted", p, n, agent::open_exchanges(p), in_queue[p].size(), board::pending_fc(p)));
    end
  endtask

  // exchanges of a port after its transmit reset are ended with a response, as the NVMe side must
  task automatic close_tainted(int p);
    settle_port(p, 20000);
    foreach (bx[i]) begin
      if (bx[i].port == p && !bx[i].done && !bx[i].dead && bx[i].rx_id >= 0) begin
        int h;
        h = owner[p][bx[i].rx_id];
        if (h >= 0 && !pending_release[p][bx[i].rx_id]) begin
          xch[h].tainted = 0;
          bx[i].keep = 0;
          bx[i].manual = 1;
          bx[i].done = 1;
          agent::send_packet(agent::make_packet(p, IN_RSP, bx[i].rx_id, 32, 0, 0, 0));
        end
      end
    end
    settle_port(p, 20000);
  endtask

  task automatic settle_port(int p, int limit);
    int n;
    n = 0;
    while (!port_quiet(p) && n < limit) begin
      cycles(4);
      n += 4;
    end
    if (!port_quiet(p)) begin
      bench::fail($sformatf("port %0d not settled after %0d cycles", p, n));
    end
    cycles(40);
  endtask

  // Eight 480-byte commands back to back on port p while its channel holds tready at 0. Every command
  // holds a slot until the channel reads it out, so STATUS shows eight slots in use and no R_RDY comes
  // back. Once tready rises all eight CMD packets come out and the R_RDYs follow.
  task automatic held_commands(int p);
    int c;
    int x [8];
    int other;
    int unsigned rrdy;
    int unsigned sent;
    int v;
    logic [38:0] status;
    c = p / 4;
    settle(4000);
    read_counter(1 - c, p, CNT_OTHER, other);
    rrdy = rx_rrdy_seen[p];
    sent = rx_frames_sent[p];
    out_ready_pct[c] = 0;
    for (int k = 0; k < 8; k++) begin
      x[k] = agent::start_exchange(p, 0, 1, 4096, 4096, 512, 2048, 480, 0);
      bx[x[k]].manual = 1;
    end
    wait_frames_sent(p, sent + 8, 4000);
    cycles(400);
    cfg_rd(1 - c, p, REG_STATUS, status);
    if (status[11:8] != 8) begin
      bench::fail($sformatf("port %0d: STATUS shows %0d slots in use with eight commands held by m_axis%0d (expected 8)", p, status[11:8], c));
    end
    if (rx_rrdy_seen[p] != rrdy) begin
      bench::fail($sformatf("port %0d: %0d R_RDYs before m_axis%0d read any slot out (expected 0)", p, rx_rrdy_seen[p] - rrdy, c));
    end
    read_counter(1 - c, p, CNT_OTHER, v);
    if (v != other) begin
      bench::fail($sformatf("port %0d: OTHER rose by %0d for eight commands within the credit (expected 0)", p, (v - other) & 255));
    end
    out_ready_pct[c] = 100;
    foreach (x[k]) begin
      wait_rx_id(x[k]);
    end
    settle(4000);
    if (rx_rrdy_seen[p] - rrdy != 8) begin
      bench::fail($sformatf("port %0d: %0d R_RDYs for eight commands once m_axis%0d read them (expected 8)", p, rx_rrdy_seen[p] - rrdy, c));
    end
    foreach (x[k]) begin
      if (bx[x[k]].rx_id >= 0) begin
        manual_rsp(x[k]);
      end
    end
    settle(4000);
  endtask

  // Port p holds a write exchange with no burst open, and its channel holds tready at 0. Each of n data
  // frames fails its context check with STATE, and a 32-byte command follows. An ERROR descriptor leaves
  // the port only into the channel's held beat, so exactly one frame is done with and answered by an
  // R_RDY, and the peer's credit stops it after nine frames. Once tready rises every frame comes out: n
  // ERROR packets, CTX_ERR n and the CMD, with nothing in OTHER.
  task automatic held_errors(int p, int n);
    int c;
    int w;
    int y;
    int ctx_err;
    int other;
    int unsigned errors_before;
    int unsigned rrdy;
    int unsigned sent;
    int frames;
    int v;
    logic [38:0] status;
    c = p / 4;
    open_manual(p, 0, 1, w);
    settle(4000);
    read_counter(1 - c, p, CNT_CTX_ERR, ctx_err);
    read_counter(1 - c, p, CNT_OTHER, other);
    errors_before = out_seen[p][OUT_ERROR];
    rrdy = rx_rrdy_seen[p];
    sent = rx_frames_sent[p];
    out_ready_pct[c] = 0;
    for (int k = 0; k < n; k++) begin
      agent::send_frame(p, agent::make_data(p, 0, bx[w].ox_id, bx[w].rx_id, k, 64 * k, 64, 0));
    end
    y = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 32, 0);
    bx[y].manual = 1;
    frames = (n + 1 < RX_CREDIT + 1) ? n + 1 : RX_CREDIT + 1;
    wait_frames_sent(p, sent + frames, 4000);
    cycles(400);
    if (rx_frames_sent[p] - sent != frames) begin
      bench::fail($sformatf("port %0d: the peer sent %0d of %0d frames with m_axis%0d held (expected %0d)", p, rx_frames_sent[p] - sent, n + 1, c, frames));
    end
    if (!(m_tvalid[c] && m_tuser[c] && m_tdata[c][3:0] == 4'(OUT_ERROR) && int'(m_tdest[c]) == p % 4)) begin
      bench::fail($sformatf("port %0d: m_axis%0d does not hold an ERROR header of the port", p, c));
    end
    if (rx_rrdy_seen[p] - rrdy != 1) begin
      bench::fail($sformatf("port %0d: %0d R_RDYs with one ERROR descriptor out of the port (expected 1)", p, rx_rrdy_seen[p] - rrdy));
    end
    cfg_rd(1 - c, p, REG_STATUS, status);
    if (status[11:8] != frames - 1) begin
      bench::fail($sformatf("port %0d: STATUS shows %0d slots in use with %0d frames waiting (expected %0d)", p, status[11:8], frames - 1, frames - 1));
    end
    out_ready_pct[c] = 100;
    wait_rx_id(y);
    settle(8000);
    if (out_seen[p][OUT_ERROR] - errors_before != n) begin
      bench::fail($sformatf("port %0d: %0d ERROR packets for %0d data frames outside a burst (expected %0d)", p, out_seen[p][OUT_ERROR] - errors_before, n, n));
    end
    read_counter(1 - c, p, CNT_CTX_ERR, v);
    if (((v - ctx_err) & 255) != n) begin
      bench::fail($sformatf("port %0d: CTX_ERR rose by %0d for %0d data frames outside a burst (expected %0d)", p, (v - ctx_err) & 255, n, n));
    end
    read_counter(1 - c, p, CNT_OTHER, v);
    if (v != other) begin
      bench::fail($sformatf("port %0d: OTHER rose by %0d behind a held channel (expected 0)", p, (v - other) & 255));
    end
    manual_rsp(w);
    if (bx[y].rx_id >= 0) begin
      manual_rsp(y);
    end
    settle(4000);
  endtask

  task automatic test_held_commands();
    power_up_once();
    configure_all(1, 2, 0, 8);
    held_commands(2);
    drain(20000);
    check_counters();
  endtask

  task automatic test_held_errors();
    power_up_once();
    configure_all(1, 2, 0, 8);
    held_errors(5, 7);
    held_errors(6, 40);
    drain(20000);
    check_counters();
  endtask

  task automatic test_stall();
    real baseline [16];
    int cut;
    power_up();
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      start_line_rate_traffic(p);
    end
    cycles(2400);

    // port 2 gets no R_RDY; its neighbours keep the rate they had before, within two points
    measure_window(2500);
    for (int d = 0; d < 16; d++) begin
      baseline[d] = line_rate(d);
    end
    rrdy_hold[2] = 1;
    cycles(600);
    measure_window(2500);
    for (int d = 0; d < 16; d++) begin
      if (d % 8 != 2) begin
        bench::note($sformatf("%s port %0d: %0.2f%% before port 2 stalled, %0.2f%% while it was", d < 8 ? "receive" : "transmit", d % 8, baseline[d], line_rate(d)));
        if (line_rate(d) < baseline[d] - 2.0) begin
          bench::fail($sformatf("%s port %0d fell from %0.2f%% to %0.2f%% of line rate while port 2 was stalled", d < 8 ? "receive" : "transmit", d % 8, baseline[d], line_rate(d)));
        end
      end
    end
    rrdy_hold[2] = 0;
    cycles(1000);

    // the outbound channel holds while a port sends a 2,048-byte frame
    for (int k = 0; k < 4; k++) begin
      int p;
      int n;
      p = (k % 2 == 0) ? 1 : 6;
      n = 0;
      while (!tx_in_frame[p] && n < 2000) begin
        cycles(1);
        n++;
      end
      out_ready_low[p / 4] = 100 + 20 * k;
      cycles(400);
    end

    // a transmit reset on port 1 in the middle of an inbound packet while ports 0, 2 and 3 keep their traffic
    agent::stop_keep(1);
    wait_port_idle(1, 20000);
    open_manual(1, 0, 0, cut);
    for (int k = 0; k < 2; k++) begin
      void'(agent::start_exchange(1, 0, 0, 16384, 0, 512, 2048, 512, 0));
    end
    cycles(1200);
    tx_reset_port(1, 150, -1, cut);
    close_tainted(1);
    for (int k = 0; k < 2; k++) begin
      void'(agent::start_exchange(1, 0, 0, 4096, 0, 512, 2048, 512, 0));
    end
    stop_traffic();
    drain(30000);
    check_counters();
  endtask

  task automatic test_collide();
    int w;
    int r;
    int r5;
    int seq;
    int offset;
    int roffset;
    logic [38:0] v;
    power_up();
    configure_all(1, 2, 0, 8);
    open_manual(0, 0, 1, w);
    open_manual(1, 0, 0, r);
    open_manual(5, 0, 0, r5);
    manual_xfer(w, 0, 20'hF0000);
    agent::send_packet(agent::make_packet(1, IN_DATA, bx[r].rx_id, 64, 0, 0, 0));
    settle(4000);

    // receive and transmit requests to one exchange at every spacing
    seq = 0;
    offset = 0;
    roffset = 64;
    for (int d = -30; d <= 30; d++) begin
      if (d < 0) begin
        agent::send_frame(0, agent::make_data(0, 0, bx[w].ox_id, bx[w].rx_id, seq, offset, 16, 0));
        agent::send_frame(1, agent::make_data(1, 0, bx[r].ox_id, bx[r].rx_id, 0, 0, 16, 0));
        cycles(-d);
        agent::send_packet(agent::make_packet(0, IN_XFER, bx[w].rx_id, 0, 0, 4096, 0));
        agent::send_packet(agent::make_packet(1, IN_DATA, bx[r].rx_id, 64, roffset, 0, 0));
      end else begin
        agent::send_packet(agent::make_packet(0, IN_XFER, bx[w].rx_id, 0, 0, 4096, 0));
        agent::send_packet(agent::make_packet(1, IN_DATA, bx[r].rx_id, 64, roffset, 0, 0));
        cycles(d);
        agent::send_frame(0, agent::make_data(0, 0, bx[w].ox_id, bx[w].rx_id, seq, offset, 16, 0));
        agent::send_frame(1, agent::make_data(1, 0, bx[r].ox_id, bx[r].rx_id, 0, 0, 16, 0));
      end
      seq++;
      offset += 16;
      roffset += 64;
      cycles(80);
    end
    settle(6000);

    // a RSP meeting data of its own exchange: the data passes before the close or fails after it
    for (int d = -24; d <= 24; d += 3) begin
      int x;
      rx_frame_t f;
      open_manual(2, 0, 1, x);
      manual_xfer(x, 0, 4096);
      settle(4000);
      f = agent::make_data(2, 0, bx[x].ox_id, bx[x].rx_id, 0, 0, 16, 0);
      f.note = 7;
      if (d < 0) begin
        agent::send_frame(2, f);
        cycles(-d);
        manual_rsp(x);
      end else begin
        manual_rsp(x);
        cycles(d);
        agent::send_frame(2, f);
      end
      settle(4000);
    end

    // tag table from every user at once: eight commands, two lookups, configuration and a search
    for (int round = 0; round < 6; round++) begin
      int fresh [8];
      for (int p = 0; p < 8; p++) begin
        fresh[p] = agent::start_exchange(p, 0, 1, 4096, 4096, 512, 2048, 64, 0);
        bx[fresh[p]].manual = 1;
      end
      agent::send_packet(agent::make_packet(1, IN_DATA, bx[r].rx_id, 32, roffset, 0, 0));
      agent::send_packet(agent::make_packet(5, IN_DATA, bx[r5].rx_id, 32, 32 * round, 0, 0));
      roffset += 32;
      agent::cfg_write(round % 2, TARGET_TAG, 2000 + round, {1'b1, 38'(bench::rand32())});
      agent::cfg_read(1 - round % 2, TARGET_TAG, 1999 + round);
      if (round == 0) begin
        agent::send_frame(3, agent::make_abts(3, 0, 16'h3300, 16'hFFFF));
      end
      cycles(round);
      agent::send_packet(agent::make_packet(1, IN_DATA, bx[r].rx_id, 32, roffset, 0, 0));
      roffset += 32;
      settle(6000);
      for (int p = 0; p < 8; p++) begin
        if (bx[fresh[p]].rx_id < 0) begin
          bench::fail($sformatf("port %0d command of round %0d got no receive id", p, round));
        end else begin
          cfg_rd(p / 4, TARGET_TAG, {p[2:0], 8'(bx[fresh[p]].rx_id)}, v);
        end
        manual_rsp(fresh[p]);
      end
      cfg_wr(round % 2, TARGET_TAG, 2000 + round, '0);
      settle(6000);
    end
    reuse_after_rsp(7);
    manual_rsp(w);
    manual_rsp(r);
    manual_rsp(r5);
    drain(20000);
    check_counters();
  endtask

  // A command close behind the RSP that frees the lowest receive id takes that id when the release came
  // first, else the next one, and one sent once the RSP frame is on the link must take it, because the
  // port sends that frame only after the invalidation is granted. Either way the new tag entry, read back
  // at once, and the new context, used by a data frame, must be its own. Ids below the one freed are kept
  // in use, so the freed id is always the lowest.
  task automatic reuse_after_rsp(int p);
    int x;
    int y;
    int reused;
    int fresh;
    int fillers [$];
    logic [38:0] v;
    reused = 0;
    fresh = 0;
    open_manual(p, 0, 0, x);
    agent::send_packet(agent::make_packet(p, IN_DATA, bx[x].rx_id, 64, 0, 0, 0));
    settle_port(p, 4000);

    // commands d cycles after the RSP packet, then 0 to 2 cycles after the RSP frame
    for (int step = 0; step < 12; step++) begin
      int freed;
      int d;
      bit after_frame;
      freed = bx[x].rx_id;
      after_frame = step >= 9;
      d = after_frame ? step - 9 : 2 * step - 10;
      if (d < 0) begin
        y = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 32, 0);
        bx[y].manual = 1;
        cycles(-d);
        manual_rsp(x);
      end else begin
        manual_rsp(x);
        if (after_frame) begin
          int n;
          n = 0;
          while (!bx[x].done && n < 4000) begin
            cycles(1);
            n++;
          end
        end
        cycles(d);
        y = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 32, 0);
        bx[y].manual = 1;
      end
      wait_rx_id(y);
      if (bx[y].rx_id < 0) begin
        break;
      end
      cfg_rd(p / 4, TARGET_TAG, {p[2:0], 8'(bx[y].rx_id)}, v);
      agent::send_packet(agent::make_packet(p, IN_DATA, bx[y].rx_id, 64, 0, 0, 0));
      settle_port(p, 4000);
      if (bx[y].rx_id == freed) begin
        reused += !after_frame;
      end else begin
        int z;
        if (after_frame) begin
          bench::fail($sformatf("port %0d: a command sent after the RSP frame of receive id %0d got id %0d", p, freed, bx[y].rx_id));
        end
        fresh++;
        open_manual(p, 0, 0, z);
        fillers.push_back(z);
      end
      x = y;
    end
    bench::note($sformatf("port %0d: %0d commands close behind a RSP reused its receive id, %0d took the next one", p, reused, fresh));
    if (reused == 0 || fresh == 0) begin
      bench::fail($sformatf("port %0d: the commands did not straddle the release of the receive id (%0d reused it, %0d did not)", p, reused, fresh));
    end
    manual_rsp(x);
    foreach (fillers[i]) begin
      manual_rsp(fillers[i]);
    end
    settle_port(p, 4000);
  endtask

  task automatic fifo_phase(real period, int gap_every, int ready_every, int length);
    set_fc_period(period);
    cycles(20);
    for (int p = 0; p < 8; p++) begin
      rx_gap_every[p] = gap_every;
      tx_ready_every[p] = ready_every;
      start_small_traffic(p);
    end
    cycles(length);
    stop_traffic();
    for (int p = 0; p < 8; p++) begin
      rx_gap_every[p] = 0;
      tx_ready_every[p] = 0;
    end
  endtask

  // Two write bursts on each port, one frame apart so that the frames of the second burst fall in the
  // other frame record, each with SEQ_CNT past 32. The FC receive clock runs faster than the core and
  // the MAC sends a word on every cycle between frames, so the receive FIFO leaves IDLE pairs out and
  // keeps two entries free; the SOF word and the word behind it come at the full rate, and the rest of
  // the frame at half of it.
  task automatic fill_words(int frames, int gap);
    int w [8][2];
    for (int p = 0; p < 8; p++) begin
      rx_period[p] = 1.0;
    end
    cycles(20);
    for (int p = 0; p < 8; p++) begin
      rx_pace[p] = 1;
      for (int b = 0; b < 2; b++) begin
        open_manual(p, 0, 1, w[p][b]);
        manual_xfer(w[p][b], 0, 64 * frames);
      end
    end
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      rx_gap_min[p] = gap;
      for (int b = 0; b < 2; b++) begin
        int x;
        x = w[p][b];
        for (int k = 0; k < frames; k++) begin
          agent::send_frame(p, agent::make_data(p, 0, bx[x].ox_id, bx[x].rx_id, k, 64 * k, 64, k == frames - 1));
        end
        if (b == 0) begin
          agent::send_frame(p, agent::make_data(p, 0, 16'hDD03, 243, 0, 0, 64, 0));
        end
      end
    end
    settle(30000);
    for (int p = 0; p < 8; p++) begin
      rx_gap_min[p] = 6;
      for (int b = 0; b < 2; b++) begin
        manual_rsp(w[p][b]);
      end
    end
    settle(4000);
  endtask

  // At least the words beyond what the core reads in the same time and what the FIFO can hold (16 at
  // most, with 4 for the pointer crossing) are refused.
  task automatic overflow_words(int words);
    int least;
    int n;
    least = words - int'($ceil(real'(words) * rx_period[0] / core_period)) - 20;
    if (least < 1) begin
      bench::fail($sformatf("bench: %0d words at %0.3f ns against a core period of %0.3f ns cannot overflow", words, rx_period[0], core_period));
    end
    for (int p = 0; p < 8; p++) begin
      rx_pace[p] = 1;
      rx_junk[p] = words;
      cnt_min[p][CNT_OTHER] += least;
      cnt_max[p][CNT_OTHER] += words;
      agent::send_frame(p, agent::make_data(p, 0, 16'hDD02, 242, 0, 0, 64, 0));
    end
    n = 0;
    while (n < 4000 && (rx_junk[0] + rx_junk[1] + rx_junk[2] + rx_junk[3] + rx_junk[4] + rx_junk[5] + rx_junk[6] + rx_junk[7]) > 0) begin
      cycles(4);
      n += 4;
    end
    settle(4000);
    for (int p = 0; p < 8; p++) begin
      logic [38:0] v;
      rx_pace[p] = 0;
      cfg_rd(p / 4, p, REG_COUNTER + CNT_OTHER, v);
      if (!in_range(v, cnt_min[p][CNT_OTHER], cnt_max[p][CNT_OTHER], 8)) begin
        bench::fail($sformatf("port %0d: OTHER reads %0d after %0d data words at %0.3f ns (expected %0d to %0d, modulo 256)", p, v, words, rx_period[p], cnt_min[p][CNT_OTHER], cnt_max[p][CNT_OTHER]));
      end
      cnt_min[p][CNT_OTHER] = int'(v[7:0]);
      cnt_max[p][CNT_OTHER] = int'(v[7:0]);
    end
    set_fc_period(2.29);
    cycles(20);
  endtask

  task automatic test_fifo();
    int n;
    power_up();
    configure_all(1, 2, 0, 8);

    // FC clocks faster than the core, with the MAC pacing words to half of them
    fifo_phase(1.0, 2, 2, 2000);

    // FC clocks slower than the core
    fifo_phase(3.1, 0, 0, 2000);

    // receive clocks faster than the core with a MAC word on every cycle between frames: IDLE pairs are
    // left out and every frame arrives whole, paced to half the words inside frames
    fill_words(36, 48);

    // data words outside any frame on every cycle: the words the core cannot read in time are lost and
    // counted in OTHER, and frames that follow are received
    overflow_words(240);

    // Groups of two data words, an IDLE pair and two data words on a receive FIFO that IDLE pairs have
    // filled up to two free entries. The core reads at least two words while the group arrives, and the
    // IDLE pair must not take the entry that the last data word needs, so no word is lost.
    for (int p = 0; p < 8; p++) begin
      rx_period[p] = 0.7;
    end
    cycles(20);
    for (int p = 0; p < 8; p++) begin
      rx_spaced[p] = 100;
    end
    n = 0;
    while (n < 8000 && (rx_spaced[0] + rx_spaced[1] + rx_spaced[2] + rx_spaced[3] + rx_spaced[4] + rx_spaced[5] + rx_spaced[6] + rx_spaced[7]) > 0) begin
      cycles(4);
      n += 4;
    end

    // transmit FIFO filled and drained by MAC back-pressure
    set_fc_period(2.29);
    for (int p = 0; p < 8; p++) begin
      start_small_traffic(p);
    end
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 8; p++) begin
        tx_ready_hold[p] = ((k + p) % 3) != 0;
      end
      cycles(30 + 7 * k);
      for (int p = 0; p < 8; p++) begin
        tx_ready_hold[p] = 0;
      end
      cycles(150);
    end
    stop_traffic();
    drain(30000);
    check_counters();
  endtask

  // the NVMe side learns of a core reset only from RESTART; the host side loses its exchanges
  task automatic core_reset_start();
    core_rst_n = 1'b0;
    model::core_reset();
    bench::reset_links();
    foreach (bx[i]) begin
      bx[i].dead = 1;
    end
    for (int p = 0; p < 8; p++) begin
      rx_queue[p].delete();
    end
  endtask

  task automatic test_restart();
    int first_ready [2];
    int n;
    int held [8];
    logic [38:0] v;
    power_up();
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      start_line_rate_traffic(p);
    end
    cycles(3000);

    // core reset with exchanges open and stream credits outstanding
    auto_restart_ack = 0;
    @(posedge core_clk);
    #0.41;
    core_reset_start();
    cycles(12);
    #0.29;
    core_rst_n = 1'b1;
    first_ready[0] = -1;
    first_ready[1] = -1;
    n = 0;
    while ((restart_expected[0] || restart_expected[1]) && n < 12000) begin
      @(posedge core_clk);
      n++;
      for (int c = 0; c < 2; c++) begin
        if (first_ready[c] < 0 && s_tready[c]) begin
          first_ready[c] = n;
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (first_ready[c] >= 0 && first_ready[c] < 2048) begin
        bench::fail($sformatf("s_axis%0d tready rose %0d cycles after the core reset, before a sweep of 2,048 entries could end", c, first_ready[c]));
      end
    end
    if (restart_expected[0] || restart_expected[1]) begin
      bench::fail("no RESTART after the core reset");
    end

    // inside the window: stale packets, of one beat or with a payload beat, are discarded without
    // credit, configuration is served, and commands are held
    cycles(20);
    for (int p = 0; p < 8; p++) begin
      if (p % 2 == 0) begin
        agent::send_packet(agent::make_packet(p, IN_XFER, 0, 0, 0, 512, 0));
      end else begin
        agent::send_packet(agent::make_packet(p, IN_DATA, 0, 32, 0, 0, 0));
      end
    end
    cycles(200);
    for (int p = 0; p < 8; p++) begin
      int beats;
      beats = 1 + p % 2;
      if (in_credit[p] != STREAM_CREDIT - beats) begin
        bench::fail($sformatf("port %0d: stream credit %0d after %0d beats in the restart window (expected %0d)", p, in_credit[p], beats, STREAM_CREDIT - beats));
      end
      in_credit[p] = STREAM_CREDIT;
    end
    for (int c = 0; c < 2; c++) begin
      cfg_rd(c, TARGET_TOP, REG_TOP_STATUS, v);
      if (v != 39'h6) begin
        bench::fail($sformatf("top STATUS %08h in the restart window (expected both channels waiting)", v));
      end
    end
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      held[p] = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 64, 0);
    end
    cycles(400);
    for (int p = 0; p < 8; p++) begin
      if (bx[held[p]].rx_id >= 0) begin
        bench::fail($sformatf("port %0d: CMD packet before RESTART_ACK", p));
      end
    end

    // RESTART_ACK and, right behind it, a packet for a tag the sweep cleared
    for (int c = 0; c < 2; c++) begin
      cfg_queue[c].push_back(agent::make_cfg(CFG_RESTART_ACK, 0, 0, '0));
      agent::send_packet(agent::make_packet(4 * c + 1, IN_DATA, 5, 64, 0, 0, 1));
    end
    auto_restart_ack = 1;
    settle(8000);
    for (int c = 0; c < 2; c++) begin
      cfg_rd(c, TARGET_TOP, REG_TOP_STATUS, v);
      if (v != 0) begin
        bench::fail($sformatf("top STATUS %08h after RESTART_ACK", v));
      end
    end

    // new exchanges reuse the receive ids and must see none of the old data
    for (int p = 0; p < 8; p++) begin
      start_small_traffic(p);
    end
    cycles(2000);
    stop_traffic();
    drain(30000);
    check_counters();
  endtask

  // frames with no exchange keep a port's receive link busy without opening anything
  task automatic fill_receive(int p, int frames);
    while (rx_queue[p].size() < frames) begin
      agent::send_frame(p, agent::make_data(p, 0, 16'hDD00, 240, 0, 0, 512, 0));
    end
  endtask

  task automatic start_small_traffic(int p);
    void'(agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 512, 1));
    void'(agent::start_exchange(p, 0, 1, 4096, 2048, 512, 2048, 512, 1));
  endtask

  task automatic start_read_traffic(int p);
    for (int k = 0; k < 2; k++) begin
      void'(agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 512, 1));
    end
  endtask

  // A 64-byte command on port p with fc_rx_rst_n falling at quarter steps of an FC cycle around its EOF and
  // held for 40 core cycles. Its SOF leaves the driver on FC edge 0 and its EOF on edge 12, and the port
  // samples the EOF on edge 13. A reset that falls before then cuts the frame, which is dropped with no
  // count and no R_RDY. One that falls more than six edges later finds the EOF taken, and the command goes
  // on whole. In between either may happen, but never a count or an R_RDY for a frame that was dropped.
  task automatic rx_reset_sweep(int p);
    int c;
    int frames_rx;
    int crc_err;
    int v;
    int n;
    c = p / 4;
    read_counter(c, p, CNT_FRAMES_RX, frames_rx);
    read_counter(c, p, CNT_CRC_ERR, crc_err);
    for (int step = 0; step < 15; step++) begin
      int x;
      int edge_count;
      real phase;
      bit either;
      bit cut;
      bit delivered;
      int unsigned rrdy;
      int unsigned cmds;
      rx_frame_t f;

      // edges 12 to 14 in quarter steps, then edges 16, 19 and 23
      edge_count = (step < 12) ? 12 + step / 4 : (step == 12) ? 16 : (step == 13) ? 19 : 23;
      phase = (step < 12) ? 0.2 + 0.25 * rx_period[p] * real'(step % 4) : 0.2;
      cut = edge_count < 13;
      either = !cut && edge_count < 19;
      x = agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 64, 0);
      bx[x].manual = 1;
      if (either) begin
        rx_queue[p][rx_queue[p].size() - 1].note = 6;
      end
      f = rx_queue[p][rx_queue[p].size() - 1];
      rrdy = rx_rrdy_seen[p];
      cmds = out_seen[p][OUT_CMD];
      n = 0;
      do begin
        @(posedge fc_rx_clk[p]);
        #0.1;
        n++;
      end while (!rx_busy[p] && n < 2000);
      repeat (edge_count) @(posedge fc_rx_clk[p]);
      #(phase);
      fc_rx_rst_n[p] = 1'b0;
      cycles(40);
      #0.3;
      fc_rx_rst_n[p] = 1'b1;
      cycles(100);
      delivered = out_seen[p][OUT_CMD] != cmds;
      if (delivered) begin
        bench::note($sformatf("port %0d: fc_rx_rst_n low %0.2f ns after FC edge %0d of a command, which was delivered", p, phase, edge_count));
      end else begin
        bench::note($sformatf("port %0d: fc_rx_rst_n low %0.2f ns after FC edge %0d of a command, which was dropped", p, phase, edge_count));
      end
      read_counter(c, p, CNT_FRAMES_RX, v);
      if (((v - frames_rx) & 255) != int'(delivered) || rx_rrdy_seen[p] - rrdy != int'(delivered) || (cut && delivered) || (!cut && !either && !delivered)) begin
        bench::fail($sformatf("port %0d: fc_rx_rst_n low %0.2f ns after FC edge %0d of a command: %0d CMD packets, FRAMES_RX +%0d, %0d R_RDYs (expected %s)", p, phase, edge_count, out_seen[p][OUT_CMD] - cmds, (v - frames_rx) & 255, rx_rrdy_seen[p] - rrdy, cut ? "none" : either ? "all or none" : "one each"));
      end
      frames_rx = v;
      read_counter(c, p, CNT_CRC_ERR, v);
      if (v != crc_err) begin
        bench::fail($sformatf("port %0d: fc_rx_rst_n low %0.2f ns after FC edge %0d of a command: CRC_ERR +%0d (expected 0)", p, phase, edge_count, (v - crc_err) & 255));
      end
      crc_err = v;

      // the model takes the outcome that was seen
      if (either && delivered) begin
        cnt_min[p][CNT_FRAMES_RX]++;
      end else if (either) begin
        cnt_max[p][CNT_FRAMES_RX]--;
        for (int i = exp_out[p].size() - 1; i >= 0; i--) begin
          if (exp_out[p][i].frame.serial == f.serial) begin
            exp_out[p].delete(i);
          end
        end
      end

      // a delivered command is answered; a dropped frame's credit returns with the link
      if (delivered) begin
        manual_rsp(x);
      end else begin
        bx[x].dead = 1;
      end
      if (rx_rrdy_seen[p] == rrdy) begin
        rx_credit[p]++;
      end
      settle_port(p, 4000);
    end
  endtask

  task automatic test_eof_reset();
    power_up_once();
    configure_all(1, 2, 0, 8);
    rx_reset_sweep(2);
    drain(20000);
    check_counters();
  endtask

  task automatic test_resets();
    power_up();
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      agent::cfg_write(p / 4, p, REG_LOGIN + 1, {7'h0, agent::login_word(p, 1, 0)});
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      start_read_traffic(p);
      fill_receive(p, 12);
    end
    cycles(1500);

    // fc_rx_rst_n alone: the frame being received is dropped without R_RDY, and a command starts in
    // the first cycle after the clear
    for (int p = 0; p < 8; p++) begin
      int n;
      rx_frame_t f;
      for (int q = 0; q < 8; q++) begin
        fill_receive(q, 12);
      end
      rrdy_hold[p] = 1;
      cycles(40);
      n = 0;
      while (!(rx_busy[p] && rx_index[p] > 40 && rx_index[p] < 90) && n < 4000) begin
        @(posedge fc_rx_clk[p]);
        n++;
      end
      #0.2;
      fc_rx_rst_n[p] = 1'b0;
      bench::note($sformatf("fc_rx_rst_n_%0d low in frame word %0d", p, rx_index[p]));
      void'(agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 64, 0));
      f = rx_queue[p].pop_back();
      rx_queue[p].push_front(f);
      repeat (9) @(posedge fc_rx_clk[p]);
      #0.3;
      fc_rx_rst_n[p] = 1'b1;
      rx_credit[p]++;
      rrdy_hold[p] = 0;
      cycles(300);
    end

    // fc_tx_rst_n alone, first a short pulse that cuts a frame, then a long reset with packets discarded
    // during it and a packet in the first cycle after the clear; the port's own receive frames go behind
    // its command, so that they run across the reset. A port's read traffic stops one turn ahead, so
    // that its transmit side is idle when the turn comes.
    agent::stop_keep(0);
    for (int p = 0; p < 8; p++) begin
      int r;
      for (int q = 0; q < 8; q++) begin
        if (q != p) begin
          fill_receive(q, 12);
        end
      end
      if (p < 7) begin
        agent::stop_keep(p + 1);
      end
      tx_cut_port(p, p % 2 == 0);
      open_manual(p, 0, 0, r);
      fill_receive(p, 8);
      agent::stop_keep(p);

      // a BA_RJT held in the transmit FIFO by the MAC when the long reset comes; it is lost or sent again
      tx_ready_hold[p] = 1;
      rx_queue[p].push_front(agent::make_abts(p, 0, 16'h5C00 + 16'(p), 16'd300));
      cycles(300);
      tx_reset_port(p, 150, r, -1);
      tx_ready_hold[p] = 0;
      close_tainted(p);
      tx_reset_in_drop(p);
      start_read_traffic(p);
    end

    // core_rst_n alone: a frame in the first FC cycle after the receive FIFO clear ends, and a beat waiting on each channel
    cycles(500);
    @(posedge core_clk);
    #0.41;
    core_reset_start();
    for (int p = 0; p < 8; p++) begin
      rx_queue[p].push_back(agent::make_cmd(p, 0, 16'hC000 + 16'(p), 1, 32, 16'h00C0));
    end
    cycles(10);
    #0.29;
    core_rst_n = 1'b1;
    wait_restart();
    configure_all(1, 2, 0, 8);
    for (int p = 0; p < 8; p++) begin
      void'(agent::start_exchange(p, 0, 0, 4096, 0, 512, 2048, 512, 0));
      void'(agent::start_exchange(p, 0, 1, 4096, 4096, 512, 2048, 512, 0));
    end
    drain(30000);
    check_counters();
  endtask

  task automatic test_random();
    int codes [8][4];
    int logins [8];
    power_up();
    in_credit_latency = bench::urange(0, 1);
    for (int c = 0; c < 2; c++) begin
      out_ready_pct[c] = bench::urange(60, 100);
    end
    for (int p = 0; p < 8; p++) begin
      int bb;
      logins[p] = bench::urange(1, 4);
      bb = bench::chance(40) ? bench::urange(1, 3) : 0;
      agent::cfg_write(p / 4, p, REG_PORT_ID, {15'h0, agent::port_fcid(p)});
      for (int i = 0; i < logins[p]; i++) begin
        codes[p][i] = bench::urange(0, 2);
        agent::cfg_write(p / 4, p, REG_LOGIN + i, {7'h0, agent::login_word(p, i, codes[p][i])});
      end
      agent::cfg_write(p / 4, p, REG_CONTROL, {7'h0, agent::control_word(1, bb, 8)});
      peer_bb_sc_n[p] = bb;
      tx_ready_pct[p] = bench::urange(70, 100);
      rx_gap_pct[p] = bench::urange(0, 8);
    end
    sync_config();
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < bench::urange(2, 4); k++) begin
        void'(agent::start_exchange(p, bench::urange(0, logins[p] - 1), bench::chance(50), 4 * bench::urange(1, 3000), 4 * bench::urange(1, 1024), 4 * bench::urange(1, 128), 4 * bench::urange(1, 512), 4 * bench::urange(4, 128), 1));
      end
    end
    for (int k = 0; k < 40; k++) begin
      int p;
      rx_frame_t f;
      cycles(bench::urange(50, 250));
      p = bench::urange(0, 7);
      case (bench::urange(0, 4))
        0: begin
          f = agent::make_data(p, 0, 16'h9999, 250, 0, 0, 4 * bench::urange(0, 128), 0);
          f.bad_crc = 1;
          agent::send_frame(p, f);
        end
        1: agent::send_frame(p, agent::make_data(p, 0, 16'h9998, 251, 0, 0, 64, 0));
        2: begin
          // one search at a time per port, so that its BA_RJT never finds two waiting
          if (model::rjt_unstarted(p) == 0) begin
            agent::send_frame(p, agent::make_abts(p, 0, 16'h9997, 16'hFFFF));
          end else begin
            agent::send_frame(p, agent::make_data(p, 0, 16'h9998, 251, 0, 0, 64, 0));
          end
        end
        3: agent::cfg_read(bench::urange(0, 1), p, REG_LOGIN + bench::urange(0, 31));
        default: agent::send_packet(agent::make_packet(p, IN_DATA, 252, 64, 0, 0, 0));
      endcase
    end
    stop_traffic();
    drain(40000);
    check_counters();
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "overdrive": test_overdrive();
      "resets": test_resets();
      "errors": test_errors();
      "credits": test_credits();
      "aborts": test_aborts();
      "config": test_config();
      "stall": test_stall();
      "collide": test_collide();
      "fifo": test_fifo();
      "restart": test_restart();
      "random": test_random();
      "command_stream": test_command_stream();
      "os_pairs": test_os_pairs();
      "sof_pairs": test_sof_pairs();
      "tag_busy": test_tag_busy();
      "held_commands": test_held_commands();
      "held_errors": test_held_errors();
      "eof_reset": test_eof_reset();
      default: bench::fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // channels and clocks back to their defaults between the tests of a list
  task automatic next_test();
    for (int c = 0; c < 2; c++) begin
      out_ready_pct[c] = 100;
    end
    for (int p = 0; p < 8; p++) begin
      tx_ready_pct[p] = 100;
    end
    set_fc_period(2.29);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("trace_rx=%d", trace_rx));
    void'($value$plusargs("trace_tx=%d", trace_tx));
    void'($value$plusargs("trace_in=%d", trace_in));
    trace_out = $test$plusargs("trace_out");
    trace_to = 1.0e9;
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    test_name = test;
    bench::seed_random(seed);
    set_fc_period(2.29);
    for (int c = 0; c < 2; c++) begin
      out_ready_pct[c] = 100;
    end
    for (int p = 0; p < 8; p++) begin
      tx_ready_pct[p] = 100;
      next_ox[p] = 16'h0100 * 16'(p + 1);
    end
    if (!bench::crc_self_test()) begin
      bench::fail("CRC-32 of \"123456789\" is not CBF43926");
    end
    // The resets start high and fall at power-up, after time 0: a fall at time 0 was lost on registers
    // that start at random values, and a port's FIFO then left reset with its pointers in a random state.
    #0.01;
    clocks_on = 1;
    bench::note($sformatf("test %s, seed %0d, core period %0.3f ns", test, seed, core_period));

    // a comma-separated list runs its tests in turn
    begin
      string name;
      int count;
      name = "";
      count = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i < test.len() && test[i] != ",") begin
          name = {name, test.substr(i, i)};
        end else begin
          if (count > 0) begin
            bench::note($sformatf("test %s", name));
            next_test();
          end
          run_test(name);
          name = "";
          count++;
        end
      end
    end
    finish_run();
  end

  // watchdog in simulated time
  initial begin
    #150000;
    bench::fail($sformatf("watchdog: test %s still running at 150 us", test));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
