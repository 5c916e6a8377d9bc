package fcb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ordered sets
  localparam logic [31:0] OS_IDLE = 32'hBC95B5B5;
  localparam logic [31:0] OS_R_RDY = 32'hBC954A4A;
  localparam logic [31:0] OS_BB_SCS = 32'hBC959696;
  localparam logic [31:0] OS_BB_SCR = 32'hBC95D6D6;
  localparam logic [31:0] OS_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] OS_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] OS_EOFN = 32'hBC95D5D5;
  localparam logic [31:0] OS_EOFT = 32'hBC957575;
  localparam logic [31:0] OS_EOFA = 32'hBC95F5F5;

  // port counters, register 0x010 + index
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
  localparam int NUM_COUNTERS = 13;

  // outbound header kinds
  localparam int OUT_CMD = 1;
  localparam int OUT_DATA = 2;
  localparam int OUT_ABORT = 3;
  localparam int OUT_ERROR = 4;
  localparam int OUT_CFG_RSP = 8;
  localparam int OUT_RESTART = 9;

  // inbound header kinds
  localparam int IN_DATA = 1;
  localparam int IN_XFER = 2;
  localparam int IN_RSP = 3;
  localparam int IN_BA_ACC = 4;
  localparam int IN_CFG = 15;

  // transmit frame that the port builds from an ABTS, not from a packet
  localparam int FC_BA_RJT = 5;

  localparam int CFG_WRITE = 1;
  localparam int CFG_READ = 2;
  localparam int CFG_RESTART_ACK = 3;

  // context states and check status
  localparam int ST_CLOSED = 0;
  localparam int ST_OPEN = 1;
  localparam int ST_DATA_OUT = 2;
  localparam int ST_DATA_IN = 3;
  localparam int ST_ABORTED = 4;
  localparam int STS_SEQ = 1;
  localparam int STS_OFFSET = 2;
  localparam int STS_BURST = 3;
  localparam int STS_STATE = 4;

  // port registers
  localparam int REG_CONTROL = 12'h000;
  localparam int REG_PORT_ID = 12'h001;
  localparam int REG_STATUS = 12'h002;
  localparam int REG_COUNTER = 12'h010;
  localparam int REG_LOGIN = 12'h100;
  localparam int TARGET_TOP = 8;
  localparam int TARGET_TAG = 9;
  localparam int REG_TOP_STATUS = 12'h000;
  localparam int REG_TOP_INVALID_TAG = 12'h001;
  localparam int REG_TOP_MALFORMED = 12'h002;

  localparam int RX_CREDIT = 8;
  localparam int STREAM_CREDIT = 2;

  // a domain leaves reset on this edge of its own clock after its pin rises
  localparam int RELEASE_EDGES = 3;

  // frame handed to a receive driver
  typedef struct {
    int unsigned serial;
    logic [31:0] sof;
    logic [31:0] eof;
    logic [31:0] hdr [6];
    int words;
    logic [31:0] seed;
    bit use_head;
    logic [31:0] head [4];
    bit bad_crc;
    int cut_at;
    bit eof_after_cut;
    bit lost;
    int note;
    int os_at;
    logic [31:0] os_word;
    bit os_pair;
    logic [31:0] os_word2;
    bit abut;
  } rx_frame_t;

  // packet handed to an inbound stream driver
  typedef struct {
    int unsigned serial;
    int port;
    logic [255:0] hdr;
    int beats;
    int bytes;
    logic [31:0] seed;
    int base;
    bit headless;
    bit no_tlast;
    bit after_clear;
  } in_pkt_t;

  // packet seen on an outbound stream
  typedef struct {
    int channel;
    int tdest;
    logic [255:0] hdr;
    logic [255:0] data [$];
    logic [31:0] last_keep;
    time t_end;
  } out_pkt_t;

  // frame seen on a transmit MAC interface
  typedef struct {
    int port;
    logic [31:0] sof;
    logic [31:0] eof;
    logic [31:0] words [$];
    realtime t_start;
    time t_end;
  } fc_obs_t;

  // run state
  int errors = 0;
  bit keep_going = 0;
  string test_name = "";

  // deterministic random numbers, independent of the simulator
  logic [63:0] rand_state = 64'h9E3779B97F4A7C15;

  // debug traces: +trace_rx=N, +trace_tx=N, +trace_in=C, +trace_out, within +trace_from= and +trace_to= (ns)
  int trace_rx = -1;
  int trace_tx = -1;
  int trace_in = -1;
  bit trace_out = 0;
  real trace_from = 0;
  real trace_to = 0;

  // stimulus queues and link state shared by the drivers and monitors
  rx_frame_t rx_queue [8][$];
  logic [31:0] rx_os_queue [8][$];
  // ordered-set pairs that fill one MAC word between frames, {[63:32], [31:0]}
  logic [63:0] rx_os_pairs [8][$];
  int rx_credit [8] = '{default: 0};
  int rrdy_owed [8] = '{default: 0};
  bit rrdy_hold [8] = '{default: 0};
  int rrdy_lose [8] = '{default: 0};
  int peer_bb_sc_n [8] = '{default: 0};
  int rx_gap_pct [8] = '{default: 0};
  int rx_gap_every [8] = '{default: 0};

  // receive pacing: valid every other cycle inside frames after the SOF word and the one behind it, a
  // longer gap between frames, and data words outside any frame, which the port ignores or refuses as
  // overflow: a burst of them, or groups of eight IDLE pairs, two data words, an IDLE pair and two data
  // words
  bit rx_pace [8] = '{default: 0};
  int rx_gap_min [8] = '{default: 6};
  int rx_junk [8] = '{default: 0};
  int rx_spaced [8] = '{default: 0};

  longint rx_starved [8] = '{default: 0};
  bit record_sof = 0;
  real rx_sof_time [8][$];
  bit rx_pause [8] = '{default: 0};
  bit rx_busy [8] = '{default: 0};
  int rx_index [8] = '{default: 0};
  int unsigned rx_frames_sent [8] = '{default: 0};
  int unsigned rx_rrdy_seen [8] = '{default: 0};

  // FC edges of the receive link since the last frame's EOF was sampled by the port (-1 before the first)
  int rx_eof_age [8] = '{default: -1};

  // BB_SC periods of the peer (frames and R_RDYs it sent since its last BB_SCs and BB_SCr)
  bit peer_restart [8] = '{default: 0};
  int peer_scs_count [8] = '{default: 0};
  int peer_scr_count [8] = '{default: 0};
  int unsigned peer_scs_sent [8] = '{default: 0};
  int unsigned peer_scr_sent [8] = '{default: 0};

  int tx_ready_pct [8] = '{default: 0};
  int tx_ready_every [8] = '{default: 0};
  bit tx_ready_hold [8] = '{default: 0};
  int tx_lose_frames [8] = '{default: 0};
  int tx_lose_rrdy [8] = '{default: 0};
  int tx_outstanding [8] = '{default: 0};
  int unsigned tx_frames_seen [8] = '{default: 0};
  int unsigned tx_rrdy_sent [8] = '{default: 0};
  bit tx_in_frame [8] = '{default: 0};
  int tx_frame_words [8] = '{default: 0};
  bit tx_released [8] = '{default: 0};
  logic [7:0] tx_rctl_log [8][$];

  // BB_SC periods of the port as the monitor counts them, and the period that first ended after a restart
  int tx_frames_period [8] = '{default: 0};
  int tx_rrdy_period [8] = '{default: 0};
  int tx_first_scs [8] = '{default: 0};
  int tx_first_scr [8] = '{default: 0};

  in_pkt_t in_queue [8][$];
  in_pkt_t cfg_queue [2][$];
  int in_credit [8] = '{default: 0};
  int in_credit_latency = 1;
  bit in_flush [2] = '{default: 0};
  bit in_busy [2] = '{default: 0};
  bit cfg_busy [2] = '{default: 0};
  bit in_pause [8] = '{default: 0};
  bit in_open [8] = '{default: 0};
  bit tx_pin [8] = '{default: 0};
  int unsigned in_beats_sent [8] = '{default: 0};

  int out_ready_pct [2] = '{default: 0};
  int out_ready_low [2] = '{default: 0};

  // outbound packets of each port as seen, by header kind
  int unsigned out_seen [8][16] = '{default: '{default: 0}};

  // the core domain has left reset (third core edge after core_rst_n rose)
  bit core_released = 0;
  int core_release_edges = 0;

  // line-rate windows, index port for receive and 8 + port for transmit
  bit meas_on = 0;
  longint meas_need [16] = '{default: 0};
  longint meas_first [16] = '{default: 0};
  longint meas_last [16] = '{default: 0};
  int meas_frames [16] = '{default: 0};
  longint meas_bench_idle [16] = '{default: 0};

  class bench;

    static function void fail(string msg);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, msg);
      if (!keep_going) begin
        $error("%s", msg);
      end
    endfunction

    static function void note(string msg);
      $display("[%0.3f ns] %s", $realtime, msg);
    endfunction

    static function void seed_random(int unsigned seed);
      rand_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 37);
      void'(rand32());
      void'(rand32());
    endfunction

    static function logic [31:0] rand32();
      logic [63:0] x;
      x = rand_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      rand_state = x;
      return x[63:32] ^ x[31:0];
    endfunction

    static function int urange(int lo, int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(rand32() % (hi - lo + 1));
    endfunction

    static function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // crc-32 of ieee 802.3, bytes in wire order
    static function logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
      logic [31:0] c;
      c = crc ^ {24'h0, data};
      for (int i = 0; i < 8; i++) begin
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
      return c;
    endfunction

    static function logic [31:0] crc_word(logic [31:0] crc, logic [31:0] word);
      logic [31:0] c;
      c = crc_byte(crc, word[31:24]);
      c = crc_byte(c, word[23:16]);
      c = crc_byte(c, word[15:8]);
      c = crc_byte(c, word[7:0]);
      return c;
    endfunction

    // running value preset to all ones; the CRC word carries the complement byte-reversed
    static function logic [31:0] crc_to_word(logic [31:0] crc);
      logic [31:0] c;
      c = ~crc;
      return {c[7:0], c[15:8], c[23:16], c[31:24]};
    endfunction

    static function bit crc_self_test();
      logic [31:0] c;
      string s;
      logic [31:0] words [7];
      s = "123456789";
      c = 32'hFFFFFFFF;
      for (int i = 0; i < s.len(); i++) begin
        c = crc_byte(c, s[i]);
      end
      if ((~c) != 32'hCBF43926) begin
        return 0;
      end
      words = '{32'h01010200, 32'h00010300, 32'h28000008, 32'h05000000, 32'h12340011, 32'h00000000, 32'hDEADBEEF};
      c = 32'hFFFFFFFF;
      foreach (words[i]) begin
        c = crc_word(c, words[i]);
      end
      if (crc_to_word(c) != 32'hF6E895DD) begin
        return 0;
      end
      return crc_word(c, crc_to_word(c)) == 32'hDEBB20E3;
    endfunction

    // payload pattern: 32-bit word i of a stream, wire byte order
    static function logic [31:0] pattern_word(logic [31:0] seed, int i);
      logic [31:0] x;
      x = seed ^ (32'(i) * 32'h9E3779B1);
      x = x ^ (x >> 16);
      x = x * 32'h7FEB352D;
      x = x ^ (x >> 15);
      x = x * 32'h846CA68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function logic [7:0] pattern_byte(logic [31:0] seed, int n);
      logic [31:0] w;
      w = pattern_word(seed, n / 4);
      return w[31 - 8 * (n % 4) -: 8];
    endfunction

    static function logic [31:0] rx_payload_word(rx_frame_t f, int i);
      if (f.use_head && i < 4) begin
        return f.head[i];
      end
      return pattern_word(f.seed, i);
    endfunction

    // the 256-bit beat that carries bytes 32k..32k+31 of a frame payload
    static function logic [255:0] rx_payload_beat(rx_frame_t f, int k);
      logic [255:0] beat;
      logic [31:0] w;
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        if (8 * k + j < f.words) begin
          w = rx_payload_word(f, 8 * k + j);
          beat[32 * j +: 8] = w[31:24];
          beat[32 * j + 8 +: 8] = w[23:16];
          beat[32 * j + 16 +: 8] = w[15:8];
          beat[32 * j + 24 +: 8] = w[7:0];
        end
      end
      return beat;
    endfunction

    // beat k of an inbound packet payload
    static function logic [255:0] in_payload_beat(in_pkt_t p, int k);
      logic [255:0] beat;
      logic [31:0] w;
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        w = pattern_word(p.seed, p.base + 8 * k + j);
        beat[32 * j +: 8] = w[31:24];
        beat[32 * j + 8 +: 8] = w[23:16];
        beat[32 * j + 16 +: 8] = w[15:8];
        beat[32 * j + 24 +: 8] = w[7:0];
      end
      return beat;
    endfunction

    static function logic [31:0] keep_mask(int bytes);
      if (bytes >= 32 || bytes <= 0) begin
        return 32'hFFFFFFFF;
      end
      return (32'h1 << bytes) - 1;
    endfunction

    static function string os_name(logic [31:0] w);
      case (w)
        OS_IDLE: return "IDLE";
        OS_R_RDY: return "R_RDY";
        OS_BB_SCS: return "BB_SCs";
        OS_BB_SCR: return "BB_SCr";
        OS_SOFI3: return "SOFi3";
        OS_SOFN3: return "SOFn3";
        OS_EOFN: return "EOFn";
        OS_EOFT: return "EOFt";
        OS_EOFA: return "EOFa";
        default: return $sformatf("OS %08h", w);
      endcase
    endfunction

    static function bit is_sof(logic [31:0] w);
      return w == OS_SOFI3 || w == OS_SOFN3;
    endfunction

    static function bit is_eof(logic [31:0] w);
      return w == OS_EOFN || w == OS_EOFT || w == OS_EOFA;
    endfunction

    static function void reset_links();
      for (int p = 0; p < 8; p++) begin
        rx_credit[p] = RX_CREDIT;
        rrdy_owed[p] = 0;
        rrdy_lose[p] = 0;
        tx_lose_frames[p] = 0;
        tx_lose_rrdy[p] = 0;
        tx_outstanding[p] = 0;
      end
    endfunction

  endclass

endpackage
