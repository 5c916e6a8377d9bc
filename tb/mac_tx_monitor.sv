module mac_tx_monitor (
  input logic clk,
  input logic tx_rst_n,
  input logic core_rst_n,
  input logic [2:0] port,
  input logic [63:0] data,
  input logic [1:0] ctl,
  input logic valid,
  output logic ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;
  import fcb_ref_model::*;
  import fcb_scoreboard::*;
  import fcb_traffic::*;

  fc_obs_t cur;
  bit in_frame = 0;
  bit eof_low = 0;
  bit ready_q = 0;
  longint cycle = 0;
  int tx_reset_edges = 0;
  int core_reset_edges = 0;
  int frames_total = 0;
  bit lose_current = 0;

  // BB_SC periods: frames and R_RDYs since the last BB_SCs or BB_SCr, and those of them the peer kept
  int bb_n = 0;
  int frames_period = 0;
  int rrdy_period = 0;
  int frames_kept = 0;
  int rrdy_kept = 0;
  int frames_slack = 0;
  int rrdy_slack = 0;
  realtime slack_until = 0.0;
  bit frame_before_restart = 0;

  bit meas_started = 0;
  bit have_previous = 0;
  longint previous_words = 0;
  int gap = 0;
  int release_edges = 0;

  int p;
  assign p = int'(port);

  initial begin
    gap = 6;
    ready = 1'b0;
    ready_q = 1'b0;
  end

  // The interface does not say which frame or R_RDY is the first to count after a write that changes
  // bb_sc_n, only that the write restarts the counts. Frames and R_RDYs seen within 100 ns of the write
  // being taken may have entered the transmit FIFO before it took effect, so each of them may belong to
  // the old period (slack). A BB_SCs or BB_SCr is accepted after 2^N items of the new period plus at most
  // the slack, and a frame or R_RDY only fails once 2^N items are certain without one.
  function automatic void period_restart(bit uncertain);
    bb_n = (bb_sc_n[p] > 0) ? (1 << bb_sc_n[p]) : 0;
    frames_period = 0;
    rrdy_period = 0;
    frames_kept = 0;
    rrdy_kept = 0;
    frames_slack = 0;
    rrdy_slack = 0;
    slack_until = uncertain ? $realtime + 100.0 : 0.0;
    frame_before_restart = in_frame;
    tx_frames_period[p] = 0;
    tx_rrdy_period[p] = 0;
  endfunction

  function automatic void link_reset();
    in_frame = 0;
    tx_in_frame[p] = 0;
    eof_low = 0;
    frames_total = 0;
    rjt_sending[p] = 0;
    period_restart(0);
  endfunction

  function automatic void end_frame();
    int n;
    logic [31:0] c;
    exp_fc_t e;
    in_frame = 0;
    tx_in_frame[p] = 0;
    n = cur.words.size();
    if (n > 0) begin
      if (cur.words[0][31:24] == 8'h85 && rjt_sending[p] > 0) begin
        rjt_sending[p]--;
      end
      tx_rctl_log[p].push_back(cur.words[0][31:24]);
      if (tx_rctl_log[p].size() > 64) begin
        void'(tx_rctl_log[p].pop_front());
      end
    end
    if (n < 7) begin
      bench::fail($sformatf("mac%0d_tx: frame of %0d words between SOF and EOF", p, n));
      return;
    end
    c = 32'hFFFFFFFF;
    for (int i = 0; i < n - 1; i++) begin
      c = bench::crc_word(c, cur.words[i]);
    end
    if (cur.words[n - 1] != bench::crc_to_word(c)) begin
      bench::fail($sformatf("mac%0d_tx: CRC word %08h (expected %08h), header %08h %08h", p, cur.words[n - 1], bench::crc_to_word(c), cur.words[0], cur.words[4]));
    end
    void'(cur.words.pop_back());
    cur.t_end = $time;
    e = board::fc_frame(cur);
    if (lose_current) begin
      return;
    end
    if (!frame_before_restart) begin
      frames_kept++;
    end
    rrdy_owed[p]++;
    agent::on_fc_frame(cur, e);
  endfunction

  function automatic void take_word(logic [31:0] w, logic k, int half);
    if (half == 1 && eof_low) begin
      eof_low = 0;
      gap++;
      if (!(k && w == OS_IDLE)) begin
        bench::fail($sformatf("mac%0d_tx: upper half after an EOF in the lower half is %08h ctl %0d, not IDLE", p, w, k));
      end
      return;
    end
    if (!k) begin
      if (in_frame) begin
        cur.words.push_back(w);
        tx_frame_words[p] = cur.words.size();
        if (cur.words.size() == 1 && w[31:24] == 8'h85) begin
          rjt_sending[p]++;
        end
      end else begin
        bench::fail($sformatf("mac%0d_tx: data word %08h outside a frame", p, w));
      end
      return;
    end
    if (in_frame) begin
      if (bench::is_eof(w)) begin
        cur.eof = w;
        if (half == 0) begin
          eof_low = 1;
        end
        end_frame();
        previous_words = longint'(cur.words.size() + 3);
        gap = 0;
      end else begin
        bench::fail($sformatf("mac%0d_tx: %s inside a frame", p, bench::os_name(w)));
      end
      return;
    end
    if (w == OS_IDLE) begin
      gap++;
      return;
    end
    if (bench::is_sof(w)) begin
      if (half != 0) begin
        bench::fail($sformatf("mac%0d_tx: frame starts in the upper half", p));
      end
      if (tx_outstanding[p] >= tx_credit_now[p]) begin
        bench::fail($sformatf("mac%0d_tx: frame sent with %0d frames outstanding against a credit of %0d", p, tx_outstanding[p], tx_credit_now[p]));
      end
      if (bb_n > 0 && frames_period - frames_slack >= bb_n) begin
        bench::fail($sformatf("mac%0d_tx: frame %0d of the BB_SC period sent before the BB_SCs due after frame %0d", p, frames_period + 1, bb_n));
      end
      if (frames_total > 0 && gap < 6) begin
        bench::fail($sformatf("mac%0d_tx: %0d primitives between two frames (at least 6)", p, gap));
      end
      tx_outstanding[p]++;
      tx_frames_seen[p]++;
      frames_total++;
      frames_period++;
      if ($realtime < slack_until) begin
        frames_slack++;
      end
      tx_frames_period[p] = frames_period;
      frame_before_restart = 0;
      in_frame = 1;
      tx_in_frame[p] = 1;
      cur.port = p;
      cur.sof = w;
      cur.t_start = $realtime;
      cur.words.delete();
      tx_frame_words[p] = 0;
      lose_current = 0;
      if (tx_lose_frames[p] > 0) begin
        tx_lose_frames[p]--;
        lose_current = 1;
      end
      if (meas_on && !meas_started) begin
        meas_started = 1;
        meas_first[8 + p] = cycle;
        meas_last[8 + p] = cycle;
        meas_need[8 + p] = 0;
        meas_frames[8 + p] = 0;
        meas_bench_idle[8 + p] = 0;
      end else if (meas_on && have_previous) begin
        meas_need[8 + p] += (previous_words + 6 + 1) / 2;
        meas_frames[8 + p]++;
        meas_last[8 + p] = cycle;
      end
      have_previous = meas_on;
      return;
    end
    gap++;
    if (w == OS_R_RDY) begin
      if (bb_n > 0 && rrdy_period - rrdy_slack >= bb_n) begin
        bench::fail($sformatf("mac%0d_tx: R_RDY %0d of the BB_SC period sent before the BB_SCr due after R_RDY %0d", p, rrdy_period + 1, bb_n));
      end
      rrdy_period++;
      if ($realtime < slack_until) begin
        rrdy_slack++;
      end
      tx_rrdy_period[p] = rrdy_period;
      rx_rrdy_seen[p]++;
      board::rrdy_out(p);
      if (tx_lose_rrdy[p] > 0) begin
        tx_lose_rrdy[p]--;
        return;
      end
      rrdy_kept++;
      rx_credit[p]++;
      if (rx_credit[p] > RX_CREDIT) begin
        bench::fail($sformatf("mac%0d_tx: R_RDY with no frame owed one (credit would be %0d)", p, rx_credit[p]));
        rx_credit[p] = RX_CREDIT;
      end
      return;
    end
    if (w == OS_BB_SCS) begin
      if (bb_n == 0 || frames_period < bb_n || frames_period > bb_n + frames_slack) begin
        bench::fail($sformatf("mac%0d_tx: BB_SCs after %0d frames of the period (BB_SC_N %0d, %0d of them may precede the last bb_sc_n write)", p, frames_period, bb_sc_n[p], frames_slack));
      end
      if (tx_first_scs[p] < 0) begin
        tx_first_scs[p] = frames_period;
      end
      rrdy_owed[p] += frames_period - frames_kept;
      frames_period = 0;
      frames_kept = 0;
      frames_slack = 0;
      tx_frames_period[p] = 0;
      return;
    end
    if (w == OS_BB_SCR) begin
      if (bb_n == 0 || rrdy_period < bb_n || rrdy_period > bb_n + rrdy_slack) begin
        bench::fail($sformatf("mac%0d_tx: BB_SCr after %0d R_RDYs of the period (BB_SC_N %0d, %0d of them may precede the last bb_sc_n write)", p, rrdy_period, bb_sc_n[p], rrdy_slack));
      end
      if (tx_first_scr[p] < 0) begin
        tx_first_scr[p] = rrdy_period;
      end
      rx_credit[p] += rrdy_period - rrdy_kept;
      rrdy_period = 0;
      rrdy_kept = 0;
      rrdy_slack = 0;
      tx_rrdy_period[p] = 0;
      if (rx_credit[p] > RX_CREDIT) begin
        bench::fail($sformatf("mac%0d_tx: BB_SCr recovery gives credit %0d", p, rx_credit[p]));
        rx_credit[p] = RX_CREDIT;
      end
      return;
    end
    bench::fail($sformatf("mac%0d_tx: unexpected ordered set %08h", p, w));
  endfunction

  always @(posedge clk) begin
    if (!meas_on) begin
      meas_started = 0;
    end
    cycle++;
    if (bb_restart[p]) begin
      bb_restart[p] = 0;
      period_restart(1);
      tx_first_scs[p] = -1;
      tx_first_scr[p] = -1;
    end
    if (!tx_rst_n) begin
      release_edges = 0;
      tx_released[p] = 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges++;
      tx_released[p] = release_edges == RELEASE_EDGES;
    end
    // mac_tx_valid is 0 from the first fc_tx_clk edge of a transmit reset and from the fourth of a core
    // reset; the value sampled at an edge is the one the edge before left
    tx_reset_edges = tx_rst_n ? 0 : tx_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (!tx_rst_n || !core_rst_n) begin
      if ((tx_reset_edges > 1 || core_reset_edges > 4) && valid) begin
        bench::fail($sformatf("mac%0d_tx: mac_tx_valid high on edge %0d of a transmit reset, edge %0d of a core reset", p, tx_reset_edges, core_reset_edges));
      end
      link_reset();
    end else begin
      if (trace_tx == p && $realtime > trace_from && $realtime < trace_to) begin
        $display("%0.3f mac%0d_tx valid %0d ready %0d ctl %0d data %08h %08h", $realtime, p, valid, ready_q, ctl, data[63:32], data[31:0]);
      end
      if (valid && ready_q) begin
        take_word(data[31:0], ctl[0], 0);
        take_word(data[63:32], ctl[1], 1);
      end else if (ready_q && !in_frame) begin
        // the MAC fills the idle cycle with two IDLE words
        gap += 2;
        if (meas_on && meas_started && in_queue[p].size() == 0 && !in_open[p]) begin
          meas_bench_idle[8 + p]++;
        end
      end else if (ready_q && in_frame) begin
        bench::fail($sformatf("mac%0d_tx: the frame ran dry (mac_tx_valid low inside a frame)", p));
        in_frame = 0;
        tx_in_frame[p] = 0;
      end
    end
    if (tx_ready_hold[p]) begin
      ready_q = 1'b0;
    end else if (tx_ready_every[p] > 0) begin
      ready_q = (cycle % tx_ready_every[p]) != 0;
    end else if (tx_ready_pct[p] >= 100) begin
      ready_q = 1'b1;
    end else begin
      ready_q = bench::chance(tx_ready_pct[p]);
    end
  end

  always @(negedge clk) begin
    ready <= ready_q;
  end

endmodule
