module tx_unpack
  import fcb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tx_rst,

  input  logic         txd_valid,
  input  logic [TXD_WIDTH-1:0] txd_data,
  output logic         txd_free,

  input  logic         txb_wdone,
  output logic         txb_rreq,
  input  logic         txb_rvalid,
  input  logic [BANK_WIDTH-1:0] txb_rdata,

  output logic         td_valid,
  output logic [TXD_WIDTH-1:0] td_data,
  output logic         td_reset,
  input  logic         td_pop,

  output logic         lane_valid,
  output logic [63:0]  lane_data,
  input  logic         lane_take,
  input  logic         lane_end,

  output logic [7:0]   ring_words
);

  // descriptor pin register and head entry; bits 50:44 of the format are always zero and are not kept
  logic        pin_valid;
  logic [96:0] pin_desc;
  logic        head_valid;
  logic [96:0] head_desc;
  logic        head_load;
  logic        pin_free;
  logic        pin_reset;
  logic        head_reset;

  // The pin register takes txd_data in every cycle in which it is free, so the txd_valid pin drives
  // only pin_valid and not the enables of the wide register. A descriptor credit guarantees that
  // the register is free in the txd_valid cycle.
  assign head_load = pin_valid && (!head_valid || td_pop);
  assign pin_free = !pin_valid || head_load;

  // a descriptor held here while the transmit side is in reset is dropped, even after the reset ends
  always_ff @(posedge clk) begin
    if (pin_free) begin
      pin_reset <= tx_rst;
    end else if (tx_rst) begin
      pin_reset <= 1'b1;
    end
    if (head_load) begin
      head_reset <= pin_reset || tx_rst;
    end else if (tx_rst) begin
      head_reset <= 1'b1;
    end
  end

  assign td_reset = head_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      head_valid <= 1'b0;
      txd_free <= 1'b0;
    end else begin
      if (txd_valid) begin
        pin_valid <= 1'b1;
      end else if (head_load) begin
        pin_valid <= 1'b0;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (td_pop) begin
        head_valid <= 1'b0;
      end
      txd_free <= td_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_free) begin
      pin_desc <= {txd_data[103:51], txd_data[43:0]};
    end
    if (head_load) begin
      head_desc <= pin_desc;
    end
  end

  assign td_valid = head_valid;
  assign td_data = {head_desc[96:44], 7'd0, head_desc[43:0]};

  // Ring word pin register, unpacked into 64-bit lanes. Like the descriptor, the word is taken in
  // every cycle in which the register is free, and txb_rvalid only sets word_valid beside it. A word
  // is asked for only when the register will be free in its txb_rvalid cycle.
  logic         word_valid;
  logic [BANK_WIDTH-1:0] word;
  logic [1:0]   lane;
  logic         word_done;

  assign word_done = lane_take && (lane_end || lane == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      lane <= 2'd0;
    end else begin
      word_valid <= txb_rvalid || (word_valid && !word_done);
      if (word_done) begin
        lane <= 2'd0;
      end else if (lane_take) begin
        lane <= lane + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!word_valid || word_done) begin
      word <= txb_rdata;
    end
  end

  assign lane_valid = word_valid;
  assign lane_data = word[64 * lane +: 64];

  // words in the ring count from their write until their last lane is taken, and the next word is
  // asked for once the pin register is free, so the top's read register holds the one after it
  logic       wdone_q;
  logic       outstanding;
  logic [7:0] ring_next;
  logic       word_valid_next;
  logic       outstanding_next;
  logic       request;

  assign ring_next = ring_words + {7'd0, wdone_q} - {7'd0, word_done};
  assign word_valid_next = word_valid && !word_done;
  assign outstanding_next = outstanding && !word_valid;
  assign request = !outstanding_next && !word_valid_next && (ring_next != 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wdone_q <= 1'b0;
      ring_words <= 8'd0;
      outstanding <= 1'b0;
      txb_rreq <= 1'b0;
    end else begin
      wdone_q <= txb_wdone;
      ring_words <= ring_next;
      outstanding <= outstanding_next || request;
      txb_rreq <= request;
    end
  end

  word_after_request: assert property (@(posedge clk) disable iff (rst)
    !txb_rvalid || (outstanding && !word_valid));
  descriptor_credit: assert property (@(posedge clk) disable iff (rst)
    !txd_valid || !pin_valid || head_load);
  lane_taken_when_valid: assert property (@(posedge clk) disable iff (rst)
    !lane_take || word_valid);

endmodule
