package fcb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;
  import fcb_ref_model::*;

  int unsigned out_matched [8] = '{default: 0};
  int unsigned fc_matched [8] = '{default: 0};
  int unsigned cfg_matched [2] = '{default: 0};

  // configuration read data, for the tests
  logic [38:0] cfg_result [2][$];

  class board;

    static function string field_diff(string name, longint got, longint want);
      if (got == want) begin
        return "";
      end
      return $sformatf(" %s=%0h (expected %0h)", name, got, want);
    endfunction

    // header and payload of an outbound packet against one prediction
    static function string out_diff(out_pkt_t pkt, exp_out_t e, bit bind_free);
      string d;
      logic [255:0] h;
      int beats;
      h = pkt.hdr;
      d = "";
      d = {d, field_diff("kind", h[3:0], e.kind)};
      d = {d, field_diff("status", h[7:4], e.status)};
      if (!bind_free) begin
        int want_rx;
        want_rx = e.rx_id;
        if (e.xh >= 0 && xch[e.xh].rx_id >= 0) begin
          want_rx = xch[e.xh].rx_id;
        end
        d = {d, field_diff("rx_id", h[15:8], want_rx)};
      end
      d = {d, field_diff("port", h[18:16], e.port)};
      d = {d, field_diff("bytes", h[43:32], e.bytes)};
      d = {d, field_diff("offset", h[95:64], e.offset)};
      if (e.kind == OUT_CMD || e.kind == OUT_ABORT) begin
        d = {d, field_diff("ox_id", h[111:96], e.ox_id)};
      end
      if (e.kind == OUT_CMD) begin
        d = {d, field_diff("queue", h[127:112], e.queue)};
        d = {d, field_diff("login", h[132:128], e.login)};
        d = {d, field_diff("dir", h[133], e.dir)};
      end
      if (h[31:19] != 0 || h[63:44] != 0 || h[255:134] != 0) begin
        d = {d, " unused header bits set"};
      end
      if (d != "") begin
        return d;
      end
      beats = (e.bytes + 31) / 32;
      if (pkt.data.size() != beats) begin
        return $sformatf(" %0d payload beats (expected %0d)", pkt.data.size(), beats);
      end
      if (beats > 0 && pkt.last_keep != bench::keep_mask(e.bytes - 32 * (beats - 1))) begin
        return $sformatf(" last tkeep %08h (expected %08h)", pkt.last_keep, bench::keep_mask(e.bytes - 32 * (beats - 1)));
      end
      for (int k = 0; k < beats; k++) begin
        logic [255:0] want;
        logic [255:0] mask;
        want = bench::rx_payload_beat(e.frame, k);
        mask = '1;
        if (k == beats - 1) begin
          for (int b = 0; b < 32; b++) begin
            if (!pkt.last_keep[b]) begin
              mask[8 * b +: 8] = 8'h00;
            end
          end
        end
        if ((pkt.data[k] & mask) != (want & mask)) begin
          return $sformatf(" payload beat %0d differs: %064h (expected %064h)", k, pkt.data[k], want);
        end
      end
      return "";
    endfunction

    static function string out_name(int kind);
      case (kind)
        OUT_CMD: return "CMD";
        OUT_DATA: return "DATA";
        OUT_ABORT: return "ABORT";
        OUT_ERROR: return "ERROR";
        OUT_CFG_RSP: return "CFG_RSP";
        OUT_RESTART: return "RESTART";
        default: return $sformatf("kind %0d", kind);
      endcase
    endfunction

    // an outbound packet; returns the prediction it met, xh -1 when none
    static function exp_out_t out_packet(out_pkt_t pkt);
      exp_out_t none;
      int kind;
      int channel;
      int port;
      string d;
      none = '{default: 0};
      none.xh = -1;
      none.kind = -1;
      channel = pkt.channel;
      kind = int'(pkt.hdr[3:0]);

      if (kind == OUT_RESTART) begin
        none.kind = OUT_RESTART;
        if (!restart_expected[channel]) begin
          bench::fail($sformatf("m_axis%0d: RESTART without a core reset", channel));
        end
        if (pkt.tdest != 0 || pkt.hdr[255:4] != 0 || pkt.data.size() != 0) begin
          bench::fail($sformatf("m_axis%0d: RESTART with tdest %0d, header %064h, %0d payload beats", channel, pkt.tdest, pkt.hdr, pkt.data.size()));
        end
        restart_expected[channel] = 0;
        return none;
      end

      if (kind == OUT_CFG_RSP) begin
        exp_cfg_t e;
        logic [38:0] got;
        none.kind = OUT_CFG_RSP;
        got = {pkt.hdr[102:96], pkt.hdr[95:64]};
        if (exp_cfg[channel].size() == 0) begin
          bench::fail($sformatf("m_axis%0d: CFG_RSP for address %04h without a read", channel, pkt.hdr[31:16]));
          return none;
        end
        e = exp_cfg[channel].pop_front();
        cfg_result[channel].push_back(got);
        if (pkt.hdr[31:16] != e.addr || (got & e.mask) != (e.data & e.mask) || pkt.hdr[15:4] != 0 || pkt.hdr[63:32] != 0 || pkt.hdr[255:103] != 0 || pkt.data.size() != 0) begin
          bench::fail($sformatf("m_axis%0d: CFG_RSP address %04h data %010h (expected address %04h data %010h mask %010h)", channel, pkt.hdr[31:16], got, e.addr, e.data, e.mask));
        end
        cfg_matched[channel]++;
        return none;
      end

      port = 4 * channel + pkt.tdest;
      if (exp_out[port].size() == 0) begin
        bench::fail($sformatf("m_axis%0d port %0d: unexpected %s packet, header %064h", channel, port, out_name(kind), pkt.hdr));
        return none;
      end

      // floating aborts can be met anywhere after their frame
      if (kind == OUT_ABORT) begin
        foreach (exp_out[port][i]) begin
          if (exp_out[port][i].floating && out_diff(pkt, exp_out[port][i], 0) == "") begin
            exp_out_t e;
            e = exp_out[port][i];
            exp_out[port].delete(i);
            out_matched[port]++;
            return e;
          end
        end
      end

      forever begin
        int i;
        exp_out_t e;
        i = 0;
        while (i < exp_out[port].size() && exp_out[port][i].floating) begin
          i++;
        end
        if (i == exp_out[port].size()) begin
          bench::fail($sformatf("m_axis%0d port %0d: unexpected %s packet, header %064h", channel, port, out_name(kind), pkt.hdr));
          return none;
        end
        e = exp_out[port][i];
        d = out_diff(pkt, e, e.kind == OUT_CMD);
        if (d == "") begin
          exp_out[port].delete(i);
          if (e.kind == OUT_CMD) begin
            model::bind_command(port, e.xh, int'(pkt.hdr[15:8]));
          end
          out_matched[port]++;
          return e;
        end
        if (e.maybe) begin
          exp_out[port].delete(i);
          continue;
        end
        bench::fail($sformatf("m_axis%0d port %0d: %s packet does not match the prediction (%s):%s", channel, port, out_name(kind), out_name(e.kind), d));
        exp_out[port].delete(i);
        return none;
      end
    endfunction

    // A beat offered for the first time on an outbound channel, index 0 for the header. The descriptor of an
    // ABORT or ERROR has then left the port. The bank read register and the channel's output register hold
    // one word each, so the last word of a CMD or DATA slot is read out no earlier than the beat before it
    // is offered (the header, for a payload of one beat or none).
    static function void beat_offered(int port, logic [255:0] hdr, int index);
      int kind;
      int beats;
      kind = int'(hdr[3:0]);
      beats = (int'(hdr[43:32]) + 31) / 32;
      if (kind == OUT_ERROR && index == 0) begin
        rrdy_due[port]++;
      end else if (kind == OUT_ABORT && index == 0) begin
        // a search's ABORT comes after its frame's R_RDY
        foreach (exp_out[port][i]) begin
          if (exp_out[port][i].kind == OUT_ABORT && !exp_out[port][i].floating && exp_out[port][i].ox_id == hdr[111:96]) begin
            rrdy_due[port]++;
            break;
          end
        end
      end else if ((kind == OUT_CMD || kind == OUT_DATA) && index == ((beats > 0) ? beats - 1 : 0)) begin
        rrdy_due[port]++;
      end
    endfunction

    // an R_RDY sent by a port
    static function void rrdy_out(int port);
      rrdy_sent[port]++;
      if (rrdy_sent[port] > rrdy_due[port]) begin
        bench::fail($sformatf("mac%0d_tx: R_RDY %0d since the core reset, while the port was done with %0d frames", port, rrdy_sent[port], rrdy_due[port]));
        rrdy_sent[port] = rrdy_due[port];
      end
    endfunction

    static function logic [31:0] exp_fc_word(exp_fc_t e, int i);
      if (e.literal) begin
        return e.lit[i];
      end
      return bench::pattern_word(e.seed, e.base + i);
    endfunction

    static function string fc_diff(fc_obs_t f, exp_fc_t e);
      string d;
      int words;
      d = "";
      if (f.sof != e.sof) begin
        d = {d, $sformatf(" %s (expected %s)", bench::os_name(f.sof), bench::os_name(e.sof))};
      end
      if (f.eof != e.eof) begin
        d = {d, $sformatf(" %s (expected %s)", bench::os_name(f.eof), bench::os_name(e.eof))};
      end
      words = f.words.size() - 6;
      if (words != e.words) begin
        d = {d, $sformatf(" %0d payload words (expected %0d)", words, e.words)};
      end
      for (int i = 0; i < 6; i++) begin
        if (i < f.words.size() && f.words[i] != e.hdr[i]) begin
          d = {d, $sformatf(" header word %0d %08h (expected %08h)", i, f.words[i], e.hdr[i])};
        end
      end
      if (d != "") begin
        return d;
      end
      for (int i = 0; i < words; i++) begin
        if (f.words[6 + i] != exp_fc_word(e, i)) begin
          return $sformatf(" payload word %0d %08h (expected %08h)", i, f.words[6 + i], exp_fc_word(e, i));
        end
      end
      return "";
    endfunction

    // a BA_RJT meets any prediction of its port, certain ones first
    static function exp_fc_t rjt_frame(fc_obs_t f);
      exp_fc_t none;
      int port;
      none = '{default: 0};
      none.xh = -1;
      none.kind = -1;
      port = f.port;
      for (int pass = 0; pass < 2; pass++) begin
        foreach (exp_rjt[port][i]) begin
          if (exp_rjt[port][i].maybe == pass && fc_diff(f, exp_rjt[port][i]) == "") begin
            exp_fc_t e;
            e = exp_rjt[port][i];
            exp_rjt[port].delete(i);
            fc_matched[port]++;
            return e;
          end
        end
      end
      bench::fail($sformatf("mac%0d_tx: unexpected BA_RJT %08h %08h %08h %08h %08h %08h, %0d payload words", port, f.words[0], f.words[1], f.words[2], f.words[3], f.words[4], f.words[5], f.words.size() - 6));
      return none;
    endfunction

    // a frame sent by the bridge; the monitor has checked its CRC and framing
    static function exp_fc_t fc_frame(fc_obs_t f);
      exp_fc_t none;
      int port;
      none = '{default: 0};
      none.xh = -1;
      none.kind = -1;
      port = f.port;
      if (f.words[0][31:24] == 8'h85) begin
        return rjt_frame(f);
      end

      // A BA_RJT goes ahead of the next descriptor's frame, the first of its packet (SOFi3). The margin covers
      // the classification of the ABTS after its last word and the transmit FIFO; a search result is queued
      // only when its search ends.
      foreach (exp_rjt[port][i]) begin
        if (f.sof == OS_SOFI3 && !exp_rjt[port][i].maybe && !exp_rjt[port][i].search && f.t_start > exp_rjt[port][i].queued_at + 400.0) begin
          bench::fail($sformatf("mac%0d_tx: frame %08h %08h started at %0.3f ns while the BA_RJT for OX_ID %04h RX_ID %04h, due since %0.3f ns, waited", port, f.words[0], f.words[4], f.t_start, exp_rjt[port][i].hdr[4][31:16], exp_rjt[port][i].hdr[4][15:0], exp_rjt[port][i].queued_at));
          exp_rjt[port][i].search = 1;
        end
      end
      forever begin
        exp_fc_t e;
        string d;
        if (exp_fc[port].size() == 0) begin
          bench::fail($sformatf("mac%0d_tx: unexpected frame %08h %08h %08h %08h %08h %08h", port, f.words[0], f.words[1], f.words[2], f.words[3], f.words[4], f.words[5]));
          return none;
        end
        e = exp_fc[port][0];
        d = fc_diff(f, e);
        if (d == "") begin
          void'(exp_fc[port].pop_front());
          if (e.release_id) begin
            model::release_seen(port, e.xh);
          end
          fc_matched[port]++;
          return e;
        end
        if (e.maybe) begin
          void'(exp_fc[port].pop_front());
          continue;
        end
        bench::fail($sformatf("mac%0d_tx: frame does not match the prediction:%s", port, d));
        void'(exp_fc[port].pop_front());
        return none;
      end
    endfunction

    // predictions still open, floating ones included
    static function int pending_out(int port);
      int n;
      n = 0;
      foreach (exp_out[port][i]) begin
        if (!exp_out[port][i].maybe) begin
          n++;
        end
      end
      return n;
    endfunction

    static function int pending_fc(int port);
      int n;
      n = 0;
      foreach (exp_fc[port][i]) begin
        if (!exp_fc[port][i].maybe) begin
          n++;
        end
      end
      foreach (exp_rjt[port][i]) begin
        if (!exp_rjt[port][i].maybe) begin
          n++;
        end
      end
      return n;
    endfunction

    static function void drop_maybes();
      for (int p = 0; p < 8; p++) begin
        for (int i = exp_out[p].size() - 1; i >= 0; i--) begin
          if (exp_out[p][i].maybe) begin
            exp_out[p].delete(i);
          end
        end
        for (int i = exp_fc[p].size() - 1; i >= 0; i--) begin
          if (exp_fc[p][i].maybe) begin
            exp_fc[p].delete(i);
          end
        end
        for (int i = exp_rjt[p].size() - 1; i >= 0; i--) begin
          if (exp_rjt[p][i].maybe) begin
            exp_rjt[p].delete(i);
          end
        end
      end
    endfunction

  endclass

endpackage
