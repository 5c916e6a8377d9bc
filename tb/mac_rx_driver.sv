module mac_rx_driver (
  input logic clk,
  input logic rx_rst_n,
  input logic core_rst_n,
  input logic [2:0] port,
  output logic [63:0] data,
  output logic [1:0] ctl,
  output logic valid
);

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;
  import fcb_ref_model::*;
  import fcb_traffic::*;

  rx_frame_t cur;
  bit active = 0;
  int index = 0;
  int body = 0;
  bit send_eof = 0;
  logic [31:0] crc = '0;
  bit overlapped_reset = 0;
  longint slot = 0;
  int frames_since_scs = 0;
  int rrdy_since_scr = 0;
  int scs_due = 0;
  int scr_due = 0;
  int rrdy_lost = 0;
  bit first_after_reset = 0;
  int junk_quiet = 0;
  int spaced_phase = 0;
  bit os_ends_frame = 0;
  bit pair_second = 0;

  // the frame whose last word is on the pins, until the port samples it
  bit ending = 0;
  rx_frame_t ending_frame;
  bit ending_structural = 0;
  bit ending_cut = 0;
  bit eof_certain = 1;
  bit rx_reset_seen = 0;

  bit meas_started = 0;
  bit have_previous = 0;
  longint previous_line = 0;
  int gap = 0;
  int release_edges = 0;
  int core_clear_edges = 0;
  longint frame_sof_slot = 0;

  logic [63:0] next_data = '0;
  logic [1:0] next_ctl = '0;
  logic next_valid = 0;

  int p;
  assign p = int'(port);

  initial begin
    gap = 6;
    data = {OS_IDLE, OS_IDLE};
    ctl = 2'b11;
    valid = 1'b0;
    next_data = {OS_IDLE, OS_IDLE};
    next_ctl = 2'b11;
    next_valid = 1'b0;
  end

  // The frame's last word leaves here. The port samples it on the next edge, where a reset low at the pin
  // cuts the frame, so the model learns of it only then.
  function automatic void finish_frame(longint s);
    if (ending) begin
      bench::fail($sformatf("bench: mac%0d_rx two frames end before the port samples the first", p));
    end
    active = 0;
    rx_busy[p] = 0;
    rx_frames_sent[p]++;
    ending = 1;
    ending_frame = cur;
    ending_structural = (send_eof && cur.eof == OS_EOFA) || !send_eof || body > 135 || body < 7 || os_ends_frame;
    ending_cut = overlapped_reset;
    count_frame_sent();
    previous_line = longint'(body + (send_eof ? 2 : 1) + 6);
    gap = cur.abut ? 1 << 20 : 0;
  endfunction

  function automatic void frame_sampled(bit cut);
    ending = 0;
    if (trace_rx == p && $realtime > trace_from && $realtime < trace_to) begin
      $display("%0.3f mac%0d_rx frame %08h %08h %08h %08h %08h %08h words %0d cut %0d crc %0d eof %08h reset %0d", $realtime, p, ending_frame.hdr[0], ending_frame.hdr[1], ending_frame.hdr[2], ending_frame.hdr[3], ending_frame.hdr[4], ending_frame.hdr[5], ending_frame.words, ending_frame.cut_at, ending_frame.bad_crc, ending_frame.eof, cut);
    end
    if (!cut) begin
      model::rx_frame(p, ending_frame, ending_structural);
      rx_eof_age[p] = 0;
      eof_certain = ending_frame.note != 6;
    end else if (ending_frame.hdr[0][31:24] == 8'h06) begin
      // a command cut by a reset opens nothing; its host gives the exchange up
      int i;
      i = agent::find_bx(p, ending_frame.hdr[4][31:16]);
      if (i >= 0 && bx[i].rx_id < 0) begin
        bx[i].dead = 1;
      end
    end
  endfunction

  // an ordered set that the table does not name counts in OTHER
  function automatic void count_unknown(logic [31:0] w);
    if (!(w == OS_IDLE || w == OS_R_RDY || w == OS_BB_SCS || w == OS_BB_SCR || bench::is_sof(w) || bench::is_eof(w))) begin
      model::count(p, CNT_OTHER);
    end
  endfunction

  function automatic void frame_word(output logic [31:0] w, output logic k, input longint s);
    if (index < 0) begin
      w = cur.sof;
      k = 1'b1;
      index = 0;
      if (meas_on && !meas_started) begin
        meas_started = 1;
        have_previous = 0;
        meas_first[p] = s;
        meas_last[p] = s;
        meas_need[p] = 0;
        meas_frames[p] = 0;
        meas_bench_idle[p] = 0;
      end else if (meas_on && have_previous) begin
        meas_need[p] += previous_line;
        meas_frames[p]++;
        meas_last[p] = s;
      end
      have_previous = meas_on;
      return;
    end
    // an ordered set placed inside the frame, ahead of body word os_at; an R_RDY only when one is owed.
    // A pair fills both halves of one MAC word, so it moves on by a word when os_at is an upper half.
    if (pair_second) begin
      pair_second = 0;
      w = cur.os_word2;
      k = 1'b1;
      count_unknown(w);
      return;
    end
    if (cur.os_pair && index < body && index == cur.os_at && s % 2 == 1) begin
      cur.os_at++;
    end
    if (index < body && index == cur.os_at) begin
      cur.os_at = -1;
      if (cur.os_word != OS_R_RDY || (rrdy_owed[p] > 0 && rrdy_lose[p] == 0 && send_r_rdy())) begin
        w = cur.os_word;
        k = 1'b1;
        os_ends_frame = !(w == OS_R_RDY || w == OS_BB_SCS || w == OS_BB_SCR);
        count_unknown(w);
        pair_second = cur.os_pair;
        return;
      end
    end
    if (index < body) begin
      k = 1'b0;
      if (index < 6) begin
        w = cur.hdr[index];
      end else if (index < 6 + cur.words) begin
        w = bench::rx_payload_word(cur, index - 6);
      end else if (index == 6 + cur.words) begin
        w = bench::crc_to_word(crc) ^ (cur.bad_crc ? 32'h00000100 : 32'h0);
      end else begin
        w = bench::pattern_word(cur.seed ^ 32'hFFFF, index);
      end
      if (index < 6 + cur.words) begin
        crc = bench::crc_word(crc, w);
      end
      index++;
      rx_index[p] = index;
      if (index == body && !send_eof) begin
        finish_frame(s);
      end
      return;
    end
    w = cur.eof;
    k = 1'b1;
    finish_frame(s);
  endfunction

  // an owed R_RDY leaves the peer; 0 when the link loses it
  function automatic bit send_r_rdy();
    rrdy_owed[p]--;
    tx_rrdy_sent[p]++;
    if (peer_bb_sc_n[p] > 0) begin
      rrdy_since_scr++;
      if (rrdy_since_scr == (1 << peer_bb_sc_n[p])) begin
        rrdy_since_scr = 0;
        scr_due++;
      end
    end
    if (rrdy_lose[p] > 0) begin
      rrdy_lose[p]--;
      rrdy_lost++;
      return 0;
    end
    tx_outstanding[p]--;
    return 1;
  endfunction

  function automatic void count_primitive();
    gap++;
  endfunction

  function automatic void count_frame_sent();
    if (peer_bb_sc_n[p] > 0) begin
      frames_since_scs++;
      if (frames_since_scs == (1 << peer_bb_sc_n[p])) begin
        frames_since_scs = 0;
        scs_due++;
      end
    end
  endfunction

  // the next 32-bit word on the link
  function automatic void next_word(output logic [31:0] w, output logic k, input longint s, input bit hold);
    if (active) begin
      frame_word(w, k, s);
      return;
    end
    k = 1'b1;
    w = OS_IDLE;
    if (hold) begin
      count_primitive();
      return;
    end
    if (rx_os_queue[p].size() > 0) begin
      w = rx_os_queue[p].pop_front();
      count_unknown(w);
      count_primitive();
      return;
    end
    if (scs_due > 0) begin
      scs_due--;
      peer_scs_sent[p]++;
      w = OS_BB_SCS;
      count_primitive();
      return;
    end
    if (scr_due > 0) begin
      scr_due--;
      peer_scr_sent[p]++;
      w = OS_BB_SCR;
      tx_outstanding[p] -= rrdy_lost;
      rrdy_lost = 0;
      count_primitive();
      return;
    end
    if (rrdy_owed[p] > 0 && !rrdy_hold[p]) begin
      if (send_r_rdy()) begin
        w = OS_R_RDY;
        count_primitive();
      end
      return;
    end
    if (gap < 6 || gap < rx_gap_min[p]) begin
      count_primitive();
      return;
    end
    while (rx_queue[p].size() > 0 && rx_credit[p] > 0 && !rx_pause[p]) begin
      cur = rx_queue[p].pop_front();
      rx_credit[p]--;
      if (cur.lost) begin
        // the port answers a frame lost on the link with an R_RDY at the next BB_SCs
        count_frame_sent();
        model::rrdy_due_now(p);
        continue;
      end
      active = 1;
      rx_busy[p] = 1;
      frame_sof_slot = slot;
      if (record_sof) begin
        rx_sof_time[p].push_back($realtime);
      end
      index = -1;
      crc = 32'hFFFFFFFF;
      overlapped_reset = 0;
      os_ends_frame = 0;
      body = 7 + cur.words;
      send_eof = 1;
      if (cur.cut_at >= 0) begin
        body = cur.cut_at;
        send_eof = cur.eof_after_cut;
      end
      frame_word(w, k, s);
      return;
    end
    count_primitive();
  endfunction

  always @(posedge clk) begin
    logic [31:0] w0;
    logic [31:0] w1;
    logic k0;
    logic k1;
    bit hold;
    if (!meas_on) begin
      meas_started = 0;
    end
    slot += 2;
    if (ending) begin
      frame_sampled(ending_cut || !rx_rst_n || !core_rst_n);
    end else if (rx_eof_age[p] >= 0 && rx_eof_age[p] < 1000) begin
      rx_eof_age[p]++;
    end

    // The port may or may not have taken the EOF of a frame that it sampled up to six edges before a
    // receive reset, which is about eight core cycles of FIFO crossing and decode. Only frames whose
    // prediction allows both outcomes may meet a reset there.
    if (!rx_rst_n && core_rst_n && !rx_reset_seen && eof_certain && rx_eof_age[p] >= 1 && rx_eof_age[p] <= 6) begin
      bench::fail($sformatf("bench: fc_rx_rst_n_%0d low %0d edges after the EOF of a frame with a certain outcome", p, rx_eof_age[p]));
    end
    rx_reset_seen = !rx_rst_n;
    if (!rx_rst_n || !core_rst_n) begin
      if (active) begin
        overlapped_reset = 1;
      end
    end
    if (!core_rst_n || peer_restart[p]) begin
      frames_since_scs = 0;
      rrdy_since_scr = 0;
      peer_restart[p] = 0;
    end
    if (!core_rst_n) begin
      scs_due = 0;
      scr_due = 0;
      rrdy_lost = 0;
    end
    if (!rx_rst_n) begin
      release_edges = 0;
    end else if (release_edges < RELEASE_EDGES) begin
      release_edges++;
    end
    if (!core_released) begin
      core_clear_edges = 0;
    end else if (core_clear_edges < 2) begin
      core_clear_edges++;
    end
    // core_released only falls at the next core edge, so the pin itself holds new frames during a core reset
    hold = release_edges < RELEASE_EDGES || core_clear_edges < 2 || !core_rst_n || junk_quiet > 0;
    if (junk_quiet > 0) begin
      junk_quiet--;
    end
    if (!active && rx_queue[p].size() > 0 && rx_credit[p] == 0 && !rx_pause[p] && !hold && gap >= 6) begin
      rx_starved[p]++;
    end
    if (!active && rx_queue[p].size() == 0 && meas_on && meas_started) begin
      meas_bench_idle[p]++;
    end
    if (rx_spaced[p] > 0 && !active && !hold && gap >= 6 && rx_os_queue[p].size() == 0) begin
      next_valid = 1'b1;
      next_data = {OS_IDLE, OS_IDLE};
      next_ctl = 2'b11;
      if (spaced_phase >= 8 && spaced_phase != 10) begin
        next_data = {bench::rand32(), bench::rand32()};
        next_ctl = 2'b00;
      end
      spaced_phase++;
      if (spaced_phase == 13) begin
        spaced_phase = 0;
        rx_spaced[p]--;
      end
    end else if (rx_junk[p] > 0 && !active && !hold && gap >= 6 && rx_os_queue[p].size() == 0) begin
      // data words outside a frame; IDLE pairs follow until the receive FIFO has room again
      next_valid = 1'b1;
      next_data = {bench::rand32(), bench::rand32()};
      next_ctl = 2'b00;
      rx_junk[p]--;
      if (rx_junk[p] == 0) begin
        junk_quiet = 40;
      end
    end else if ((rx_gap_pct[p] > 0 && bench::chance(rx_gap_pct[p])) || (rx_gap_every[p] > 0 && slot % (2 * rx_gap_every[p]) == 0)
        || (rx_pace[p] && active && slot - frame_sof_slot >= 4 && slot % 4 == 0)) begin
      next_valid = 1'b0;
      next_data = {bench::rand32(), bench::rand32()};
      next_ctl = 2'(bench::rand32());

    end else if (rx_os_pairs[p].size() > 0 && !active && !hold) begin
      next_valid = 1'b1;
      next_data = rx_os_pairs[p].pop_front();
      next_ctl = 2'b11;
      count_unknown(next_data[31:0]);
      count_unknown(next_data[63:32]);
      gap += 2;
    end else begin
      next_word(w0, k0, slot, hold);
      next_word(w1, k1, slot + 1, hold);
      next_valid = 1'b1;
      next_data = {w1, w0};
      next_ctl = {k1, k0};
    end
    peer_scs_count[p] = frames_since_scs;
    peer_scr_count[p] = rrdy_since_scr;
  end

  always @(negedge clk) begin
    data <= next_data;
    ctl <= next_ctl;
    valid <= next_valid;
  end

endmodule
