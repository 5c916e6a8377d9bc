module rx_pack
  import fcb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rx_rst,

  input  logic                  pw_frame_start,
  input  logic                  pw_valid,
  input  logic [63:0]           pw_data,
  input  logic                  pw_two,
  input  logic                  pw_last,
  input  logic                  pw_frame_drop,
  output logic [2:0]            start_slot,
  output logic                  start_has_slot,
  output logic                  frame_overrun,

  input  logic                  desc_push,
  input  logic [RXD_WIDTH-1:0]  desc_data,
  input  logic                  desc_pending,
  input  logic                  desc_has_slot,
  output logic                  desc_ready,
  input  logic                  desc_resolve,
  input  logic [3:0]            desc_status,
  input  logic                  slot_drop,
  input  logic [2:0]            slot_drop_id,

  output logic                  rxb_wvalid,
  output logic [6:0]            rxb_waddr,
  output logic [BANK_WIDTH-1:0] rxb_wdata,
  input  logic                  rxb_wack,
  input  logic                  rxb_free,
  input  logic [2:0]            rxb_free_slot,

  output logic                  rxd_valid,
  output logic [RXD_WIDTH-1:0]  rxd_data,
  input  logic                  rxd_take,

  output logic                  slot_freed,
  output logic [3:0]            slots_used
);

  localparam int QUEUE_DEPTH = 3;

  // queued descriptor, packed: payload length in words, queue or offset in aux
  typedef struct packed {
    logic [15:0] ox_id;
    logic [OFFSET_WIDTH-1:0] aux;
    logic [2:0] kind;
    logic [2:0] status;
    logic [2:0] slot;
    logic has_slot;
    logic [7:0] words;
    logic [RXID_WIDTH-1:0] rx_id;
    logic dir;
    logic [LOGIN_WIDTH-1:0] login;
    logic pending;
  } entry_t;

  localparam logic [2:0] KIND_VOID = 3'd0;

  logic rxb_wack_q;
  logic rxb_free_q;
  logic [2:0] rxb_free_slot_q;
  logic rxd_take_q;

  logic [RX_SLOTS-1:0] slot_busy;
  logic [2:0] lowest_free_slot;
  logic any_free_slot;

  logic open;
  logic has_slot;
  logic overrun;
  logic [2:0] slot;
  logic [1:0] lane;
  logic [3:0] word;
  logic [3:0][63:0] lanes;

  logic lanes_free;
  logic pin_free;
  logic lane_in;
  logic lane_blocked;
  logic load_frame;
  logic load_flush;
  logic defer;
  logic overrun_now;
  logic flush_pending;
  logic [6:0] flush_address;
  logic [2:0] flush_lanes;
  logic [2:0] assemble_lanes;
  logic assemble_incoming;
  logic word_out;
  logic word_space;
  logic [63:0] pw_lane;
  logic [BANK_WIDTH-1:0] word_data;

  logic [QUEUE_DEPTH-1:0] entry_pending;
  logic [QUEUE_DEPTH-1:0][$bits(entry_t)-1:0] entries;
  logic [QUEUE_DEPTH-1:0][$bits(entry_t)-1:0] entries_next;
  entry_t head_entry;
  entry_t target_entry;
  entry_t resolved_entry;
  logic [1:0] count;
  logic [1:0] count_kept;
  entry_t incoming;
  rx_desc_t pushed;
  rx_desc_t head_desc;
  logic head_ready;
  logic head_has_slot;
  logic head_words_written;
  logic pop;
  logic load_pin;
  logic [1:0] resolve_index;
  logic resolve_found;
  logic rxd_held;
  logic [2:0] rxd_slot;
  logic header_freed;

  logic [RX_SLOTS-1:0] freed_map;
  logic [3:0] freed_events;
  logic [3:0] freed_events_q;
  logic [3:0] freed_owed;
  logic [4:0] freed_total;

  // pin registers for the pulses from the top
  always_ff @(posedge clk) begin
    if (rst) begin
      rxb_wack_q <= 1'b0;
      rxb_free_q <= 1'b0;
      rxd_take_q <= 1'b0;
    end else begin
      rxb_wack_q <= rxb_wack;
      rxb_free_q <= rxb_free;
      rxd_take_q <= rxd_take;
    end
  end

  always_ff @(posedge clk) begin
    rxb_free_slot_q <= rxb_free_slot;
  end

  // slot allocation, lowest free slot first
  always_comb begin
    lowest_free_slot = '0;
    for (int s = RX_SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        lowest_free_slot = 3'(s);
      end
    end
  end

  assign any_free_slot = !(&slot_busy);

  // Lane packing. A word that finds the pin register busy waits in the lanes, and the next
  // word's first lane enters in the cycle it leaves. At 64 bits a cycle the wait is one cycle,
  // because the bank's write slot comes once in four cycles at a fixed phase.
  assign word_space = !rxb_wvalid || rxb_wack_q;
  assign load_flush = flush_pending && word_space;
  assign lanes_free = !flush_pending || load_flush;
  assign pin_free = word_space && !flush_pending;
  assign lane_in = pw_valid && open && has_slot && !overrun && !pw_frame_start && lanes_free;
  assign lane_blocked = pw_valid && open && has_slot && !overrun && !pw_frame_start && !lanes_free;
  assign word_out = open && has_slot && !overrun && !pw_frame_start && lanes_free
      && ((lane_in && (lane == 2'd3)) || (pw_last && (pw_valid || (lane != 2'd0))));
  assign load_frame = word_out && pin_free;
  assign defer = word_out && !pin_free;
  assign overrun_now = lane_blocked;
  assign pw_lane = {pw_two ? pw_data[63:32] : 32'b0, pw_data[31:0]};
  assign assemble_lanes = flush_pending ? flush_lanes : {1'b0, lane};
  assign assemble_incoming = lane_in && !flush_pending;

  // bytes past the end of the frame's last word are written as zero
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < assemble_lanes) begin
        word_data[64 * j +: 64] = lanes[j];
      end else if (2'(j) == lane && assemble_incoming) begin
        word_data[64 * j +: 64] = pw_lane;
      end else begin
        word_data[64 * j +: 64] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rx_rst) begin
      open <= 1'b0;
      has_slot <= 1'b0;
      overrun <= 1'b0;
      lane <= '0;
      word <= '0;
    end else if (pw_frame_start) begin
      open <= !pw_last;
      has_slot <= any_free_slot;
      overrun <= 1'b0;
      lane <= '0;
      word <= '0;
    end else begin
      if (word_out) begin
        lane <= '0;
        word <= word + 4'd1;
      end else if (lane_in) begin
        lane <= lane + 2'd1;
      end
      if (overrun_now) begin
        overrun <= 1'b1;
      end
      if (pw_last) begin
        open <= 1'b0;
      end
    end
  end

  // a receive reset keeps a waiting word, which is written like the last word of a finished frame
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (defer) begin
      flush_pending <= 1'b1;
    end else if (load_flush) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_frame_start) begin
      slot <= lowest_free_slot;
    end
    if (lane_in) begin
      lanes[lane] <= pw_lane;
    end
    if (defer) begin
      flush_address <= {slot, word};
      flush_lanes <= {1'b0, lane} + 3'(lane_in);
    end
  end

  assign start_slot = lowest_free_slot;
  assign start_has_slot = any_free_slot;
  assign frame_overrun = overrun || overrun_now;

  // bank write pin register, held until rxb_wack
  always_ff @(posedge clk) begin
    if (rst) begin
      rxb_wvalid <= 1'b0;
    end else if (load_frame || load_flush) begin
      rxb_wvalid <= 1'b1;
    end else if (rxb_wack_q) begin
      rxb_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_frame || load_flush) begin
      rxb_waddr <= load_flush ? flush_address : {slot, word};
      rxb_wdata <= word_data;
    end
  end

  // descriptor queue
  assign pushed = desc_data;
  assign head_entry = entries[0];

  always_comb begin
    head_desc = '0;
    head_desc.ox_id = head_entry.ox_id;
    head_desc.kind = {1'b0, head_entry.kind};
    head_desc.status = {1'b0, head_entry.status};
    head_desc.slot = head_has_slot ? head_entry.slot : '0;
    head_desc.bytes = {head_entry.words, 2'b0};
    head_desc.rx_id = head_entry.rx_id;
    head_desc.dir = head_entry.dir;
    head_desc.login = head_entry.login;
    if (head_entry.kind == IU_CMD[2:0]) begin
      head_desc.queue_id = head_entry.aux[15:0];
    end
    if (head_entry.kind == IU_DATA[2:0]) begin
      head_desc.offset = head_entry.aux;
    end
  end

  always_comb begin
    incoming.ox_id = pushed.ox_id;
    incoming.aux = (pushed.kind == IU_CMD) ? {8'b0, pushed.queue_id} : pushed.offset;
    incoming.kind = pushed.kind[2:0];
    incoming.status = pushed.status[2:0];
    incoming.slot = pushed.slot;
    incoming.has_slot = desc_has_slot;
    incoming.words = pushed.bytes[9:2];
    incoming.rx_id = pushed.rx_id;
    incoming.dir = pushed.dir;
    incoming.login = pushed.login;
    incoming.pending = desc_pending;
  end

  // the oldest pending entry takes the context verdict; pending is bit 0 of an entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pending
    assign entry_pending[i] = (2'(i) < count) && entries[i][0];
  end

  always_comb begin
    resolve_found = |entry_pending;
    resolve_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (entry_pending[i]) begin
        resolve_index = 2'(i);
      end
    end
    target_entry = entries[resolve_index];
  end

  // A descriptor waits until the last word of its slot has left for the bank. ABORT and ERROR
  // descriptors carry no payload and show slot 0.
  assign head_has_slot = (head_entry.kind == IU_CMD[2:0]) || (head_entry.kind == IU_DATA[2:0]);
  assign head_words_written = !head_has_slot
      || !((rxb_wvalid && (rxb_waddr[6:4] == head_entry.slot))
        || (flush_pending && (flush_address[6:4] == head_entry.slot)));
  assign head_ready = (count != 2'd0) && !head_entry.pending && head_words_written;
  assign pop = head_ready && ((head_entry.kind == KIND_VOID) || !rxd_valid || rxd_take_q);
  assign load_pin = pop && (head_entry.kind != KIND_VOID);
  assign count_kept = count - 2'(pop);
  assign desc_ready = count != 2'(QUEUE_DEPTH);

  always_comb begin
    entries_next = entries;
    resolved_entry = target_entry;
    resolved_entry.pending = 1'b0;
    if (desc_status != STATUS_OK) begin
      if (target_entry.kind == IU_DATA[2:0]) begin
        resolved_entry.kind = IU_ERROR[2:0];
        resolved_entry.status = desc_status[2:0];
        resolved_entry.words = '0;
      end else begin
        resolved_entry.kind = KIND_VOID;
      end
    end
    if (desc_resolve && resolve_found) begin
      entries_next[resolve_index] = resolved_entry;
    end
    if (pop) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        entries_next[i] = entries_next[i + 1];
      end
    end
    if (desc_push) begin
      entries_next[count_kept] = incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_kept + 2'(desc_push);
    end
  end

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

  // descriptor pin register, held until rxd_take
  always_ff @(posedge clk) begin
    if (rst) begin
      rxd_valid <= 1'b0;
      rxd_held <= 1'b0;
    end else if (load_pin) begin
      rxd_valid <= 1'b1;
      rxd_held <= !head_has_slot && head_entry.has_slot;
    end else if (rxd_take_q) begin
      rxd_valid <= 1'b0;
      rxd_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pin) begin
      rxd_data <= head_desc;
      rxd_slot <= head_entry.slot;
    end
  end

  // An ABORT or ERROR descriptor keeps its frame's slot until the top takes it, so that the peer's
  // credit bounds the descriptors waiting behind a held channel.
  assign header_freed = rxd_take_q && rxd_held;

  // Slot map. A frame that found no slot owes its R_RDY at its end, and a receive reset frees the open
  // frame's slot without an R_RDY.
  always_comb begin
    freed_map = '0;
    if (rxb_free_q) begin
      freed_map[rxb_free_slot_q] = 1'b1;
    end
    if (slot_drop) begin
      freed_map[slot_drop_id] = 1'b1;
    end
    if (header_freed) begin
      freed_map[rxd_slot] = 1'b1;
    end
    if (rx_rst && open && has_slot) begin
      freed_map[slot] = 1'b1;
    end
    freed_events = {rxb_free_q, slot_drop, header_freed, pw_frame_drop};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_busy <= '0;
    end else if (pw_frame_start && !rx_rst && any_free_slot) begin
      slot_busy <= (slot_busy | (RX_SLOTS'(1) << lowest_free_slot)) & ~freed_map;
    end else begin
      slot_busy <= slot_busy & ~freed_map;
    end
  end

  // one slot_freed pulse per freed slot, spread over cycles when several meet
  assign freed_total = 5'(freed_owed) + 5'(freed_events_q[0]) + 5'(freed_events_q[1])
      + 5'(freed_events_q[2]) + 5'(freed_events_q[3]);

  always_ff @(posedge clk) begin
    if (rst) begin
      freed_events_q <= '0;
      freed_owed <= '0;
      slot_freed <= 1'b0;
    end else begin
      freed_events_q <= freed_events;
      slot_freed <= freed_total != 5'd0;
      freed_owed <= 4'(freed_total - 5'(freed_total != 5'd0));
    end
  end

  always_comb begin
    slots_used = '0;
    for (int s = 0; s < RX_SLOTS; s++) begin
      slots_used = slots_used + 4'(slot_busy[s]);
    end
  end

endmodule
