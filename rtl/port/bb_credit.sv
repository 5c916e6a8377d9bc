module bb_credit (
  input  logic       clk,
  input  logic       rst,
  input  logic       tx_rst,

  input  logic [1:0] ev_r_rdy,
  input  logic       ev_bb_scs,
  input  logic       ev_bb_scr,
  input  logic       frame_rx,
  input  logic       slot_freed,

  input  logic       frame_sent,
  input  logic [1:0] r_rdy_sent,
  input  logic       bb_scs_sent,
  input  logic       bb_scr_sent,

  input  logic [3:0] ctrl_bb_sc_n,
  input  logic       bb_sc_restart,
  input  logic [7:0] ctrl_tx_credit,

  output logic       credit_ok,
  output logic [7:0] credit_count,
  output logic       r_rdy_owed,
  output logic       r_rdy_owed_two,
  output logic       bb_scs_due,
  output logic       bb_scr_due,
  output logic       bb_scr_next,
  output logic       cnt_bbsc_rx,
  output logic       cnt_bbsc_tx
);

  logic        recovery_on;
  logic [14:0] mask;

  assign recovery_on = ctrl_bb_sc_n != 4'd0;
  assign mask = 15'((17'd1 << ctrl_bb_sc_n) - 17'd1);

  // The deficit registers hold minus the count since the last BB_SC, modulo 2^N, so the number
  // lost is read straight from the register. A BB_SCs is taken one cycle late and counts a frame end
  // of that cycle, because the end of a realigned frame can arrive after the primitive behind it.
  logic        scs_pending;
  logic [14:0] frames_deficit;
  logic [14:0] frames_deficit_step;
  logic [14:0] frames_lost;
  logic [7:0]  extra_r_rdy;

  assign frames_deficit_step = (frames_deficit - 15'd1) & mask;
  assign frames_lost = frame_rx ? frames_deficit_step : (frames_deficit & mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      scs_pending <= 1'b0;
      frames_deficit <= 15'd0;
      extra_r_rdy <= 8'd0;
    end else begin
      scs_pending <= ev_bb_scs && recovery_on;
      extra_r_rdy <= 8'd0;
      if (scs_pending) begin
        frames_deficit <= 15'd0;
        extra_r_rdy <= frames_lost[7:0] | {8{|frames_lost[14:8]}};
      end else if (frame_rx && recovery_on) begin
        frames_deficit <= frames_deficit_step;
      end
      if (bb_sc_restart) begin
        frames_deficit <= 15'd0;
      end
    end
  end

  // owed R_RDYs
  logic [7:0] owed;
  logic [8:0] owed_sum;

  assign owed_sum = {1'b0, owed} + {1'b0, extra_r_rdy} + {8'd0, slot_freed} - {7'd0, r_rdy_sent};

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 8'd0;
    end else begin
      owed <= owed_sum[7:0] | {8{owed_sum[8]}};
    end
  end

  assign r_rdy_owed = owed != 8'd0;
  assign r_rdy_owed_two = owed[7:1] != 7'd0;
  assign cnt_bbsc_rx = extra_r_rdy != 8'd0;

  // R_RDYs lost on transmit: an R_RDY in the half before a BB_SCr belongs to the ending period,
  // one in the half after it to the next
  logic        r_rdy_before;
  logic        r_rdy_after;
  logic [1:0]  r_rdy_count;
  logic [14:0] r_rdy_deficit;
  logic [14:0] r_rdy_deficit_step1;
  logic [14:0] r_rdy_deficit_step2;
  logic [14:0] r_rdy_lost;
  logic [7:0]  extra_credit;

  assign r_rdy_before = ev_r_rdy[0] && ev_bb_scr;
  assign r_rdy_after = ev_r_rdy[1] && ev_bb_scr;
  assign r_rdy_count = {1'b0, ev_r_rdy[0]} + {1'b0, ev_r_rdy[1]};
  assign r_rdy_deficit_step1 = (r_rdy_deficit - 15'd1) & mask;
  assign r_rdy_deficit_step2 = (r_rdy_deficit - 15'd2) & mask;
  assign r_rdy_lost = r_rdy_before ? r_rdy_deficit_step1 : (r_rdy_deficit & mask);

  always_ff @(posedge clk) begin
    if (rst || tx_rst) begin
      r_rdy_deficit <= 15'd0;
      extra_credit <= 8'd0;
    end else begin
      extra_credit <= 8'd0;
      if (ev_bb_scr && recovery_on) begin
        r_rdy_deficit <= r_rdy_after ? mask : 15'd0;
        extra_credit <= r_rdy_lost[7:0] | {8{|r_rdy_lost[14:8]}};
      end else if (recovery_on) begin
        case (r_rdy_count)
          2'd1: r_rdy_deficit <= r_rdy_deficit_step1;
          2'd2: r_rdy_deficit <= r_rdy_deficit_step2;
          default: r_rdy_deficit <= r_rdy_deficit;
        endcase
      end
      if (bb_sc_restart) begin
        r_rdy_deficit <= 15'd0;
      end
    end
  end

  assign cnt_bbsc_tx = extra_credit != 8'd0;

  // Transmit credit, reloaded from CONTROL.tx_credit while the transmit side is in reset. The
  // limit keeps the value of that reload, because a later write to tx_credit applies only from the
  // next reset. Surplus R_RDYs and recovered credit stop at the limit.
  logic [7:0] credit_limit;
  logic [9:0] credit_sum;

  assign credit_sum = {2'd0, credit_count} + {2'd0, extra_credit} + {8'd0, r_rdy_count} - {9'd0, frame_sent};

  always_ff @(posedge clk) begin
    if (rst || tx_rst) begin
      credit_limit <= ctrl_tx_credit;
      credit_count <= ctrl_tx_credit;
    end else if (credit_sum > {2'd0, credit_limit}) begin
      credit_count <= credit_limit;
    end else begin
      credit_count <= credit_sum[7:0];
    end
  end

  assign credit_ok = credit_count != 8'd0;

  // BB_SCs after every 2^N frames sent, BB_SCr after every 2^N R_RDYs sent; up to two R_RDYs leave in
  // one word, and the second one is never sent where the first one ends a period
  logic [14:0] frames_sent;
  logic [14:0] r_rdy_sent_count;
  logic        r_rdy_period_end;
  logic        r_rdy_period_end_second;

  assign r_rdy_period_end = (r_rdy_sent_count & mask) == mask;
  assign r_rdy_period_end_second = ((r_rdy_sent_count + 15'd1) & mask) == mask;
  assign bb_scr_next = recovery_on && r_rdy_period_end;

  always_ff @(posedge clk) begin
    if (rst || tx_rst) begin
      frames_sent <= 15'd0;
      bb_scs_due <= 1'b0;
    end else begin
      if (frame_sent && recovery_on) begin
        if ((frames_sent & mask) == mask) begin
          frames_sent <= 15'd0;
          bb_scs_due <= 1'b1;
        end else begin
          frames_sent <= frames_sent + 15'd1;
        end
      end
      if (bb_sc_restart) begin
        frames_sent <= 15'd0;
      end
      if (bb_scs_sent) begin
        bb_scs_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_rdy_sent_count <= 15'd0;
      bb_scr_due <= 1'b0;
    end else begin
      if (r_rdy_sent == 2'd1 && recovery_on) begin
        if (r_rdy_period_end) begin
          r_rdy_sent_count <= 15'd0;
          bb_scr_due <= 1'b1;
        end else begin
          r_rdy_sent_count <= r_rdy_sent_count + 15'd1;
        end
      end else if (r_rdy_sent == 2'd2 && recovery_on) begin
        if (r_rdy_period_end_second) begin
          r_rdy_sent_count <= 15'd0;
          bb_scr_due <= 1'b1;
        end else begin
          r_rdy_sent_count <= r_rdy_sent_count + 15'd2;
        end
      end
      if (bb_sc_restart) begin
        r_rdy_sent_count <= 15'd0;
      end
      if (bb_scr_sent) begin
        bb_scr_due <= 1'b0;
      end
    end
  end

  second_r_rdy_inside_period: assert property (@(posedge clk) disable iff (rst)
    r_rdy_sent != 2'd2 || !bb_scr_next);

endmodule
