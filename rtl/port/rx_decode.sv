module rx_decode
  import fcb_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [1:0]  word_ctl,

  output logic        fw_valid,
  output logic [63:0] fw_data,
  output logic        fw_two,
  output logic        fw_sof,
  output logic        fw_eof,
  output logic [1:0]  fw_eof_kind,
  output logic        fw_err,
  output logic [1:0]  ev_r_rdy,
  output logic        ev_bb_scs,
  output logic        ev_bb_scr,
  output logic [1:0]  ev_other_os,
  output logic        busy
);

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        two;
    logic        sof;
    logic        eof;
    logic [1:0]  kind;
    logic        err;
  } beat_t;

  // a frame's last beat from the words held so far; a frame without words gets a
  // dummy word and is marked as an error
  function automatic beat_t last_beat(
    input logic [1:0]  count,
    input logic [31:0] word0,
    input logic [31:0] word1,
    input logic        first,
    input logic [1:0]  kind,
    input logic        err
  );
    beat_t beat;
    beat.valid = 1'b1;
    beat.data = {word1, word0};
    beat.two = (count == 2'd2);
    beat.sof = first;
    beat.eof = 1'b1;
    beat.kind = kind;
    beat.err = err | (count == 2'd0);
    return beat;
  endfunction

  logic        in_frame;
  logic [7:0]  length;
  logic [1:0]  held_count;
  logic [31:0] held_word0;
  logic [31:0] held_word1;
  logic        held_first;
  logic        pending;
  logic        pending_sof;
  logic [1:0]  pending_kind;
  logic        pending_err;

  logic [1:0]  half_data;
  logic [1:0]  half_sof;
  logic [1:0]  half_eof;
  logic [1:0]  half_r_rdy;
  logic [1:0]  half_bb_scs;
  logic [1:0]  half_bb_scr;
  logic [1:0]  half_other;
  logic [1:0]  half_break;
  logic [1:0]  eof_kind [2];

  beat_t       slot_a;
  beat_t       slot_b;
  logic        next_in_frame;
  logic [7:0]  next_length;
  logic [1:0]  next_count;
  logic [31:0] next_word0;
  logic [31:0] next_word1;
  logic        next_first;

  // ordered-set classes of each half
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [3:0] code;
      logic       os;
      code = word_data[32*h +: 4];
      os = word_valid & word_ctl[h];
      half_data[h] = word_valid & ~word_ctl[h];
      half_sof[h] = os & (code == OS_CLASS_SOF);
      half_eof[h] = os & (code == OS_CLASS_EOFN || code == OS_CLASS_EOFT || code == OS_CLASS_EOFA);
      half_r_rdy[h] = os & (code == OS_CLASS_R_RDY);
      half_bb_scs[h] = os & (code == OS_CLASS_BB_SCS);
      half_bb_scr[h] = os & (code == OS_CLASS_BB_SCR);
      half_other[h] = os & (code == OS_CLASS_OTHER);
      half_break[h] = os & (code == OS_CLASS_IDLE || code == OS_CLASS_OTHER);
      if (code == OS_CLASS_EOFA) begin
        eof_kind[h] = EOF_KIND_A;
      end else if (code == OS_CLASS_EOFT) begin
        eof_kind[h] = EOF_KIND_T;
      end else begin
        eof_kind[h] = EOF_KIND_N;
      end
    end
  end

  // frame words are paired as they arrive, and a pair goes out once the next half
  // shows whether it ended the frame. two beats can fall due in one cycle (a held
  // pair, then a last word and its EOF), so the second one waits in the holding
  // registers as the pending beat and leaves in the next cycle.
  always_comb begin
    logic        frame;
    logic [7:0]  words;
    logic [1:0]  count;
    logic [31:0] word0;
    logic [31:0] word1;
    logic        first;
    beat_t       emit;

    frame = in_frame;
    words = length;
    count = held_count;
    word0 = held_word0;
    word1 = held_word1;
    first = held_first;
    slot_a = '0;
    slot_b = '0;

    if (pending) begin
      slot_a = last_beat(2'd1, held_word0, held_word1, pending_sof, pending_kind, pending_err);
      count = 2'd0;
    end

    for (int h = 0; h < 2; h++) begin
      emit = '0;
      if (half_data[h] && frame) begin
        if (words == 8'(RX_FRAME_WORDS_MAX)) begin
          emit = last_beat(count, word0, word1, first, EOF_KIND_A, 1'b1);
          frame = 1'b0;
          count = 2'd0;
        end else if (count == 2'd2) begin
          emit = last_beat(count, word0, word1, first, EOF_KIND_N, 1'b0);
          emit.eof = 1'b0;
          first = 1'b0;
          word0 = word_data[32*h +: 32];
          count = 2'd1;
          words = words + 8'd1;
        end else if (count == 2'd1) begin
          word1 = word_data[32*h +: 32];
          count = 2'd2;
          words = words + 8'd1;
        end else begin
          word0 = word_data[32*h +: 32];
          count = 2'd1;
          words = words + 8'd1;
        end
      end else if (half_sof[h]) begin
        if (frame) begin
          emit = last_beat(count, word0, word1, first, EOF_KIND_A, 1'b1);
        end
        frame = 1'b1;
        words = 8'd0;
        count = 2'd0;
        first = 1'b1;
      end else if (half_eof[h] && frame) begin
        emit = last_beat(count, word0, word1, first, eof_kind[h], 1'b0);
        frame = 1'b0;
        count = 2'd0;
      end else if (half_break[h] && frame) begin
        emit = last_beat(count, word0, word1, first, EOF_KIND_A, 1'b1);
        frame = 1'b0;
        count = 2'd0;
      end

      // a third beat in one cycle only comes from empty frames and is lost
      if (emit.valid && !slot_a.valid) begin
        slot_a = emit;
      end else if (emit.valid && !slot_b.valid) begin
        slot_b = emit;
      end
    end

    next_in_frame = frame;
    next_length = words;
    next_count = count;
    next_word0 = word0;
    next_word1 = word1;
    next_first = first;
    if (slot_b.valid) begin
      next_word0 = slot_b.data[31:0];
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      held_count <= 2'd0;
      pending <= 1'b0;
    end else begin
      in_frame <= next_in_frame;
      held_count <= next_count;
      pending <= slot_b.valid;
    end
  end

  always_ff @(posedge clk) begin
    length <= next_length;
    held_word0 <= next_word0;
    held_word1 <= next_word1;
    held_first <= next_first;
    pending_sof <= slot_b.sof;
    pending_kind <= slot_b.kind;
    pending_err <= slot_b.err;
  end

  // outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      fw_valid <= 1'b0;
      ev_r_rdy <= 2'd0;
      ev_bb_scs <= 1'b0;
      ev_bb_scr <= 1'b0;
      ev_other_os <= 2'd0;
    end else begin
      fw_valid <= slot_a.valid;
      ev_r_rdy <= half_r_rdy;
      ev_bb_scs <= |half_bb_scs;
      ev_bb_scr <= |half_bb_scr;
      ev_other_os <= half_other;
    end
  end

  always_ff @(posedge clk) begin
    fw_data <= slot_a.data;
    fw_two <= slot_a.two;
    fw_sof <= slot_a.sof;
    fw_eof <= slot_a.eof;
    fw_eof_kind <= slot_a.kind;
    fw_err <= slot_a.err;
  end

  assign busy = in_frame | pending | fw_valid | (|ev_r_rdy) | ev_bb_scs | ev_bb_scr | (|ev_other_os);

  pending_single: assert property (@(posedge clk) disable iff (rst) !slot_b.valid || (!slot_b.two && slot_b.eof));

endmodule
