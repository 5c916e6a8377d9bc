module stream_in
  import fcb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  input  logic [BANK_WIDTH-1:0]     s_axis_tdata,
  input  logic [1:0]                s_axis_tdest,
  input  logic                      s_axis_tlast,
  input  logic                      s_axis_tvalid,
  input  logic                      s_axis_tuser,
  output logic                      s_axis_tready,

  output logic [3:0]                push,
  output logic [BANK_WIDTH-1:0]     push_data,
  output logic                      push_header,
  output logic                      push_last,
  input  logic [3:0]                room,
  output logic [3:0]                drop_credit,
  output logic [3:0]                close,
  output logic                      close_quiet,
  input  logic [3:0]                tx_reset,

  output logic                      lookup_req,
  output logic [TAG_ADDR_WIDTH-1:0] lookup_addr,
  input  logic                      lookup_grant,
  input  logic                      lookup_rvalid,
  input  logic                      lookup_rvalid_next,
  input  logic [TAG_WIDTH-1:0]      lookup_rdata,

  output logic                      cfg_req,
  output logic [102:0]              cfg_data,
  input  logic                      cfg_accept,

  input  logic                      sweep_busy,
  input  logic                      restart_wait,
  output logic                      invalid_tag,
  output logic                      malformed
);

  localparam logic [1:0] DEST_IDLE = 2'd0;
  localparam logic [1:0] DEST_PASS = 2'd1;
  localparam logic [1:0] DEST_DROP = 2'd2;
  localparam logic [1:0] DEST_QUIET = 2'd3;

  logic in_clk;
  logic hold_next;
  logic in_valid;
  logic in_fresh;
  logic [BANK_WIDTH-1:0] in_data;
  logic [1:0] in_dest;
  logic in_last;
  logic in_user;
  logic in_cfg;
  logic in_well_formed;
  logic [3:0][1:0] dest_state;
  logic [1:0] state;
  logic cfg_open;
  logic header_reset;
  logic target_room;
  logic target_reset;
  logic lookup_wait;

  logic [3:0] kind;
  logic [3:0] op;
  logic [11:0] bytes;
  logic whole_words;
  logic offset_clear;
  logic burst_clear;
  logic burst_set;
  logic well_formed;
  tag_entry_t entry;

  logic is_cfg;
  logic cfg_good;
  logic cfg_tail;
  logic is_lookup;
  logic advance;
  logic pass;
  logic discard_credit;
  logic close_open;
  logic [1:0] next_state;

  // Input register. tready is a flop, set for a cycle in which the register will be empty or will
  // pass its beat on. A payload beat always leaves at once, and a header leaves in the cycle in
  // which its lookup returns, so only a header or CFG beat that stays holds tready low. The flop
  // rather than the reset net clears tready, so it falls at the first clock edge of a core reset
  // and rises a cycle after the sweep.
  assign hold_next = s_axis_tready ? (s_axis_tvalid && s_axis_tuser) : (in_valid && !advance && !lookup_rvalid_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !sweep_busy && !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
    end else begin
      if (s_axis_tready) begin
        in_valid <= s_axis_tvalid;
      end else if (advance) begin
        in_valid <= 1'b0;
      end
      in_fresh <= s_axis_tready && s_axis_tvalid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (s_axis_tready || rst),
    .test_enable (test_mode),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= s_axis_tdata;
    in_dest <= s_axis_tdest;
    in_last <= s_axis_tlast;
    in_user <= s_axis_tuser;
    in_cfg <= kind == IN_CFG;
    in_well_formed <= well_formed;
  end

  // header checks ahead of the input register, which keeps them off the tready path
  assign kind = s_axis_tdata[3:0];
  assign op = s_axis_tdata[11:8];
  assign bytes = s_axis_tdata[43:32];
  assign whole_words = bytes[1:0] == 2'd0;
  assign offset_clear = s_axis_tdata[95:88] == 8'd0;
  assign burst_clear = s_axis_tdata[127:116] == 12'd0;
  assign burst_set = s_axis_tdata[115:96] != 20'd0;

  always_comb begin
    case (kind)
      IN_DATA:     well_formed = (bytes != 12'd0) && (bytes <= 12'(TX_PAYLOAD_BYTES_MAX)) && whole_words && offset_clear;
      IN_XFER_RDY: well_formed = (bytes == 12'd0) && offset_clear && burst_clear && burst_set;
      IN_RSP:      well_formed = (bytes != 12'd0) && (bytes <= 12'(RX_PAYLOAD_BYTES_MAX)) && whole_words;
      IN_BA_ACC:   well_formed = bytes == 12'd0;
      IN_CFG:      well_formed = (op == CFG_OP_WRITE) || (op == CFG_OP_READ) || (op == CFG_OP_RESTART_ACK);
      default:     well_formed = 1'b0;
    endcase
  end

  // transmit reset of the beat's port. the partition registers its pin, so in the
  // beat's first cycle here the pin shows the clear as it stood at the edge that took
  // the beat. a header keeps that value until its lookup returns
  assign target_reset = tx_reset[in_dest];

  always_ff @(posedge clk) begin
    if (in_fresh) begin
      header_reset <= target_reset;
    end
  end

  assign is_cfg = in_user && in_cfg;
  assign cfg_good = in_well_formed && in_last;
  assign cfg_tail = cfg_open && !in_user;
  assign is_lookup = in_user && !in_cfg && !restart_wait;
  assign state = dest_state[in_dest];
  assign target_room = room[in_dest];
  assign entry = lookup_rdata;

  // tag lookup; a header that can pass needs room for itself in the port's entries
  assign lookup_req = in_valid && is_lookup && !lookup_wait && (target_room || (header_reset && !in_fresh) || !in_well_formed);
  assign lookup_addr = {1'(CHANNEL), in_dest, in_data[15:8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_wait <= 1'b0;
    end else if (lookup_req && lookup_grant) begin
      lookup_wait <= 1'b1;
    end else if (lookup_rvalid) begin
      lookup_wait <= 1'b0;
    end
  end

  assign cfg_req = in_valid && is_cfg && cfg_good;
  assign cfg_data = in_data[102:0];

  // beat disposition
  always_comb begin
    advance = 1'b0;
    pass = 1'b0;
    discard_credit = 1'b0;
    close_open = 1'b0;
    close_quiet = 1'b0;
    invalid_tag = 1'b0;
    malformed = 1'b0;
    next_state = state;
    if (in_valid) begin
      if (cfg_tail) begin
        advance = 1'b1;
      end else if (is_cfg) begin
        advance = !cfg_good || cfg_accept;
        malformed = !cfg_good;
      end else if (restart_wait) begin
        advance = 1'b1;
        next_state = in_last ? DEST_IDLE : DEST_QUIET;
      end else if (in_user) begin
        // a header judged after its lookup; one that arrived before the previous
        // packet's tlast and does not pass ends that packet here
        if (lookup_rvalid) begin
          advance = 1'b1;
          close_open = state == DEST_PASS;
          next_state = in_last ? DEST_IDLE : DEST_DROP;
          if (header_reset) begin
            discard_credit = 1'b1;
          end else if (!entry.valid) begin
            discard_credit = 1'b1;
            invalid_tag = 1'b1;
          end else if (!in_well_formed) begin
            discard_credit = 1'b1;
            malformed = 1'b1;
          end else begin
            pass = 1'b1;
            close_open = 1'b0;
            next_state = in_last ? DEST_IDLE : DEST_PASS;
          end
        end
      end else begin
        advance = 1'b1;
        case (state)
          // a beat beyond the sender's credits finds no room and is lost, which keeps
          // the holding entries off the tready path
          DEST_PASS: begin
            if (target_reset) begin
              discard_credit = 1'b1;
              close_open = 1'b1;
              close_quiet = 1'b1;
              next_state = in_last ? DEST_IDLE : DEST_DROP;
            end else begin
              pass = target_room;
              next_state = in_last ? DEST_IDLE : DEST_PASS;
            end
          end
          DEST_DROP: begin
            discard_credit = 1'b1;
            next_state = in_last ? DEST_IDLE : DEST_DROP;
          end
          DEST_QUIET: begin
            next_state = in_last ? DEST_IDLE : DEST_QUIET;
          end
          default: begin
            discard_credit = 1'b1;
            malformed = !target_reset;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dest_state <= '0;
      cfg_open <= 1'b0;
    end else if (advance) begin
      dest_state[in_dest] <= next_state;
      cfg_open <= (in_user ? in_cfg : cfg_open) && !in_last;
    end
  end

  // steering into the port's holding entries; headers carry the entry's ox_id and login
  assign push = pass ? (4'b0001 << in_dest) : 4'd0;
  assign drop_credit = discard_credit ? (4'b0001 << in_dest) : 4'd0;
  assign close = close_open ? (4'b0001 << in_dest) : 4'd0;
  assign push_header = in_user;
  assign push_last = in_last;

  always_comb begin
    push_data = in_data;
    if (in_user) begin
      push_data[148:133] = entry.ox_id;
      push_data[132:128] = entry.login;
    end
  end

  ready_only_when_free: assert property (@(posedge clk) disable iff (rst)
    !s_axis_tready || !in_valid || advance);

endmodule
