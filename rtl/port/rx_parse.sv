module rx_parse
  import fcb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rx_rst,

  input  logic                      fifo_pending,
  input  logic                      decode_busy,
  input  logic                      crc_busy,
  output logic                      rx_clock_enable,

  input  logic                      fw_valid,
  input  logic [63:0]               fw_data,
  input  logic                      fw_two,
  input  logic                      fw_sof,
  input  logic                      fw_eof,
  input  logic [1:0]                fw_eof_kind,
  input  logic                      fw_err,
  input  logic                      crc_done,
  input  logic                      crc_ok,

  input  logic [NPORT_ID_WIDTH-1:0] port_id,
  input  logic                      ctrl_enable,
  output logic                      match_req,
  output logic [NPORT_ID_WIDTH-1:0] match_sid,
  input  logic                      match_hit,
  input  logic [LOGIN_WIDTH-1:0]    match_index,

  output logic                      pw_frame_start,
  output logic                      pw_valid,
  output logic [63:0]               pw_data,
  output logic                      pw_two,
  output logic                      pw_last,
  output logic                      pw_frame_drop,
  input  logic [2:0]                start_slot,
  input  logic                      start_has_slot,
  input  logic                      frame_overrun,

  output logic                      desc_push,
  output logic [RXD_WIDTH-1:0]      desc_data,
  output logic                      desc_pending,
  output logic                      desc_has_slot,
  input  logic                      desc_ready,
  output logic                      desc_resolve,
  output logic [STATUS_WIDTH-1:0]   desc_status,
  output logic                      slot_drop,
  output logic [2:0]                slot_drop_id,

  output logic                      alloc,
  input  logic [RXID_WIDTH-1:0]     alloc_id,
  input  logic                      alloc_ok,
  input  logic                      pool_empty,
  output logic [RXID_WIDTH-1:0]     query_id,
  input  logic                      query_hit,

  output logic                      rx_ctx_req,
  input  logic                      rx_ctx_ack,
  output logic [1:0]                rx_ctx_kind,
  output logic [RXID_WIDTH-1:0]     rx_ctx_rxid,
  output logic [SEQ_WIDTH-1:0]      rx_ctx_seq,
  output logic [31:0]               rx_ctx_param,
  output logic [9:0]                rx_ctx_bytes,
  input  logic                      rx_ctx_done,
  input  logic [STATUS_WIDTH-1:0]   rx_ctx_status,

  output logic                      tag_req,
  output logic                      tag_we,
  output logic [RXID_WIDTH-1:0]     tag_addr,
  output logic [TAG_WIDTH-1:0]      tag_wdata,
  input  logic                      tag_ack,
  input  logic                      tag_rvalid,
  input  logic [TAG_WIDTH-1:0]      tag_rdata,

  input  logic                      tag_inv_req,
  input  logic [RXID_WIDTH-1:0]     tag_inv_rxid,
  output logic                      tag_inv_ack,

  output logic                      reject_push,
  output logic [LOGIN_WIDTH-1:0]    reject_login,
  output logic [15:0]               reject_ox_id,
  output logic [15:0]               reject_rx_id,
  input  logic                      reject_full,

  output logic                      frame_rx,
  output logic [COUNTERS-1:0]       count_rx,
  output logic [COUNTERS-1:0]       count_check
);

  localparam int INFLIGHT_DEPTH = 2;
  localparam int SEARCH_DEPTH = 2;
  localparam int RECORDS = RX_SLOTS;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_CMD = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_ABTS = 2'd3;

  // classification known before dispatch, in the order of its rules
  typedef enum logic [2:0] {
    CHECK_PASS,
    CHECK_RXID_HIGH,
    CHECK_NOT_LOGGED_IN,
    CHECK_OTHER,
    CHECK_CRC_ERR,
    CHECK_FRAME_ERR
  } check_t;

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_CMD_ALLOC,
    DISPATCH_CMD_TAG,
    DISPATCH_ABTS_READ,
    DISPATCH_ABTS_WAIT,
    DISPATCH_CTX,
    DISPATCH_VERDICT
  } dispatch_state_t;

  typedef enum logic [1:0] {
    SEARCH_SCAN,
    SEARCH_WAIT,
    SEARCH_HIT,
    SEARCH_MISS
  } search_state_t;

  // One frame that holds a receive slot. seq holds the queue of a command and the whole RX_ID of an
  // abort, and bit 0 of param holds the dir of a command.
  typedef struct packed {
    check_t check;
    logic [1:0] kind;
    logic [LOGIN_WIDTH-1:0] login;
    logic [15:0] ox_id;
    logic [RXID_WIDTH-1:0] rx_id;
    logic [SEQ_WIDTH-1:0] seq;
    logic [OFFSET_WIDTH-1:0] param;
    logic param_high;
    logic [7:0] words;
    logic [2:0] slot;
  } record_t;

  // a ring of records in arrival order, one per slot, one field array each
  check_t [RECORDS-1:0] record_check;
  logic [RECORDS-1:0][1:0] record_kind;
  logic [RECORDS-1:0][LOGIN_WIDTH-1:0] record_login;
  logic [RECORDS-1:0][15:0] record_ox_id;
  logic [RECORDS-1:0][RXID_WIDTH-1:0] record_rx_id;
  logic [RECORDS-1:0][SEQ_WIDTH-1:0] record_seq;
  logic [RECORDS-1:0][OFFSET_WIDTH-1:0] record_param;
  logic [RECORDS-1:0] record_param_high;
  logic [RECORDS-1:0][7:0] record_words;
  logic [RECORDS-1:0][2:0] record_slot;
  logic [1:0] capture_kind;
  logic [7:0] capture_words;
  logic [OFFSET_WIDTH-1:0] capture_param;
  record_t head;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] capture_pointer;
  logic [3:0] record_count;
  logic capture_valid;

  // checks of the frame in capture, folded into its record's check at the EOF
  logic capture_other;
  logic capture_hit;
  logic capture_high;
  check_t ending_check;

  logic frame_open;
  logic [1:0] beat;
  logic match_pending;
  logic [1:0] crc_stage_valid;
  logic [2:0] crc_pointer;
  logic crc_start;

  logic sof_beat;
  logic frame_beat;
  logic close_old;
  logic start;
  logic start_end;
  logic frame_end;
  logic frame_end_error;
  logic [2:0] ending_pointer;
  logic ending_recorded;
  logic payload_beat;
  logic [1:0] payload_words;
  logic [1:0] r_ctl_kind;
  logic type_ok;
  logic start_recorded;

  dispatch_state_t dispatch_state;
  logic from_search;
  logic head_waiting;
  logic head_done;
  logic ctx_ready;
  logic pop_record;
  logic drop;
  logic [COUNTERS-1:0] drop_count;
  logic head_known;
  logic head_unassigned;
  logic query_hit_q;
  logic head_stable;
  logic abts_entry_match;
  logic abort_verdict;
  logic no_exchange;
  logic no_exchange_search;

  logic [INFLIGHT_DEPTH-1:0][1:0] inflight_kind;
  logic [1:0] inflight_count;
  logic inflight_push;
  logic [1:0] done_kind;

  logic [1:0] search_count;
  logic [SEARCH_DEPTH-1:0][15:0] search_ox_id;
  logic [SEARCH_DEPTH-1:0][LOGIN_WIDTH-1:0] search_login;
  logic [RXID_WIDTH-1:0] search_index;
  search_state_t search_state;
  logic search_push;
  logic search_pop;
  logic search_entry_match;
  logic search_take;
  logic search_miss;
  logic search_cancel;

  logic tag_ack_q;
  logic tag_rvalid_q;
  logic tag_valid_q;
  logic [15:0] tag_ox_id_q;
  logic [LOGIN_WIDTH-1:0] tag_login_q;

  logic read_busy;
  logic read_direct;
  logic pin_free;
  logic load_inv;
  logic load_cmd;
  logic load_direct;
  logic load_search;
  tag_entry_t cmd_entry;
  rx_desc_t descriptor;

  logic busy;

  // frame boundaries on the word stream
  assign sof_beat = fw_valid && fw_sof && !rx_rst;
  assign frame_beat = fw_valid && !fw_sof && frame_open && !rx_rst;
  assign close_old = sof_beat && frame_open;
  assign start = sof_beat && !(frame_open && fw_eof);
  assign start_end = start && fw_eof;
  assign start_recorded = start_has_slot;
  assign frame_end = close_old || start_end || (frame_beat && (fw_eof || fw_err));
  assign frame_end_error = close_old || start_end || fw_err
      || (fw_eof_kind == EOF_KIND_A) || (beat != 2'd3);
  assign ending_pointer = start_end ? write_pointer : capture_pointer;
  assign ending_recorded = start_end ? start_recorded : capture_valid;
  assign payload_beat = frame_beat && (beat == 2'd3);
  assign payload_words = fw_eof ? {1'b0, fw_two} : 2'd2;

  // header words 0 and 2
  always_comb begin
    case (fw_data[31:24])
      R_CTL_CMD: r_ctl_kind = KIND_CMD;
      R_CTL_DATA: r_ctl_kind = KIND_DATA;
      R_CTL_ABTS: r_ctl_kind = KIND_ABTS;
      default: r_ctl_kind = KIND_NONE;
    endcase
    case (capture_kind)
      KIND_CMD, KIND_DATA: type_ok = fw_data[31:24] == TYPE_FCP;
      KIND_ABTS: type_ok = fw_data[31:24] == TYPE_BLS;
      default: type_ok = 1'b0;
    endcase
  end

  // payload to the packer in stream byte order
  assign pw_frame_start = start;
  assign pw_valid = payload_beat && (!fw_eof || fw_two);
  assign pw_two = !fw_eof;
  assign pw_last = start_end || (frame_beat && (fw_eof || fw_err));
  assign pw_frame_drop = frame_end && !ending_recorded;
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pw_data[8 * b +: 8] = fw_data[8 * (b - 2 * (b % 4) + 3) +: 8];
    end
  end

  assign match_req = start;
  assign match_sid = fw_data[32 +: NPORT_ID_WIDTH];

  assign frame_rx = frame_end;

  always_ff @(posedge clk) begin
    if (rst || rx_rst) begin
      frame_open <= 1'b0;
      capture_valid <= 1'b0;
      beat <= '0;
      match_pending <= 1'b0;
    end else begin
      if (frame_beat && (beat != 2'd3)) begin
        beat <= beat + 2'd1;
      end
      if (frame_end) begin
        frame_open <= 1'b0;
        capture_valid <= 1'b0;
      end
      if (start && !start_end) begin
        frame_open <= 1'b1;
        capture_valid <= start_recorded;
        beat <= 2'd1;
      end
      match_pending <= start && start_recorded;
    end
  end

  // The CRC verdict of a frame whose EOF was taken arrives two cycles later, and a receive reset in
  // between must not lose it, so the stage is cleared by the core reset alone.
  assign crc_start = frame_beat && fw_eof && !frame_end_error && capture_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_stage_valid <= '0;
    end else begin
      crc_stage_valid <= {crc_stage_valid[0], crc_start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      capture_pointer <= write_pointer;
    end
    if (crc_start) begin
      crc_pointer <= capture_pointer;
    end
  end

  // frame records
  always_comb begin
    head.check = check_t'(record_check[read_pointer]);
    head.kind = record_kind[read_pointer];
    head.login = record_login[read_pointer];
    head.ox_id = record_ox_id[read_pointer];
    head.rx_id = record_rx_id[read_pointer];
    head.seq = record_seq[read_pointer];
    head.param = record_param[read_pointer];
    head.param_high = record_param_high[read_pointer];
    head.words = record_words[read_pointer];
    head.slot = record_slot[read_pointer];
  end

  assign capture_kind = record_kind[capture_pointer];
  assign capture_words = record_words[capture_pointer];
  assign capture_param = record_param[capture_pointer];

  // the head is done once it is neither in capture nor waiting for its crc
  assign head_waiting = (capture_valid && (capture_pointer == read_pointer))
      || ((crc_stage_valid != 2'b00) && (crc_pointer == read_pointer));
  assign head_done = (record_count != 4'd0) && !head_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      record_count <= '0;
    end else begin
      if (start && start_recorded) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop_record) begin
        read_pointer <= read_pointer + 3'd1;
      end
      record_count <= record_count + 4'(start && start_recorded) - 4'(pop_record)
          - 4'(rx_rst && capture_valid);

      // a receive reset drops the frame in capture and gives back its record
      if (rx_rst && capture_valid) begin
        write_pointer <= capture_pointer;
      end
    end
  end

  always_comb begin
    if (frame_end_error) begin
      ending_check = CHECK_FRAME_ERR;
    end else if (capture_other || frame_overrun) begin
      ending_check = CHECK_OTHER;
    end else if (!capture_hit) begin
      ending_check = CHECK_NOT_LOGGED_IN;
    end else if (capture_high) begin
      ending_check = CHECK_RXID_HIGH;
    end else begin
      ending_check = CHECK_PASS;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      capture_other <= fw_data[23:0] != port_id;
    end
    if (match_pending) begin
      capture_hit <= match_hit;
    end
    if (frame_beat && (beat == 2'd1) && (!type_ok || (fw_data[55:48] != 8'h00))) begin
      capture_other <= 1'b1;
    end
    if (frame_beat && (beat == 2'd2)) begin
      capture_high <= fw_data[15:8] != 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (start && start_recorded) begin
      record_kind[write_pointer] <= r_ctl_kind;
      record_words[write_pointer] <= '0;
      record_slot[write_pointer] <= start_slot;
    end

    if (match_pending) begin
      record_login[capture_pointer] <= match_index;
    end

    if (frame_beat && capture_valid) begin
      case (beat)
        2'd1: begin
          record_seq[capture_pointer] <= fw_data[47:32];
        end
        2'd2: begin
          record_ox_id[capture_pointer] <= fw_data[31:16];
          record_rx_id[capture_pointer] <= fw_data[7:0];
          record_param[capture_pointer] <= fw_data[32 +: OFFSET_WIDTH];
          record_param_high[capture_pointer] <= fw_data[63:56] != 8'h00;
          if (capture_kind == KIND_ABTS) begin
            record_seq[capture_pointer] <= fw_data[15:0];
          end
        end
        default: begin
          record_words[capture_pointer] <= capture_words + 8'(payload_words);
          if (capture_kind == KIND_CMD) begin
            if (capture_words == 8'd0) begin
              record_param[capture_pointer] <= {capture_param[OFFSET_WIDTH-1:1], fw_data[48]};
            end
            if (capture_words == 8'd2) begin
              record_seq[capture_pointer] <= fw_data[47:32];
            end
          end
        end
      endcase
    end

    if (frame_end && ending_recorded) begin
      record_check[ending_pointer] <= ending_check;
    end

    if (crc_stage_valid[1] && !(crc_done && crc_ok)) begin
      record_check[crc_pointer] <= CHECK_CRC_ERR;
    end

    if (alloc) begin
      record_rx_id[read_pointer] <= alloc_id;
    end
  end

  // dispatch of completed frames and search results; a finished search goes first
  assign search_take = (search_count != 2'd0) && (search_state == SEARCH_HIT) && ctx_ready;
  assign search_miss = (search_count != 2'd0) && (search_state == SEARCH_MISS);
  assign ctx_ready = desc_ready && (inflight_count != 2'(INFLIGHT_DEPTH));

  // The allocation map is looked up one cycle ahead, so a new head waits one
  // cycle after every pop before it is classified.
  assign query_id = head.rx_id;
  assign head_known = (head.check != CHECK_RXID_HIGH) && query_hit_q;
  assign head_unassigned = head.seq == RX_ID_UNASSIGNED;

  always_ff @(posedge clk) begin
    query_hit_q <= query_hit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_stable <= 1'b0;
    end else begin
      head_stable <= !pop_record;
    end
  end

  assign abts_entry_match = tag_valid_q && (tag_ox_id_q == head.ox_id)
      && (tag_login_q == head.login);

  // an abort holds its record or search entry until the context verdict
  assign abort_verdict = rx_ctx_done && (done_kind == RX_CTX_ABORT);

  always_comb begin
    drop = 1'b0;
    drop_count = '0;
    pop_record = 1'b0;
    search_push = 1'b0;
    search_pop = 1'b0;
    alloc = 1'b0;
    slot_drop = 1'b0;
    no_exchange = 1'b0;
    no_exchange_search = 1'b0;

    case (dispatch_state)
      DISPATCH_IDLE: begin
        if (search_miss) begin
          drop_count[CNT_ABORT_NOMATCH] = 1'b1;
          search_pop = 1'b1;
          no_exchange = 1'b1;
          no_exchange_search = 1'b1;
        end else if (head_done && head_stable && !search_take) begin
          if (head.check == CHECK_FRAME_ERR) begin
            drop = 1'b1;
            drop_count[CNT_FRAME_ERR] = 1'b1;
          end else if (head.check == CHECK_CRC_ERR) begin
            drop = 1'b1;
            drop_count[CNT_CRC_ERR] = 1'b1;
          end else if (head.check == CHECK_OTHER) begin
            drop = 1'b1;
            drop_count[CNT_OTHER] = 1'b1;
          end else if (head.check == CHECK_NOT_LOGGED_IN) begin
            drop = 1'b1;
            drop_count[CNT_NOT_LOGGED_IN] = 1'b1;
          end else if (!ctrl_enable) begin
            drop = 1'b1;
            drop_count[CNT_OTHER] = 1'b1;
          end else begin
            case (head.kind)
              KIND_CMD: begin
                if (head.words < 8'd4) begin
                  drop = 1'b1;
                  drop_count[CNT_FRAME_ERR] = 1'b1;
                end
              end
              KIND_DATA: begin
                if (!head_known) begin
                  drop = 1'b1;
                  drop_count[CNT_UNKNOWN_RXID] = 1'b1;
                end
              end
              default: begin
                if (head_unassigned) begin
                  if (search_count == 2'(SEARCH_DEPTH)) begin
                    drop = 1'b1;
                    drop_count[CNT_ABORT_NOMATCH] = 1'b1;
                  end else begin
                    search_push = 1'b1;
                    pop_record = 1'b1;
                    slot_drop = 1'b1;
                  end
                end else if (!head_known) begin
                  drop = 1'b1;
                  drop_count[CNT_ABORT_NOMATCH] = 1'b1;
                  no_exchange = 1'b1;
                end
              end
            endcase
          end
        end
      end
      DISPATCH_CMD_ALLOC: begin
        if (pool_empty) begin
          drop = 1'b1;
          drop_count[CNT_POOL_EMPTY] = 1'b1;
        end else begin
          alloc = load_cmd;
        end
      end
      DISPATCH_ABTS_WAIT: begin
        if (tag_rvalid_q && !abts_entry_match) begin
          drop = 1'b1;
          drop_count[CNT_ABORT_NOMATCH] = 1'b1;
          no_exchange = 1'b1;
        end
      end
      DISPATCH_CTX: begin
        pop_record = rx_ctx_ack && (rx_ctx_kind != RX_CTX_ABORT);
      end
      DISPATCH_VERDICT: begin
        if (abort_verdict) begin
          if (from_search) begin
            search_pop = 1'b1;
          end else begin
            pop_record = 1'b1;
            slot_drop = rx_ctx_status != STATUS_OK;
          end
          no_exchange = rx_ctx_status == STATUS_STATE;
          no_exchange_search = from_search;
        end
      end
      default: begin
      end
    endcase

    if (drop) begin
      pop_record = 1'b1;
      slot_drop = 1'b1;
    end
  end

  assign slot_drop_id = head.slot;
  assign count_check = drop_count;

  // An abort without an exchange is answered with a BA_RJT while the queue has room. One already
  // ABORTED gets no answer, because its BA_ACC is on the way.
  assign reject_push = no_exchange && !reject_full;
  assign reject_login = no_exchange_search ? search_login[0] : head.login;
  assign reject_ox_id = no_exchange_search ? search_ox_id[0] : head.ox_id;
  assign reject_rx_id = no_exchange_search ? RX_ID_UNASSIGNED : head.seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_state <= DISPATCH_IDLE;
      from_search <= 1'b0;
    end else begin
      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (search_take) begin
            dispatch_state <= DISPATCH_CTX;
            from_search <= 1'b1;
          end else if (head_done && head_stable && !search_miss && !drop && !pop_record) begin
            from_search <= 1'b0;
            case (head.kind)
              KIND_CMD: dispatch_state <= DISPATCH_CMD_ALLOC;
              KIND_DATA: begin
                if (ctx_ready) begin
                  dispatch_state <= DISPATCH_CTX;
                end
              end
              default: dispatch_state <= DISPATCH_ABTS_READ;
            endcase
          end
        end
        DISPATCH_CMD_ALLOC: begin
          if (drop) begin
            dispatch_state <= DISPATCH_IDLE;
          end else if (alloc) begin
            dispatch_state <= DISPATCH_CMD_TAG;
          end
        end
        DISPATCH_CMD_TAG: begin
          if (tag_ack_q) begin
            dispatch_state <= DISPATCH_CTX;
          end
        end
        DISPATCH_ABTS_READ: begin
          if (load_direct) begin
            dispatch_state <= DISPATCH_ABTS_WAIT;
          end
        end
        DISPATCH_ABTS_WAIT: begin
          if (tag_rvalid_q && abts_entry_match) begin
            dispatch_state <= DISPATCH_CTX;
          end else if (tag_rvalid_q) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
        DISPATCH_CTX: begin
          if (rx_ctx_ack && (rx_ctx_kind == RX_CTX_ABORT)) begin
            dispatch_state <= DISPATCH_VERDICT;
          end else if (rx_ctx_ack) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
        DISPATCH_VERDICT: begin
          if (abort_verdict) begin
            dispatch_state <= DISPATCH_IDLE;
          end
        end
        default: dispatch_state <= DISPATCH_IDLE;
      endcase
    end
  end

  // context request, held until rx_ctx_ack; both sources stay put while it waits
  assign rx_ctx_req = (dispatch_state == DISPATCH_CTX) && ctx_ready;
  assign rx_ctx_rxid = from_search ? search_index : head.rx_id;
  assign rx_ctx_seq = head.seq;
  assign rx_ctx_param = {7'b0, head.param_high, head.param};
  assign rx_ctx_bytes = {head.words, 2'b0};

  always_comb begin
    if (from_search) begin
      rx_ctx_kind = RX_CTX_ABORT;
    end else begin
      case (head.kind)
        KIND_CMD: rx_ctx_kind = RX_CTX_INIT;
        KIND_DATA: rx_ctx_kind = RX_CTX_DATA;
        default: rx_ctx_kind = RX_CTX_ABORT;
      endcase
    end
  end

  // descriptor, pushed when the context request is taken
  always_comb begin
    descriptor = '0;
    descriptor.ox_id = from_search ? search_ox_id[0] : head.ox_id;
    descriptor.rx_id = rx_ctx_rxid;
    descriptor.login = from_search ? search_login[0] : head.login;
    descriptor.slot = head.slot;
    if (!from_search && head.kind == KIND_CMD) begin
      descriptor.kind = IU_CMD;
      descriptor.queue_id = head.seq;
      descriptor.dir = head.param[0];
      descriptor.bytes = {head.words, 2'b0};
    end else if (!from_search && head.kind == KIND_DATA) begin
      descriptor.kind = IU_DATA;
      descriptor.bytes = {head.words, 2'b0};
      descriptor.offset = head.param;
    end else begin
      descriptor.kind = IU_ABORT;
    end
  end

  // An abort from a search gave its slot back when it was queued, and every other frame keeps its
  // slot until its descriptor is done with it.
  assign desc_push = rx_ctx_req && rx_ctx_ack;
  assign desc_data = descriptor;
  assign desc_pending = rx_ctx_kind != RX_CTX_INIT;
  assign desc_has_slot = !from_search;

  // context verdicts, in request order
  assign inflight_push = rx_ctx_req && rx_ctx_ack;
  assign done_kind = inflight_kind[0];
  assign desc_resolve = rx_ctx_done && (done_kind != RX_CTX_INIT);
  assign desc_status = rx_ctx_status;

  always_comb begin
    count_rx = '0;
    count_rx[CNT_FRAMES_RX] = frame_end;
    count_rx[CNT_OTHER] = frame_end && !ending_recorded;
    if (rx_ctx_done) begin
      if (done_kind == RX_CTX_DATA) begin
        count_rx[CNT_CTX_ERR] = rx_ctx_status != STATUS_OK;
      end
      if (done_kind == RX_CTX_ABORT) begin
        count_rx[CNT_ABORTS] = rx_ctx_status == STATUS_OK;
        count_rx[CNT_ABORT_NOMATCH] = rx_ctx_status != STATUS_OK;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_count <= '0;
    end else begin
      inflight_count <= inflight_count + 2'(inflight_push) - 2'(rx_ctx_done);
    end
  end

  always_ff @(posedge clk) begin
    if (rx_ctx_done) begin
      for (int i = 0; i < INFLIGHT_DEPTH - 1; i++) begin
        inflight_kind[i] <= inflight_kind[i + 1];
      end
    end
    if (inflight_push) begin
      inflight_kind[1'(inflight_count - 2'(rx_ctx_done))] <= rx_ctx_kind;
    end
  end

  // background search for an abort that names no RX_ID, lowest RX_ID first
  assign search_entry_match = tag_valid_q && (tag_ox_id_q == search_ox_id[0])
      && (tag_login_q == search_login[0]);

  // A hit whose RX_ID is invalidated before its abort is taken may meet the next exchange on that
  // RX_ID, so it turns into a miss. A hit already taken finds the exchange CLOSED.
  assign search_cancel = tag_inv_ack && (tag_addr == search_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      search_count <= '0;
      search_state <= SEARCH_SCAN;
      search_index <= '0;
    end else begin
      search_count <= search_count + 2'(search_push) - 2'(search_pop);
      if (search_pop) begin
        search_state <= SEARCH_SCAN;
        search_index <= '0;
      end else begin
        case (search_state)
          SEARCH_SCAN: begin
            if (load_search) begin
              search_state <= SEARCH_WAIT;
            end
          end
          SEARCH_WAIT: begin
            if (tag_rvalid_q && !read_direct) begin
              if (search_entry_match) begin
                search_state <= SEARCH_HIT;
              end else if (search_index == 8'hFF) begin
                search_state <= SEARCH_MISS;
              end else begin
                search_state <= SEARCH_SCAN;
                search_index <= search_index + 8'd1;
              end
            end
          end
          SEARCH_HIT: begin
            if (search_cancel) begin
              search_state <= SEARCH_MISS;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_pop) begin
      search_ox_id[0] <= search_ox_id[1];
      search_login[0] <= search_login[1];
    end
    if (search_push) begin
      search_ox_id[search_count[0]] <= head.ox_id;
      search_login[search_count[0]] <= head.login;
    end
  end

  // tag pins: invalidates first, then the command write, the abort read, the search read
  assign pin_free = !tag_req || tag_ack_q;
  assign load_inv = pin_free && tag_inv_req && !tag_inv_ack;
  assign load_cmd = pin_free && !tag_inv_req && (dispatch_state == DISPATCH_CMD_ALLOC)
      && alloc_ok && !pool_empty;
  assign load_direct = pin_free && !tag_inv_req && (dispatch_state == DISPATCH_ABTS_READ)
      && !read_busy;
  assign load_search = pin_free && !tag_inv_req && !load_cmd && !read_busy
      && (dispatch_state != DISPATCH_ABTS_READ) && (search_count != 2'd0)
      && (search_state == SEARCH_SCAN);

  // the invalidate is acknowledged once the top has granted it; only it writes an entry with valid 0
  assign tag_inv_ack = tag_ack_q && tag_we && !tag_wdata[38];

  always_comb begin
    cmd_entry.valid = 1'b1;
    cmd_entry.dir = head.param[0];
    cmd_entry.ox_id = head.ox_id;
    cmd_entry.login = head.login;
    cmd_entry.queue_id = head.seq;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_req <= 1'b0;
      tag_we <= 1'b0;
      tag_ack_q <= 1'b0;
      tag_rvalid_q <= 1'b0;
      read_busy <= 1'b0;
      read_direct <= 1'b0;
    end else begin
      tag_ack_q <= tag_ack;
      tag_rvalid_q <= tag_rvalid;
      if (load_inv || load_cmd || load_direct || load_search) begin
        tag_req <= 1'b1;
        tag_we <= load_inv || load_cmd;
      end else if (tag_ack_q) begin
        tag_req <= 1'b0;
      end
      if (load_direct || load_search) begin
        read_busy <= 1'b1;
        read_direct <= load_direct;
      end else if (tag_rvalid_q) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_valid_q <= tag_rdata[38];
    tag_ox_id_q <= tag_rdata[36:21];
    tag_login_q <= tag_rdata[20:16];
    if (load_inv) begin
      tag_addr <= tag_inv_rxid;
      tag_wdata <= '0;
    end else if (load_cmd) begin
      tag_addr <= alloc_id;
      tag_wdata <= cmd_entry;
    end else if (load_direct) begin
      tag_addr <= head.rx_id;
    end else if (load_search) begin
      tag_addr <= search_index;
    end
  end

  // Receive-path clock gate enable. Every pulse that leaves for the ungated
  // units comes from a cycle in which the gate is open, so it is seen once.
  assign busy = frame_open || (record_count != 4'd0)
      || (crc_stage_valid != 2'b00) || match_pending || (dispatch_state != DISPATCH_IDLE)
      || (inflight_count != 2'd0) || (search_count != 2'd0) || tag_req || read_busy;
  assign rx_clock_enable = busy || fifo_pending || decode_busy || crc_busy || tag_inv_req
      || rst || rx_rst;

  // a frame with a slot always finds a record, because every record holds a slot
  record_with_slot: assert property (@(posedge clk) disable iff (rst)
    !(start && start_recorded) || (record_count != 4'(RECORDS)));

endmodule
