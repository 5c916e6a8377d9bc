`timescale 1ps/1ps

// pins of one port, its clocks at their own phases, and its output checks
`define PORT(n) \
  logic fc_rx_clk_``n = 1'b0; \
  logic fc_tx_clk_``n = 1'b0; \
  logic fc_rx_rst_n_``n; \
  logic fc_tx_rst_n_``n; \
  logic [63:0] mac``n``_rx_data; \
  logic [1:0] mac``n``_rx_ctl; \
  logic mac``n``_rx_valid; \
  logic [63:0] mac``n``_tx_data; \
  logic [1:0] mac``n``_tx_ctl; \
  logic mac``n``_tx_valid; \
  logic mac``n``_tx_ready; \
  assign fc_rx_rst_n_``n = rx_release[n]; \
  assign fc_tx_rst_n_``n = tx_release[n]; \
  assign mac``n``_rx_data = link_data; \
  assign mac``n``_rx_ctl = link_ctl; \
  assign mac``n``_rx_valid = link_valid; \
  assign mac``n``_tx_ready = sink_ready; \
  initial begin \
    #(FC_PHASE + FC_STEP * (2 * n)); \
    forever #(FC_HALF) fc_rx_clk_``n = ~fc_rx_clk_``n; \
  end \
  initial begin \
    #(FC_PHASE + FC_STEP * (2 * n + 1)); \
    forever #(FC_HALF) fc_tx_clk_``n = ~fc_tx_clk_``n; \
  end \
  always @(fc_tx_clk_``n) begin \
    check_control("mac%0d_tx_valid", n, mac``n``_tx_valid); \
    check_control("mac%0d_tx_ctl", n, mac``n``_tx_ctl); \
    check_data("mac%0d_tx_data", n, n, mac``n``_tx_data, mac``n``_tx_valid); \
  end

// one outbound and one inbound channel, the inbound one idle
`define CHANNEL(c) \
  logic [255:0] m_axis``c``_tdata; \
  logic [31:0] m_axis``c``_tkeep; \
  logic [1:0] m_axis``c``_tdest; \
  logic m_axis``c``_tlast; \
  logic m_axis``c``_tvalid; \
  logic m_axis``c``_tuser; \
  logic m_axis``c``_tready; \
  logic [255:0] s_axis``c``_tdata = '0; \
  logic [31:0] s_axis``c``_tkeep = '0; \
  logic [1:0] s_axis``c``_tdest = '0; \
  logic s_axis``c``_tlast = 1'b0; \
  logic s_axis``c``_tvalid = 1'b0; \
  logic s_axis``c``_tuser = 1'b0; \
  logic s_axis``c``_tready; \
  logic [3:0] s_axis``c``_credit; \
  assign m_axis``c``_tready = sink_ready; \
  always @(core_clk) begin \
    check_control("m_axis%0d_tvalid", c, m_axis``c``_tvalid); \
    check_control("m_axis%0d_tlast", c, m_axis``c``_tlast); \
    check_control("m_axis%0d_tuser", c, m_axis``c``_tuser); \
    check_control("m_axis%0d_tdest", c, m_axis``c``_tdest); \
    check_control("m_axis%0d_tkeep", c, m_axis``c``_tkeep); \
    check_data("m_axis%0d_tdata", c, 8 + c, m_axis``c``_tdata, m_axis``c``_tvalid); \
    check_control("s_axis%0d_tready", c, s_axis``c``_tready); \
    check_control("s_axis%0d_credit", c, s_axis``c``_credit); \
  end

// clock-gate enables and macro pins of one port column, sampled as the edge takes them
`define COLUMN(n) \
  always @(posedge core_clk) begin \
    check_gate("dut.u_port%0d.u_rx_clock_gate.enable", n, dut.u_port``n``.u_rx_clock_gate.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_bank_gate.enable", n, dut.u_bank_ctrl``n``.u_bank_gate.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_word_gate.enable", n, dut.u_bank_ctrl``n``.u_word_gate.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_tx_gate.enable", n, dut.u_bank_ctrl``n``.u_tx_gate.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_hold_gate0.enable", n, dut.u_bank_ctrl``n``.u_hold_gate0.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_hold_gate1.enable", n, dut.u_bank_ctrl``n``.u_hold_gate1.enable); \
    check_gate("dut.u_bank_ctrl%0d.u_pending_gate.enable", n, dut.u_bank_ctrl``n``.u_pending_gate.enable); \
    check_macro("dut.u_ctx%0d", n, dut.u_ctx``n``.ce, dut.u_ctx``n``.we, dut.u_ctx``n``.addr); \
    check_macro("dut.u_bank%0d", n, dut.u_bank``n``.ce, dut.u_bank``n``.we, dut.u_bank``n``.addr); \
  end

module reset_xprop_tb;

  localparam time CORE_HALF = 625;
  localparam time CORE_PERIOD = 2 * CORE_HALF;
  localparam time FC_HALF = 1145;
  localparam time FC_PHASE = 37;
  localparam time FC_STEP = 131;
  localparam time SCAN_HALF = 5000;
  localparam int HOLD_CYCLES = 48;
  localparam int GATE_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;
  localparam int RESTART_CYCLES = 2400;
  localparam int READY_CYCLES = 40;

  // releases fall between core edges and 7.9 core cycles apart
  localparam time FIRST_RELEASE = HOLD_CYCLES * CORE_PERIOD + 300;
  localparam time RELEASE_STEP = 9870;

  logic core_release = 1'b0;
  logic [7:0] rx_release = '0;
  logic [7:0] tx_release = '0;
  logic [63:0] link_data = '0;
  logic [1:0] link_ctl = '0;
  logic link_valid = 1'b0;
  logic sink_ready = 1'b0;

  logic checking = 1'b0;
  logic gates_open = 1'b0;
  int samples = 0;
  int faults = 0;
  logic [9:0] data_seen = '0;
  string first_name = "";
  time first_time = 0;
  string order = "together";
  logic together;
  time window_end;
  logic [9:0] expected_data;

  // names carry %0d for the port or channel, formatted only when reported
  task automatic report(input string name, input int index, input string what, input logic [255:0] value);
    string full;
    if (index < 0) begin
      full = {name, what};
    end else begin
      full = {$sformatf(name, index), what};
    end
    faults++;
    if (faults == 1) begin
      first_name = full;
      first_time = $time;
    end
    if (faults <= 20) begin
      $display("reset_xprop_tb: %s at %0t ps (%0h)", full, $time, value);
    end
  endtask

  task automatic check_control(input string name, input int index, input logic [255:0] value);
    if (checking) begin
      samples++;
      if ($isunknown(value)) begin
        report(name, index, " unknown", value);
      end
    end
  endtask

  // every gate is open in reset, so that synchronous resets reach the gated flops
  task automatic check_gate(input string name, input int index, input logic enable);
    if (gates_open) begin
      samples++;
      if (enable !== 1'b1) begin
        report(name, index, " not 1 in reset", enable);
      end
    end else begin
      check_control(name, index, enable);
    end
  endtask

  // an access needs known controls and address, a macro without one needs only ce
  task automatic check_macro(input string name, input int index, input logic ce, input logic we,
                             input logic [10:0] address);
    if (checking) begin
      samples++;
      if ($isunknown(ce) || (ce === 1'b1 && $isunknown({we, address}))) begin
        report(name, index, " unknown (ce, we, addr)", {ce, we, address});
      end
    end
  endtask

  // data may be unknown only while its valid is low
  task automatic check_data(input string name, input int index, input int output_index,
                            input logic [255:0] value, input logic valid);
    if (checking && valid === 1'b1) begin
      samples++;
      data_seen[output_index] = 1'b1;
      if ($isunknown(value)) begin
        report(name, index, " unknown", value);
      end
    end
  endtask

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [231:0] scan_in = '0;
  logic [231:0] scan_out;

  assign core_rst_n = core_release;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SCAN_HALF) scan_clk = ~scan_clk;

  `PORT(0)
  `PORT(1)
  `PORT(2)
  `PORT(3)
  `PORT(4)
  `PORT(5)
  `PORT(6)
  `PORT(7)
  `CHANNEL(0)
  `CHANNEL(1)

  `COLUMN(0)
  `COLUMN(1)
  `COLUMN(2)
  `COLUMN(3)
  `COLUMN(4)
  `COLUMN(5)
  `COLUMN(6)
  `COLUMN(7)

  always @(core_clk) begin
    check_control("scan_out", -1, scan_out);
  end

  always @(posedge core_clk) begin
    check_gate("dut.u_stream_in0.u_in_gate.enable", -1, dut.u_stream_in0.u_in_gate.enable);
    check_gate("dut.u_stream_in1.u_in_gate.enable", -1, dut.u_stream_in1.u_in_gate.enable);
    check_gate("dut.u_stream_out0.u_beat_gate.enable", -1, dut.u_stream_out0.u_beat_gate.enable);
    check_gate("dut.u_stream_out1.u_beat_gate.enable", -1, dut.u_stream_out1.u_beat_gate.enable);
    check_macro("dut.u_tag", -1, dut.u_tag.ce, dut.u_tag.we, dut.u_tag.addr);
  end

  scupper_fcb dut (.*);

  // the state must start unknown, or the check proves nothing
  initial begin
    #100;
    if (!($isunknown(m_axis0_tvalid) && $isunknown(s_axis0_tready) && $isunknown(mac0_tx_valid))) begin
      $display("reset_xprop_tb: FAIL, outputs known before any clock edge (%b %b %b)", m_axis0_tvalid,
               s_axis0_tready, mac0_tx_valid);
      $finish;
    end
  end

  // release orders
  task automatic release_core();
    core_release = 1'b1;
    #(RELEASE_STEP);
  endtask

  task automatic release_port(input int port);
    rx_release[port] = 1'b1;
    #(RELEASE_STEP);
    tx_release[port] = 1'b1;
    #(RELEASE_STEP);
  endtask

  // a frame with the interface's CRC example, dropped for its D_ID and answered
  // with R_RDY, so that the transmit data check sees valid words
  task automatic send_frame();
    logic [63:0] words [5];
    logic [1:0] flags [5];
    words = '{64'h01010200_BCB55656, 64'h28000008_00010300, 64'h12340011_05000000,
              64'hDEADBEEF_00000000, 64'hBC95D5D5_F6E895DD};
    flags = '{2'b01, 2'b00, 2'b00, 2'b00, 2'b10};
    for (int i = 0; i < 5; i++) begin
      @(negedge fc_rx_clk_0);
      link_data = words[i];
      link_ctl = flags[i];
      link_valid = 1'b1;
    end
    @(negedge fc_rx_clk_0);
    link_data = 64'hBC95B5B5_BC95B5B5;
    link_ctl = 2'b11;
  endtask

  initial begin
    void'($value$plusargs("order=%s", order));
    together = !$test$plusargs("order=core_first") && !$test$plusargs("order=core_last");
    if (together && $test$plusargs("order=") && !$test$plusargs("order=together")) begin
      $display("reset_xprop_tb: FAIL, order %s is none of together, core_first, core_last", order);
      $finish;
    end

    // idle fill on every receive link in the staggered runs
    if (!together) begin
      link_data = 64'hBC95B5B5_BC95B5B5;
      link_ctl = 2'b11;
      link_valid = 1'b1;
    end

    // the last cycles of the common reset
    #(FIRST_RELEASE - GATE_CYCLES * CORE_PERIOD);
    gates_open = 1'b1;
    #(GATE_CYCLES * CORE_PERIOD);
    gates_open = 1'b0;
    checking = 1'b1;
    if ($test$plusargs("order=core_first")) begin
      release_core();
      for (int port = 0; port < 8; port++) begin
        release_port(port);
      end
    end else if ($test$plusargs("order=core_last")) begin
      for (int port = 7; port >= 0; port--) begin
        release_port(port);
      end
      release_core();
    end else begin
      core_release = 1'b1;
      rx_release = '1;
      tx_release = '1;
    end

    // the window runs on past the sweep until the data outputs have carried valid words
    window_end = $time + CHECK_CYCLES * CORE_PERIOD;
    expected_data = together ? '1 : 10'b11_0000_0000;
    #(READY_CYCLES * CORE_PERIOD);
    sink_ready = 1'b1;
    if (together) begin
      send_frame();
    end
    while (($time < window_end || (data_seen & expected_data) != expected_data) &&
           $time < FIRST_RELEASE + RESTART_CYCLES * CORE_PERIOD) begin
      @(posedge core_clk);
    end
    repeat (16) @(posedge core_clk);
    if ((data_seen & expected_data) != expected_data) begin
      $display("reset_xprop_tb: no valid word on data outputs %b (m_axis1, m_axis0, mac7 to mac0)",
               expected_data & ~data_seen);
    end

    $display("reset_xprop_tb: order %s, %0d samples from %0t to %0t ps, %0d faults", order, samples,
             FIRST_RELEASE, $time, faults);
    if (faults == 0 && samples > 0 && (data_seen & expected_data) == expected_data) begin
      $display("reset_xprop_tb: PASS");
    end else if (faults == 0) begin
      $display("reset_xprop_tb: FAIL, data check not exercised");
    end else begin
      $display("reset_xprop_tb: FAIL, first %s at %0t ps", first_name, first_time);
    end
    $finish;
  end

endmodule
