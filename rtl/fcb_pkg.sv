package fcb_pkg;

  // mac words and frames
  localparam int MAC_WIDTH = 64;
  localparam int MAC_CTL_WIDTH = 2;
  localparam int FIFO_WIDTH = MAC_CTL_WIDTH + MAC_WIDTH;
  localparam int HEADER_WORDS = 6;
  localparam int RX_PAYLOAD_WORDS_MAX = 128;
  localparam int RX_FRAME_WORDS_MAX = HEADER_WORDS + RX_PAYLOAD_WORDS_MAX + 1;
  localparam int RX_FRAME_WORDS_MIN = HEADER_WORDS + 1;
  localparam int RX_PAYLOAD_BYTES_MAX = 512;
  localparam int TX_PAYLOAD_BYTES_MAX = 2048;

  // ordered sets
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [31:0] OS_IDLE = 32'hBC95_B5B5;
  localparam logic [31:0] OS_R_RDY = 32'hBC95_4A4A;
  localparam logic [31:0] OS_BB_SCS = 32'hBC95_9696;
  localparam logic [31:0] OS_BB_SCR = 32'hBC95_D6D6;
  localparam logic [31:0] OS_SOFI3 = 32'hBCB5_5656;
  localparam logic [31:0] OS_SOFN3 = 32'hBCB5_3636;
  localparam logic [31:0] OS_EOFN = 32'hBC95_D5D5;
  localparam logic [31:0] OS_EOFT = 32'hBC95_7575;
  localparam logic [31:0] OS_EOFA = 32'hBC95_F5F5;

  // on receive, a half with its ctl bit set reaches the decoder as its class in
  // [3:0] in place of the word.
  localparam logic [3:0] OS_CLASS_IDLE = 4'd0;
  localparam logic [3:0] OS_CLASS_R_RDY = 4'd1;
  localparam logic [3:0] OS_CLASS_BB_SCS = 4'd2;
  localparam logic [3:0] OS_CLASS_BB_SCR = 4'd3;
  localparam logic [3:0] OS_CLASS_SOF = 4'd4;
  localparam logic [3:0] OS_CLASS_EOFN = 4'd5;
  localparam logic [3:0] OS_CLASS_EOFT = 4'd6;
  localparam logic [3:0] OS_CLASS_EOFA = 4'd7;
  localparam logic [3:0] OS_CLASS_OTHER = 4'd8;

  function automatic logic [3:0] os_class(input logic [31:0] word);
    logic [3:0] class_code;
    case (word)
      OS_IDLE: class_code = OS_CLASS_IDLE;
      OS_R_RDY: class_code = OS_CLASS_R_RDY;
      OS_BB_SCS: class_code = OS_CLASS_BB_SCS;
      OS_BB_SCR: class_code = OS_CLASS_BB_SCR;
      OS_SOFI3: class_code = OS_CLASS_SOF;
      OS_SOFN3: class_code = OS_CLASS_SOF;
      OS_EOFN: class_code = OS_CLASS_EOFN;
      OS_EOFT: class_code = OS_CLASS_EOFT;
      OS_EOFA: class_code = OS_CLASS_EOFA;
      default: class_code = OS_CLASS_OTHER;
    endcase
    return class_code;
  endfunction

  // eof kinds on the frame word stream
  localparam logic [1:0] EOF_KIND_N = 2'd0;
  localparam logic [1:0] EOF_KIND_T = 2'd1;
  localparam logic [1:0] EOF_KIND_A = 2'd2;

  // frame header codes
  localparam logic [7:0] R_CTL_DATA = 8'h01;
  localparam logic [7:0] R_CTL_XFER_RDY = 8'h05;
  localparam logic [7:0] R_CTL_CMD = 8'h06;
  localparam logic [7:0] R_CTL_RSP = 8'h07;
  localparam logic [7:0] R_CTL_ABTS = 8'h81;
  localparam logic [7:0] R_CTL_BA_ACC = 8'h84;
  localparam logic [7:0] R_CTL_BA_RJT = 8'h85;
  localparam logic [7:0] TYPE_FCP = 8'h28;
  localparam logic [7:0] TYPE_BLS = 8'h00;
  localparam logic [23:0] F_CTL_DATA = 24'h80_0008;
  localparam logic [23:0] F_CTL_DATA_LAST = 24'h88_0008;
  localparam logic [23:0] F_CTL_XFER_RDY = 24'h89_0000;
  localparam logic [23:0] F_CTL_RSP = 24'h99_0000;
  localparam logic [23:0] F_CTL_BA_ACC = 24'h98_0000;
  localparam logic [23:0] F_CTL_BA_RJT = 24'h98_0000;
  localparam logic [15:0] RX_ID_UNASSIGNED = 16'hFFFF;

  // reason 0x09 (unable to perform), explanation 0x03 (invalid OX_ID and RX_ID)
  localparam logic [31:0] BA_RJT_PAYLOAD = 32'h0009_0300;

  // exchanges, logins and tags
  localparam int RXID_WIDTH = 8;
  localparam int EXCHANGES = 256;
  localparam int LOGIN_WIDTH = 5;
  localparam int LOGINS = 32;
  localparam int NPORT_ID_WIDTH = 24;
  localparam int PORT_WIDTH = 3;
  localparam int PORTS = 8;
  localparam int TAG_ADDR_WIDTH = PORT_WIDTH + RXID_WIDTH;
  localparam int TAG_WIDTH = 39;

  // context entry
  localparam int CTX_WIDTH = 64;
  localparam int STATE_WIDTH = 4;
  localparam int SEQ_WIDTH = 16;
  localparam int OFFSET_WIDTH = 24;
  localparam int BURST_WIDTH = 20;

  typedef struct packed {
    logic [STATE_WIDTH-1:0] state;
    logic [SEQ_WIDTH-1:0] seq;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [BURST_WIDTH-1:0] burst;
  } ctx_entry_t;

  localparam logic [3:0] CTX_CLOSED = 4'd0;
  localparam logic [3:0] CTX_OPEN = 4'd1;
  localparam logic [3:0] CTX_DATA_OUT = 4'd2;
  localparam logic [3:0] CTX_DATA_IN = 4'd3;
  localparam logic [3:0] CTX_ABORTED = 4'd4;

  // context requests
  localparam logic [1:0] RX_CTX_INIT = 2'd0;
  localparam logic [1:0] RX_CTX_DATA = 2'd1;
  localparam logic [1:0] RX_CTX_ABORT = 2'd2;
  localparam logic [1:0] TX_CTX_DATA = 2'd0;
  localparam logic [1:0] TX_CTX_XFER = 2'd1;
  localparam logic [1:0] TX_CTX_RSP = 2'd2;
  localparam logic [1:0] TX_CTX_BA_ACC = 2'd3;

  // check status
  localparam int STATUS_WIDTH = 4;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_SEQ = 4'd1;
  localparam logic [3:0] STATUS_OFFSET = 4'd2;
  localparam logic [3:0] STATUS_BURST = 4'd3;
  localparam logic [3:0] STATUS_STATE = 4'd4;

  // an abort that finds its exchange already aborted, seen only inside the partition
  localparam logic [3:0] STATUS_ABORTED = 4'd5;

  // tag-table entry
  typedef struct packed {
    logic valid;
    logic dir;
    logic [15:0] ox_id;
    logic [LOGIN_WIDTH-1:0] login;
    logic [15:0] queue_id;
  } tag_entry_t;

  // receive descriptor and outbound header kinds
  localparam int RXD_WIDTH = 96;
  localparam logic [3:0] IU_CMD = 4'd1;
  localparam logic [3:0] IU_DATA = 4'd2;
  localparam logic [3:0] IU_ABORT = 4'd3;
  localparam logic [3:0] IU_ERROR = 4'd4;
  localparam logic [3:0] IU_CFG_RSP = 4'd8;
  localparam logic [3:0] IU_RESTART = 4'd9;

  typedef struct packed {
    logic [15:0] ox_id;
    logic [15:0] queue_id;
    logic [3:0] kind;
    logic [3:0] status;
    logic [2:0] slot;
    logic [9:0] bytes;
    logic [RXID_WIDTH-1:0] rx_id;
    logic dir;
    logic [LOGIN_WIDTH-1:0] login;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [4:0] unused;
  } rx_desc_t;

  // transmit descriptor and inbound header kinds
  localparam int TXD_WIDTH = 104;
  localparam logic [2:0] TXD_DATA = 3'd1;
  localparam logic [2:0] TXD_XFER_RDY = 3'd2;
  localparam logic [2:0] TXD_RSP = 3'd3;
  localparam logic [2:0] TXD_BA_ACC = 3'd4;
  localparam logic [3:0] IN_DATA = 4'd1;
  localparam logic [3:0] IN_XFER_RDY = 4'd2;
  localparam logic [3:0] IN_RSP = 4'd3;
  localparam logic [3:0] IN_BA_ACC = 4'd4;
  localparam logic [3:0] IN_CFG = 4'd15;

  typedef struct packed {
    logic [2:0] kind;
    logic discard;
    logic end_seq;
    logic [6:0] words;
    logic [11:0] bytes;
    logic [RXID_WIDTH-1:0] rx_id;
    logic [15:0] ox_id;
    logic [LOGIN_WIDTH-1:0] login;
    logic [6:0] unused;
    logic [BURST_WIDTH-1:0] burst;
    logic [OFFSET_WIDTH-1:0] offset;
  } tx_desc_t;

  // staging bank
  localparam int BANK_WIDTH = 256;

  // scan chains: 20 of core_clk, 2 of fc_rx_clk and 1 of fc_tx_clk in each partition, 48 at the top
  localparam int PORT_SCAN_CHAINS = 23;
  localparam int TOP_SCAN_CHAINS = 48;
  localparam int SCAN_CHAINS = 8 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int RX_SLOTS = 8;
  localparam int SLOT_WORDS = 16;
  localparam int TX_RING_WORDS = 128;

  // configuration packets
  localparam logic [3:0] CFG_OP_WRITE = 4'd1;
  localparam logic [3:0] CFG_OP_READ = 4'd2;
  localparam logic [3:0] CFG_OP_RESTART_ACK = 4'd3;
  localparam logic [3:0] CFG_TARGET_TOP = 4'd8;
  localparam logic [3:0] CFG_TARGET_TAG = 4'd9;

  // port registers
  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_PORT_ID = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h010;
  localparam logic [11:0] REG_LOGIN_BASE = 12'h100;
  localparam logic [7:0] TX_CREDIT_RESET = 8'd8;
  localparam int RX_CREDIT = RX_SLOTS;

  // top registers
  localparam logic [11:0] REG_TOP_STATUS = 12'h000;
  localparam logic [11:0] REG_INVALID_TAG = 12'h001;
  localparam logic [11:0] REG_MALFORMED = 12'h002;

  // port counters
  localparam int COUNTERS = 13;
  localparam int COUNTER_WIDTH = 8;
  localparam int CNT_FRAMES_RX = 0;
  localparam int CNT_FRAMES_TX = 1;
  localparam int CNT_FRAME_ERR = 2;
  localparam int CNT_CRC_ERR = 3;
  localparam int CNT_OTHER = 4;
  localparam int CNT_NOT_LOGGED_IN = 5;
  localparam int CNT_UNKNOWN_RXID = 6;
  localparam int CNT_CTX_ERR = 7;
  localparam int CNT_POOL_EMPTY = 8;
  localparam int CNT_ABORTS = 9;
  localparam int CNT_ABORT_NOMATCH = 10;
  localparam int CNT_BBSC_RX = 11;
  localparam int CNT_BBSC_TX = 12;

  // crc-32 of ieee 802.3 in its reflected form
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB8_8320;
  localparam logic [31:0] CRC_PRESET = 32'hFFFF_FFFF;

  // the running state after the frame's own CRC word has been taken in as data.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // bytes go out [31:24] first and each byte least significant bit first.
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    logic feedback;
    state = crc;
    for (int i = 0; i < 32; i++) begin
      feedback = state[0] ^ word[8 * (3 - i / 8) + i % 8];
      state = {1'b0, state[31:1]} ^ (feedback ? CRC_POLY_REFLECTED : 32'h0);
    end
    return state;
  endfunction

  // every state bit after a step is the parity of fixed state and data bits. the
  // masks are taken from the serial form at elaboration, so that synthesis builds
  // one balanced tree per bit instead of the serial chain. row i of a mask holds
  // the inputs of state bit i.
  function automatic logic [1023:0] crc32_word_state_masks();
    logic [1023:0] masks;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_serial(32'h1 << j, 32'h0);
      for (int i = 0; i < 32; i++) begin
        masks[32 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [1023:0] crc32_word_data_masks();
    logic [1023:0] masks;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_serial(32'h0, 32'h1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[32 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [1023:0] crc32_dword_state_masks();
    logic [1023:0] masks;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_serial(crc32_serial(32'h1 << j, 32'h0), 32'h0);
      for (int i = 0; i < 32; i++) begin
        masks[32 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [2047:0] crc32_dword_data_masks();
    logic [2047:0] masks;
    logic [63:0] unit;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      unit = 64'h1 << j;
      column = crc32_serial(crc32_serial(32'h0, unit[31:0]), unit[63:32]);
      for (int i = 0; i < 32; i++) begin
        masks[64 * i + j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] CRC32_WORD_STATE_MASKS = crc32_word_state_masks();
  localparam logic [1023:0] CRC32_WORD_DATA_MASKS = crc32_word_data_masks();
  localparam logic [1023:0] CRC32_DWORD_STATE_MASKS = crc32_dword_state_masks();
  localparam logic [2047:0] CRC32_DWORD_DATA_MASKS = crc32_dword_data_masks();

  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] state;
    for (int i = 0; i < 32; i++) begin
      state[i] = ^(crc & CRC32_WORD_STATE_MASKS[32 * i +: 32]) ^ ^(word & CRC32_WORD_DATA_MASKS[32 * i +: 32]);
    end
    return state;
  endfunction

  // data[31:0] is the earlier word
  function automatic logic [31:0] crc32_dword(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] state;
    for (int i = 0; i < 32; i++) begin
      state[i] = ^(crc & CRC32_DWORD_STATE_MASKS[32 * i +: 32]) ^ ^(data & CRC32_DWORD_DATA_MASKS[64 * i +: 64]);
    end
    return state;
  endfunction

  // frame crc word from the running state
  function automatic logic [31:0] crc32_wire_word(input logic [31:0] crc);
    logic [31:0] check;
    check = ~crc;
    return {check[7:0], check[15:8], check[23:16], check[31:24]};
  endfunction

  function automatic logic crc32_residue_ok(input logic [31:0] crc);
    return crc == CRC_RESIDUE;
  endfunction

endpackage
