module stream_out_monitor (
  input logic clk,
  input logic core_rst_n,
  input logic channel,
  input logic [255:0] tdata,
  input logic [31:0] tkeep,
  input logic [1:0] tdest,
  input logic tlast,
  input logic tvalid,
  input logic tuser,
  output logic tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;
  import fcb_ref_model::*;
  import fcb_scoreboard::*;
  import fcb_traffic::*;

  out_pkt_t open_pkt [4];
  bit is_open [4] = '{default: 0};
  bit ready_q = 0;
  bit held = 0;
  logic [255:0] held_data = '0;
  logic [31:0] held_keep = '0;
  logic [1:0] held_dest = '0;
  logic held_last = 0;
  logic held_user = 0;
  int low_left = 0;
  logic [255:0] offered_hdr [4] = '{default: '0};
  int offered_index [4] = '{default: 0};
  longint cycle = 0;

  int c;
  assign c = int'(channel);

  initial begin
    tready = 1'b0;
    ready_q = 1'b0;
  end

  function automatic void complete(out_pkt_t pkt);
    exp_out_t e;
    pkt.t_end = $time;
    if (trace_out && $realtime > trace_from && $realtime < trace_to) begin
      $display("%0.3f m_axis%0d dest %0d header %034h beats %0d", $realtime, c, pkt.tdest, pkt.hdr[133:0], pkt.data.size());
    end
    if (pkt.hdr[3:0] < OUT_CFG_RSP) begin
      out_seen[4 * c + pkt.tdest][pkt.hdr[3:0]]++;
    end
    e = board::out_packet(pkt);
    agent::on_out_packet(pkt, e);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n) begin
      for (int t = 0; t < 4; t++) begin
        is_open[t] = 0;
      end
      held = 0;
    end else begin

      // a beat offered for the first time
      if (tvalid && !held) begin
        int t;
        t = int'(tdest);
        if (tuser) begin
          offered_hdr[t] = tdata;
          offered_index[t] = 0;
        end else begin
          offered_index[t]++;
        end
        if (int'(offered_hdr[t][3:0]) < OUT_CFG_RSP) begin
          board::beat_offered(4 * c + t, offered_hdr[t], offered_index[t]);
        end
      end

      // a beat offered and not taken must stay as it is
      if (held) begin
        if (!tvalid) begin
          bench::fail($sformatf("m_axis%0d: tvalid dropped before the beat was taken", c));
        end else if (tdata != held_data || tkeep != held_keep || tdest != held_dest || tlast != held_last || tuser != held_user) begin
          bench::fail($sformatf("m_axis%0d: beat changed while tready was low", c));
        end
      end
      held = tvalid && !ready_q;
      held_data = tdata;
      held_keep = tkeep;
      held_dest = tdest;
      held_last = tlast;
      held_user = tuser;

      if (tvalid && ready_q) begin
        int t;
        t = int'(tdest);
        if (tuser) begin
          if (is_open[t]) begin
            bench::fail($sformatf("m_axis%0d: header beat for tdest %0d inside an open packet", c, t));
          end
          if (tkeep != '1) begin
            bench::fail($sformatf("m_axis%0d: header beat with tkeep %08h", c, tkeep));
          end
          open_pkt[t].channel = c;
          open_pkt[t].tdest = t;
          open_pkt[t].hdr = tdata;
          open_pkt[t].data.delete();
          open_pkt[t].last_keep = '1;
          if (tlast) begin
            is_open[t] = 0;
            complete(open_pkt[t]);
          end else begin
            is_open[t] = 1;
          end
        end else begin
          if (!is_open[t]) begin
            bench::fail($sformatf("m_axis%0d: payload beat for tdest %0d without a header", c, t));
          end else begin
            open_pkt[t].data.push_back(tdata);
            if (tlast) begin
              open_pkt[t].last_keep = tkeep;
              is_open[t] = 0;
              complete(open_pkt[t]);
            end else if (tkeep != '1) begin
              bench::fail($sformatf("m_axis%0d: tkeep %08h before the last beat", c, tkeep));
            end
          end
        end
      end
    end

    if (out_ready_low[c] > 0) begin
      out_ready_low[c]--;
      ready_q = 1'b0;
    end else if (out_ready_pct[c] >= 100) begin
      ready_q = 1'b1;
    end else begin
      ready_q = bench::chance(out_ready_pct[c]);
    end
  end

  always @(negedge clk) begin
    tready <= ready_q;
  end

endmodule
