package fcb_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import fcb_bench_pkg::*;

  // exchange as the bridge holds it
  typedef struct {
    int port;
    logic [15:0] ox_id;
    int login;
    bit dir;
    logic [15:0] queue;
    int rx_id;
    int state;
    int seq;
    int offset;
    int burst;
    longint cmd_mtime;
    bit tainted;
    bit open;
  } xch_t;

  // predicted outbound packet
  typedef struct {
    int kind;
    int status;
    int port;
    int xh;
    int rx_id;
    int bytes;
    int offset;
    logic [15:0] ox_id;
    logic [15:0] queue;
    int login;
    bit dir;
    rx_frame_t frame;
    bit floating;
    bit maybe;
  } exp_out_t;

  // predicted transmit frame
  typedef struct {
    int port;
    int kind;
    int xh;
    logic [31:0] sof;
    logic [31:0] eof;
    logic [31:0] hdr [6];
    int words;
    bit literal;
    logic [31:0] lit [3];
    logic [31:0] seed;
    int base;
    bit release_id;
    bit maybe;
    bit search;
    realtime queued_at;
    int unsigned pkt;
  } exp_fc_t;

  // predicted configuration read response
  typedef struct {
    logic [15:0] addr;
    logic [38:0] data;
    logic [38:0] mask;
    int target;
    int reg_index;
  } exp_cfg_t;

  // port registers
  bit enable [8] = '{default: 0};
  int bb_sc_n [8] = '{default: 0};
  int tx_credit [8] = '{default: 0};
  int tx_credit_now [8] = '{default: 0};
  logic [23:0] port_id [8] = '{default: 0};
  logic [23:0] login_id [8][32];
  bit login_valid [8][32];
  int login_code [8][32];

  // counters as ranges, because some events are allowed either outcome
  int cnt_min [8][NUM_COUNTERS];
  int cnt_max [8][NUM_COUNTERS];
  int invalid_tag_min = 0;
  int invalid_tag_max = 0;
  int malformed_min = 0;
  int malformed_max = 0;

  logic [38:0] tag [2048] = '{default: 0};

  xch_t xch [$];
  int owner [8][256];
  bit pending_release [8][256];
  longint free_since [8][256];
  longint mtime = 0;

  bit racy_reads = 0;
  bit restart_wait [2] = '{default: 0};
  bit restart_expected [2] = '{default: 0};
  bit tx_reset [8] = '{default: 0};
  bit tx_uncertain [8] = '{default: 0};

  // packets whose context check is predicted to fail, since the port's last transmit reset
  int tx_failed_packets [8] = '{default: 0};
  int tx_failed_frames [8] = '{default: 0};

  exp_out_t exp_out [8][$];
  exp_fc_t exp_fc [8][$];

  // R_RDYs of each port since its last core reset: those the port may have owed so far, and those sent
  int rrdy_due [8] = '{default: 0};
  int rrdy_sent [8] = '{default: 0};

  // BA_RJT frames, matched in any order, and those the monitor sees being sent
  exp_fc_t exp_rjt [8][$];
  int rjt_sending [8] = '{default: 0};

  // a CONTROL write changed bb_sc_n, so the monitor starts its BB_SC periods again
  bit bb_restart [8] = '{default: 0};
  exp_cfg_t exp_cfg [2][$];

  class model;

    static function void count(int port, int index);
      cnt_min[port][index]++;
      cnt_max[port][index]++;
    endfunction

    static function void count_tx(int port, int index);
      if (!tx_uncertain[port]) begin
        cnt_min[port][index]++;
      end
      cnt_max[port][index]++;
    endfunction

    static function void count_maybe(int port, int index);
      cnt_max[port][index]++;
    endfunction

    // a transmit frame whose context check fails
    static function void tx_check_failed(int port, bit first_of_packet);
      count_tx(port, CNT_CTX_ERR);
      tx_failed_frames[port]++;
      if (first_of_packet) begin
        tx_failed_packets[port]++;
      end
    endfunction

    // core reset: everything on core_clk returns to its reset value
    static function void core_reset();
      for (int p = 0; p < 8; p++) begin
        enable[p] = 0;
        bb_sc_n[p] = 0;
        tx_credit[p] = 8;
        tx_credit_now[p] = 8;
        port_id[p] = '0;
        for (int i = 0; i < 32; i++) begin
          login_id[p][i] = '0;
          login_valid[p][i] = 0;
          login_code[p][i] = 0;
        end
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          cnt_min[p][i] = 0;
          cnt_max[p][i] = 0;
        end
        for (int r = 0; r < 256; r++) begin
          owner[p][r] = -1;
          pending_release[p][r] = 0;
          free_since[p][r] = mtime;
        end
        exp_out[p].delete();
        exp_fc[p].delete();
        exp_rjt[p].delete();
        rjt_sending[p] = 0;
        rrdy_due[p] = 0;
        rrdy_sent[p] = 0;
        bb_restart[p] = 0;
        tx_reset[p] = 0;
        tx_uncertain[p] = 0;
        tx_failed_packets[p] = 0;
        tx_failed_frames[p] = 0;
      end
      for (int i = 0; i < 2048; i++) begin
        tag[i] = '0;
      end
      foreach (xch[i]) begin
        xch[i].open = 0;
      end
      invalid_tag_min = 0;
      invalid_tag_max = 0;
      malformed_min = 0;
      malformed_max = 0;
      for (int c = 0; c < 2; c++) begin
        exp_cfg[c].delete();
        restart_wait[c] = 1;
        restart_expected[c] = 1;
      end
      mtime++;
    endfunction

    static function int login_match(int port, logic [23:0] sid);
      for (int i = 0; i < 32; i++) begin
        if (login_valid[port][i] && login_id[port][i] == sid) begin
          return i;
        end
      end
      return -1;
    endfunction

    static function int max_field(int port, int login);
      case (login_code[port][login])
        0: return 512;
        1: return 1024;
        default: return 2048;
      endcase
    endfunction

    // receive ids: in use, released at the port but not yet seen, and free
    static function int ids_free(int port);
      int n;
      n = 0;
      for (int r = 0; r < 256; r++) begin
        if (owner[port][r] < 0) begin
          n++;
        end
      end
      return n;
    endfunction

    static function int ids_pending(int port);
      int n;
      n = 0;
      for (int r = 0; r < 256; r++) begin
        if (owner[port][r] >= 0 && pending_release[port][r]) begin
          n++;
        end
      end
      return n;
    endfunction

    static function int cmds_unbound(int port);
      int n;
      n = 0;
      foreach (exp_out[port][i]) begin
        if (exp_out[port][i].kind == OUT_CMD) begin
          n++;
        end
      end
      return n;
    endfunction

    static function int find_bound(int port, int rx_id);
      if (rx_id < 0 || rx_id > 255) begin
        return -1;
      end
      return owner[port][rx_id];
    endfunction

    // BA_RJTs predicted whose frame has not yet started on the link
    static function int rjt_unstarted(int port);
      return exp_rjt[port].size() - rjt_sending[port];
    endfunction

    // The port answers an ABTS that finds no exchange with a BA_RJT, of which two can wait to be sent.
    // A BA_RJT may have left its wait before the monitor sees it start, so the answer is certain only while
    // fewer than two are unstarted. A search result waits until the search ends, so it becomes uncertain
    // as soon as two others could wait ahead of it.
    static function void ba_rjt(int port, logic [23:0] s_id, logic [15:0] ox_id, logic [15:0] rx_field, bit search, bit maybe);
      exp_fc_t e;
      int n;
      n = rjt_unstarted(port);
      e = '{default: 0};
      e.port = port;
      e.kind = FC_BA_RJT;
      e.xh = -1;
      e.hdr[0] = {8'h85, s_id};
      e.hdr[1] = {8'h00, port_id[port]};
      e.hdr[2] = {8'h00, 24'h980000};
      e.hdr[3] = 32'h0;
      e.hdr[4] = {ox_id, rx_field};
      e.hdr[5] = 32'h0;
      e.sof = OS_SOFI3;
      e.eof = OS_EOFT;
      e.words = 1;
      e.literal = 1;
      e.lit[0] = 32'h00090300;
      e.search = search;
      e.queued_at = $realtime;
      e.maybe = maybe || n >= 2 || tx_reset[port];
      if (n >= 2) begin
        foreach (exp_rjt[port][i]) begin
          if (exp_rjt[port][i].search && !exp_rjt[port][i].maybe) begin
            exp_rjt[port][i].maybe = 1;
            cnt_min[port][CNT_FRAMES_TX]--;
          end
        end
      end
      if (e.maybe) begin
        count_maybe(port, CNT_FRAMES_TX);
      end else begin
        count(port, CNT_FRAMES_TX);
      end
      exp_rjt[port].push_back(e);
    endfunction

    // the closing frame predicted for an exchange whose receive id is being released
    static function int closing_kind(int port, int h);
      foreach (exp_fc[port][i]) begin
        if (exp_fc[port][i].xh == h && exp_fc[port][i].release_id) begin
          return exp_fc[port][i].kind;
        end
      end
      return -1;
    endfunction

    static function void rrdy_due_now(int port);
      rrdy_due[port]++;
    endfunction

    // A frame keeps its slot, and its R_RDY, until the port is done with it: a CMD or DATA descriptor until
    // its slot has been read out, an ABORT or ERROR descriptor until it has left the port, both seen on the
    // outbound channel. Every other frame owes its R_RDY once it is classified, and so does a frame whose
    // outcome the model leaves open.
    static function void rx_frame(int port, rx_frame_t f, bit structural_error);
      int queued;
      queued = exp_out[port].size();
      rx_outcome(port, f, structural_error);
      if (!(exp_out[port].size() > queued && exp_out[port][$].frame.serial == f.serial && !exp_out[port][$].maybe && !exp_out[port][$].floating)) begin
        rrdy_due[port]++;
      end
    endfunction

    // receive path, called when the port has sampled the last word of a frame
    static function void rx_outcome(int port, rx_frame_t f, bit structural_error);
      logic [7:0] r_ctl;
      logic [7:0] type_field;
      logic [7:0] df_ctl;
      logic [23:0] d_id;
      logic [23:0] s_id;
      logic [15:0] ox_id;
      logic [15:0] rx_field;
      logic [15:0] seq_cnt;
      logic [31:0] param;
      int login;
      int bytes;
      exp_out_t e;

      mtime++;
      count(port, CNT_FRAMES_RX);
      if (f.note == 2) begin
        count_maybe(port, CNT_NOT_LOGGED_IN);
        count_maybe(port, CNT_ABORT_NOMATCH);
        ba_rjt(port, f.hdr[1][23:0], f.hdr[4][31:16], f.hdr[4][15:0], 0, 1);
        return;
      end
      if (f.note == 5) begin
        cnt_min[port][CNT_FRAMES_RX]--;
        count_maybe(port, CNT_OTHER);
        return;
      end
      if (f.note == 3) begin
        count_maybe(port, CNT_OTHER);
        count_maybe(port, CNT_ABORT_NOMATCH);
        return;
      end
      if (structural_error) begin
        count(port, CNT_FRAME_ERR);
        return;
      end
      if (f.bad_crc) begin
        count(port, CNT_CRC_ERR);
        return;
      end

      r_ctl = f.hdr[0][31:24];
      d_id = f.hdr[0][23:0];
      s_id = f.hdr[1][23:0];
      type_field = f.hdr[2][31:24];
      df_ctl = f.hdr[3][23:16];
      seq_cnt = f.hdr[3][15:0];
      ox_id = f.hdr[4][31:16];
      rx_field = f.hdr[4][15:0];
      param = f.hdr[5];
      bytes = 4 * f.words;

      if (d_id != port_id[port]) begin
        count(port, CNT_OTHER);
        return;
      end
      if (df_ctl != 0 || !((r_ctl == 8'h06 && type_field == 8'h28) || (r_ctl == 8'h01 && type_field == 8'h28) || (r_ctl == 8'h81 && type_field == 8'h00))) begin
        count(port, CNT_OTHER);
        return;
      end
      login = login_match(port, s_id);
      if (login < 0) begin
        count(port, CNT_NOT_LOGGED_IN);
        return;
      end
      if (!enable[port]) begin
        count(port, CNT_OTHER);
        return;
      end

      e = '{default: 0};
      e.port = port;
      e.xh = -1;
      e.rx_id = -1;
      e.frame = f;

      // command
      if (r_ctl == 8'h06) begin
        xch_t x;
        logic [31:0] w1;
        logic [31:0] w3;
        int avail;
        if (bytes < 16) begin
          count(port, CNT_FRAME_ERR);
          return;
        end
        avail = ids_free(port) - cmds_unbound(port);
        if (avail <= 0) begin
          if (avail + ids_pending(port) > 0) begin
            bench::fail($sformatf("bench: port %0d command against a receive-id pool that may or may not be empty", port));
          end
          count(port, CNT_POOL_EMPTY);
          return;
        end
        w1 = bench::rx_payload_word(f, 1);
        w3 = bench::rx_payload_word(f, 3);
        x = '{default: 0};
        x.port = port;
        x.ox_id = ox_id;
        x.login = login;
        x.dir = w1[16];
        x.queue = w3[15:0];
        x.rx_id = -1;
        x.state = ST_OPEN;
        x.cmd_mtime = mtime;
        x.open = 1;
        xch.push_back(x);
        e.kind = OUT_CMD;
        e.maybe = (f.note == 6);
        if (e.maybe) begin
          cnt_min[port][CNT_FRAMES_RX]--;
        end
        e.xh = xch.size() - 1;
        e.bytes = bytes;
        e.ox_id = ox_id;
        e.queue = x.queue;
        e.login = login;
        e.dir = x.dir;
        exp_out[port].push_back(e);
        return;
      end

      // data
      if (r_ctl == 8'h01) begin
        int h;
        int st;
        if (f.note == 7) begin
          // the data meets a RSP of its exchange: it passes, fails with STATE, or finds the id released
          h = owner[port][rx_field];
          e.xh = h;
          e.rx_id = rx_field;
          e.maybe = 1;
          e.kind = OUT_DATA;
          e.bytes = bytes;
          e.offset = int'(param[23:0]);
          exp_out[port].push_back(e);
          e.kind = OUT_ERROR;
          e.status = STS_STATE;
          e.bytes = 0;
          e.offset = 0;
          exp_out[port].push_back(e);
          count_maybe(port, CNT_CTX_ERR);
          count_maybe(port, CNT_UNKNOWN_RXID);
          return;
        end
        if (rx_field > 255 || owner[port][rx_field] < 0) begin
          count(port, CNT_UNKNOWN_RXID);
          return;
        end
        if (pending_release[port][rx_field]) begin
          bench::fail($sformatf("bench: port %0d data frame for receive id %0d while its release is in flight", port, rx_field));
        end
        h = owner[port][rx_field];
        st = 0;
        if (xch[h].state != ST_DATA_OUT) begin
          st = STS_STATE;
        end else if (int'(seq_cnt) != xch[h].seq) begin
          st = STS_SEQ;
        end else if (int'(param[23:0]) != xch[h].offset || param[31:24] != 0) begin
          st = STS_OFFSET;
        end else if (bytes > xch[h].burst) begin
          st = STS_BURST;
        end
        e.xh = h;
        e.rx_id = rx_field;
        if (xch[h].tainted) begin
          bench::fail($sformatf("bench: port %0d data frame for receive id %0d whose context is not known", port, rx_field));
        end
        if (st != 0) begin
          count(port, CNT_CTX_ERR);
          e.kind = OUT_ERROR;
          e.status = st;
          exp_out[port].push_back(e);
          return;
        end
        xch[h].seq = (xch[h].seq + 1) & 16'hFFFF;
        xch[h].offset = xch[h].offset + bytes;
        xch[h].burst = xch[h].burst - bytes;
        if (xch[h].burst == 0) begin
          xch[h].state = ST_OPEN;
        end
        e.kind = OUT_DATA;
        e.bytes = bytes;
        e.offset = int'(param[23:0]);
        exp_out[port].push_back(e);
        return;
      end

      // abort sequence
      begin
        int h;
        bit search;
        h = -1;
        search = rx_field == 16'hFFFF;
        if (f.note == 8) begin
          // two BA_RJTs already wait
          count(port, CNT_ABORT_NOMATCH);
          return;
        end
        if (search) begin
          if (f.note == 1) begin
            count(port, CNT_ABORT_NOMATCH);
            return;
          end
          foreach (xch[i]) begin
            if (h < 0 && xch[i].open && xch[i].port == port && xch[i].ox_id == ox_id && xch[i].login == login) begin
              h = i;
            end else if (h >= 0 && xch[i].open && xch[i].port == port && xch[i].ox_id == ox_id && xch[i].login == login) begin
              if (xch[i].rx_id < 0 || xch[h].rx_id < 0) begin
                bench::fail($sformatf("bench: port %0d abort search with two candidates before their ids are known", port));
              end else if (xch[i].rx_id < xch[h].rx_id) begin
                h = i;
              end
            end
          end
          e.floating = 1;
        end else if (rx_field < 256) begin
          h = owner[port][rx_field];
          if (h >= 0 && (xch[h].ox_id != ox_id || xch[h].login != login)) begin
            h = -1;
          end
        end

        // a BA_ACC in flight leaves the exchange ABORTED (no answer) or closed (BA_RJT)
        if (h >= 0 && xch[h].rx_id >= 0 && pending_release[port][xch[h].rx_id]) begin
          if (closing_kind(port, h) != IN_BA_ACC) begin
            bench::fail($sformatf("bench: port %0d ABTS for receive id %0d while a response closes it", port, xch[h].rx_id));
          end
          count(port, CNT_ABORT_NOMATCH);
          ba_rjt(port, s_id, ox_id, rx_field, search, 1);
          return;
        end
        if (h >= 0 && xch[h].state == ST_ABORTED) begin
          count(port, CNT_ABORT_NOMATCH);
          return;
        end
        if (h < 0 || xch[h].state == ST_CLOSED) begin
          count(port, CNT_ABORT_NOMATCH);
          ba_rjt(port, s_id, ox_id, rx_field, search, 0);
          return;
        end
        xch[h].state = ST_ABORTED;
        count(port, CNT_ABORTS);
        e.kind = OUT_ABORT;
        e.xh = h;
        e.rx_id = xch[h].rx_id;
        e.ox_id = xch[h].ox_id;
        exp_out[port].push_back(e);
      end
    endfunction

    // a receive id reported by the bridge for a command is checked and bound
    static function void bind_command(int port, int xh, int rx_id);
      for (int r = 0; r < rx_id; r++) begin
        if (owner[port][r] < 0 && free_since[port][r] <= xch[xh].cmd_mtime) begin
          bench::fail($sformatf("port %0d command OX_ID %04h got receive id %0d while id %0d was free (lowest free wins)", port, xch[xh].ox_id, rx_id, r));
          break;
        end
      end
      if (owner[port][rx_id] >= 0 && !pending_release[port][rx_id]) begin
        bench::fail($sformatf("port %0d command OX_ID %04h got receive id %0d, still in use by OX_ID %04h", port, xch[xh].ox_id, rx_id, xch[owner[port][rx_id]].ox_id));
      end
      if (owner[port][rx_id] >= 0) begin
        xch[owner[port][rx_id]].open = 0;
      end
      owner[port][rx_id] = xh;
      pending_release[port][rx_id] = 0;
      xch[xh].rx_id = rx_id;
      tag[{port[2:0], rx_id[7:0]}] = {1'b1, xch[xh].dir, xch[xh].ox_id, xch[xh].login[4:0], xch[xh].queue};
    endfunction

    // the release of a receive id is certain once the closing frame has left the port
    static function void release_seen(int port, int xh);
      int r;
      r = xch[xh].rx_id;
      xch[xh].open = 0;
      if (r >= 0 && owner[port][r] == xh) begin
        owner[port][r] = -1;
        pending_release[port][r] = 0;
        free_since[port][r] = mtime;
        mtime++;
      end
    endfunction

    static function logic [31:0] cfg_read_value(int target, int reg_address, output logic [38:0] mask);
      mask = '1;
      if (target < 8) begin
        int p;
        p = target;
        if (reg_address == REG_CONTROL) begin
          return {16'h0, 8'(tx_credit[p]), 4'(bb_sc_n[p]), 3'h0, enable[p]};
        end
        if (reg_address == REG_PORT_ID) begin
          return {8'h0, port_id[p]};
        end
        if (reg_address >= REG_LOGIN && reg_address < REG_LOGIN + 32) begin
          int i;
          i = reg_address - REG_LOGIN;
          return {5'h0, 2'(login_code[p][i]), login_valid[p][i], login_id[p][i]};
        end
        if (reg_address >= REG_COUNTER && reg_address < REG_COUNTER + NUM_COUNTERS) begin
          int i;
          i = reg_address - REG_COUNTER;
          if (cnt_min[p][i] != cnt_max[p][i] || racy_reads) begin
            mask = '0;
          end
          mask[38:8] = '1;
          return {24'h0, 8'(cnt_min[p][i])};
        end
        if (reg_address == REG_STATUS) begin
          mask = '0;
        end else begin
          mask = '1;
        end
        return '0;
      end
      if (target == TARGET_TOP) begin
        if (reg_address == REG_TOP_INVALID_TAG) begin
          if (invalid_tag_min != invalid_tag_max) begin
            mask = '0;
          end
          return {16'h0, 16'(invalid_tag_min)};
        end
        if (reg_address == REG_TOP_MALFORMED) begin
          if (malformed_min != malformed_max) begin
            mask = '0;
          end
          return {16'h0, 16'(malformed_min)};
        end
        if (reg_address == REG_TOP_STATUS) begin
          mask = '0;
        end else begin
          mask = '1;
        end
        return '0;
      end
      mask = '1;
      return '0;
    endfunction

    // a configuration packet accepted by an inbound channel
    static function void cfg_packet(int channel, logic [255:0] hdr);
      int op;
      int target;
      int reg_address;
      logic [38:0] wdata;
      op = int'(hdr[11:8]);
      target = int'(hdr[31:28]);
      reg_address = int'(hdr[27:16]);
      wdata = {hdr[102:96], hdr[95:64]};
      mtime++;
      if (op == CFG_RESTART_ACK) begin
        restart_wait[channel] = 0;
        return;
      end
      if (op == CFG_WRITE) begin
        if (target < 8) begin
          int p;
          p = target;
          if (reg_address == REG_CONTROL) begin
            if (int'(wdata[7:4]) != bb_sc_n[p]) begin
              bb_restart[p] = 1;
            end
            enable[p] = wdata[0];
            bb_sc_n[p] = int'(wdata[7:4]);
            tx_credit[p] = int'(wdata[15:8]);
          end else if (reg_address == REG_PORT_ID) begin
            port_id[p] = wdata[23:0];
          end else if (reg_address >= REG_LOGIN && reg_address < REG_LOGIN + 32) begin
            login_id[p][reg_address - REG_LOGIN] = wdata[23:0];
            login_valid[p][reg_address - REG_LOGIN] = wdata[24];
            login_code[p][reg_address - REG_LOGIN] = int'(wdata[26:25]);
          end
        end else if (target == TARGET_TAG) begin
          tag[reg_address[10:0]] = wdata;
        end
        return;
      end
      if (op == CFG_READ) begin
        exp_cfg_t e;
        e.addr = hdr[31:16];
        e.target = target;
        e.reg_index = reg_address;
        if (target == TARGET_TAG) begin
          e.data = tag[reg_address[10:0]];
          e.mask = '1;
        end else begin
          logic [38:0] m;
          e.data = {7'h0, cfg_read_value(target, reg_address, m)};
          e.mask = m;
        end
        exp_cfg[channel].push_back(e);
      end
    endfunction

    static function void push_fc(int port, exp_fc_t e);
      if (tx_uncertain[port]) begin
        e.maybe = 1;
        xch[e.xh].tainted = 1;
        cnt_min[port][CNT_FRAMES_TX]--;
      end
      exp_fc[port].push_back(e);
    endfunction

    static function exp_fc_t tx_header(int port, int h, logic [7:0] r_ctl, logic [7:0] type_field, logic [23:0] f_ctl, int seq, logic [31:0] param);
      exp_fc_t e;
      int r;
      e = '{default: 0};
      r = xch[h].rx_id;
      e.port = port;
      e.xh = h;
      e.hdr[0] = {r_ctl, login_id[port][xch[h].login]};
      e.hdr[1] = {8'h00, port_id[port]};
      e.hdr[2] = {type_field, f_ctl};
      e.hdr[3] = {r[7:0], 8'h00, 16'(seq)};
      e.hdr[4] = {xch[h].ox_id, 8'h00, r[7:0]};
      e.hdr[5] = param;
      e.sof = OS_SOFI3;
      e.eof = OS_EOFT;
      return e;
    endfunction

    // transmit path, called when a packet header is taken by an inbound channel
    // field ranges of an inbound header
    static function bit packet_well_formed(logic [255:0] hdr);
      int kind;
      int bytes;
      kind = int'(hdr[3:0]);
      bytes = int'(hdr[43:32]);
      if (bytes % 4 != 0) begin
        return 0;
      end
      case (kind)
        IN_DATA: return bytes >= 1 && bytes <= 2048 && hdr[95:88] == 0;
        IN_XFER: return bytes == 0 && hdr[95:88] == 0 && hdr[127:96] != 0 && hdr[127:116] == 0;
        IN_RSP: return bytes >= 1 && bytes <= 512;
        IN_BA_ACC: return bytes == 0;
        default: return 0;
      endcase
    endfunction

    static function void in_packet(int channel, in_pkt_t pkt, bit tx_clear);
      int kind;
      int port;
      int rx_id;
      int beats_expected;
      logic [38:0] entry;
      int h;
      int bytes;
      int offset;
      int burst;
      bit end_seq;

      kind = int'(pkt.hdr[3:0]);
      if (kind == IN_CFG && !pkt.headless) begin
        if (pkt.beats != 0 || !(pkt.hdr[11:8] >= CFG_WRITE && pkt.hdr[11:8] <= CFG_RESTART_ACK)) begin
          malformed_min++;
          malformed_max++;
          return;
        end
        cfg_packet(channel, pkt.hdr);
        return;
      end
      mtime++;
      port = pkt.port;
      if (restart_wait[channel]) begin
        return;
      end
      if (tx_clear) begin
        return;
      end
      rx_id = int'(pkt.hdr[15:8]);
      if (pkt.headless) begin
        malformed_min += pkt.beats;
        malformed_max += pkt.beats;
        return;
      end
      entry = tag[{port[2:0], rx_id[7:0]}];
      if (!entry[38]) begin
        if (!tx_uncertain[port]) begin
          invalid_tag_min++;
        end
        invalid_tag_max++;
        return;
      end
      bytes = int'(pkt.hdr[43:32]);
      offset = int'(pkt.hdr[95:64]);
      burst = int'(pkt.hdr[127:96]);
      end_seq = pkt.hdr[16];
      beats_expected = (kind == IN_DATA || kind == IN_RSP) ? (bytes + 31) / 32 : 0;
      if (!packet_well_formed(pkt.hdr) || pkt.beats != beats_expected || pkt.no_tlast) begin
        if (!tx_uncertain[port]) begin
          malformed_min++;
        end
        malformed_max++;
        return;
      end
      h = owner[port][rx_id];
      if (h < 0 || pending_release[port][rx_id]) begin
        bench::fail($sformatf("bench: port %0d packet for receive id %0d without a known exchange", port, rx_id));
        return;
      end
      if (xch[h].tainted) begin
        if (kind != IN_RSP) begin
          bench::fail($sformatf("bench: port %0d packet kind %0d for receive id %0d whose context is not known", port, kind, rx_id));
        end
      end

      if (kind == IN_DATA) begin
        int size;
        int done;
        size = max_field(port, xch[h].login);
        done = 0;
        while (done < bytes) begin
          int n;
          n = bytes - done;
          if (n > size) begin
            n = size;
          end
          if (xch[h].state == ST_OPEN || xch[h].state == ST_DATA_IN) begin
            exp_fc_t e;
            bit last;
            last = (done + n == bytes) && end_seq;
            e = tx_header(port, h, 8'h01, 8'h28, last ? 24'h880008 : 24'h800008, xch[h].seq, 32'(offset + done));
            e.kind = IN_DATA;
            e.sof = (done == 0) ? OS_SOFI3 : OS_SOFN3;
            e.eof = last ? OS_EOFT : OS_EOFN;
            e.words = (n + 3) / 4;
            e.seed = pkt.seed;
            e.base = pkt.base + done / 4;
            e.pkt = pkt.serial;
            xch[h].state = ST_DATA_IN;
            xch[h].seq = (xch[h].seq + 1) & 16'hFFFF;
            xch[h].offset = offset + done + n;
            count(port, CNT_FRAMES_TX);
            push_fc(port, e);
          end else begin
            tx_check_failed(port, done == 0);
          end
          done = done + n;
        end
        return;
      end

      if (kind == IN_XFER) begin
        exp_fc_t e;
        if (xch[h].state != ST_OPEN) begin
          tx_check_failed(port, 1);
          return;
        end
        xch[h].state = ST_DATA_OUT;
        xch[h].seq = 0;
        xch[h].offset = offset;
        xch[h].burst = burst;
        e = tx_header(port, h, 8'h05, 8'h28, 24'h890000, 0, 32'h0);
        e.kind = IN_XFER;
        e.pkt = pkt.serial;
        e.words = 3;
        e.literal = 1;
        e.lit[0] = 32'(offset);
        e.lit[1] = 32'(burst);
        e.lit[2] = 32'h0;
        count(port, CNT_FRAMES_TX);
        push_fc(port, e);
        return;
      end

      if (kind == IN_RSP) begin
        exp_fc_t e;
        if (!(xch[h].state == ST_OPEN || xch[h].state == ST_DATA_OUT || xch[h].state == ST_DATA_IN)) begin
          tx_check_failed(port, 1);
          return;
        end
        xch[h].state = ST_CLOSED;
        e = tx_header(port, h, 8'h07, 8'h28, 24'h990000, 0, 32'h0);
        e.kind = IN_RSP;
        e.pkt = pkt.serial;
        e.words = (bytes + 3) / 4;
        e.seed = pkt.seed;
        e.base = pkt.base;
        e.release_id = 1;
        pending_release[port][rx_id] = 1;
        tag[{port[2:0], rx_id[7:0]}] = '0;
        count(port, CNT_FRAMES_TX);
        push_fc(port, e);
        return;
      end

      if (kind == IN_BA_ACC) begin
        exp_fc_t e;
        if (xch[h].state != ST_ABORTED) begin
          tx_check_failed(port, 1);
          return;
        end
        xch[h].state = ST_CLOSED;
        e = tx_header(port, h, 8'h84, 8'h00, 24'h980000, 0, 32'h0);
        e.kind = IN_BA_ACC;
        e.pkt = pkt.serial;
        e.words = 3;
        e.literal = 1;
        e.lit[0] = 32'h0;
        e.lit[1] = {xch[h].ox_id, 8'h00, 8'(rx_id)};
        e.lit[2] = 32'h0000FFFF;
        e.release_id = 1;
        pending_release[port][rx_id] = 1;
        tag[{port[2:0], rx_id[7:0]}] = '0;
        count(port, CNT_FRAMES_TX);
        push_fc(port, e);
        return;
      end
    endfunction

    // transmit reset: frames already predicted may be cut or dropped, and a packet that failed its check
    // may still wait at the port, which then drops it unchecked and counts it in OTHER instead
    static function void tx_reset_assert(int port);
      tx_reset[port] = 1;
      tx_credit_now[port] = tx_credit[port];
      cnt_min[port][CNT_CTX_ERR] -= tx_failed_frames[port];
      cnt_max[port][CNT_OTHER] += tx_failed_packets[port];
      tx_failed_packets[port] = 0;
      tx_failed_frames[port] = 0;
      foreach (exp_fc[port][i]) begin
        exp_fc[port][i].maybe = 1;
        xch[exp_fc[port][i].xh].tainted = 1;
        cnt_min[port][CNT_FRAMES_TX]--;
        count_maybe(port, CNT_OTHER);
      end
      foreach (exp_rjt[port][i]) begin
        if (!exp_rjt[port][i].maybe) begin
          exp_rjt[port][i].maybe = 1;
          cnt_min[port][CNT_FRAMES_TX]--;
        end
      end
    endfunction

    // A transmit reset that cuts a DATA frame in flight, with no other frame or descriptor waiting for the
    // port: the cut frame had its context update, the rest of its packet is dropped and counted once in
    // OTHER, and neither counts in FRAMES_TX. Returns 0, with nothing changed, when that does not hold.
    static function bit tx_reset_cut(int port);
      exp_fc_t cut;
      int h;
      if (exp_fc[port].size() == 0 || exp_rjt[port].size() != 0 || tx_uncertain[port] || tx_failed_packets[port] != 0) begin
        return 0;
      end
      cut = exp_fc[port][0];
      if (cut.kind != IN_DATA || cut.maybe) begin
        return 0;
      end
      foreach (exp_fc[port][i]) begin
        if (exp_fc[port][i].pkt != cut.pkt) begin
          return 0;
        end
      end
      h = cut.xh;
      tx_reset[port] = 1;
      tx_credit_now[port] = tx_credit[port];
      cnt_min[port][CNT_FRAMES_TX] -= exp_fc[port].size();
      cnt_max[port][CNT_FRAMES_TX] -= exp_fc[port].size();
      count(port, CNT_OTHER);
      exp_fc[port].delete();
      xch[h].seq = (int'(cut.hdr[3][15:0]) + 1) & 16'hFFFF;
      xch[h].offset = int'(cut.hdr[5]) + 4 * cut.words;
      return 1;
    endfunction

    // A transmit reset while the port reads out and drops the ring words of a single-frame packet whose
    // context check has failed, with nothing else for the port but BA_RJTs that an earlier reset may have
    // lost: the packet keeps its CTX_ERR and the reset does not count it in OTHER. Returns 0, with nothing
    // changed, when that does not hold.
    static function bit tx_reset_in_drop(int port);
      if (tx_failed_packets[port] != 1 || tx_failed_frames[port] != 1 || exp_fc[port].size() != 0 || tx_uncertain[port]) begin
        return 0;
      end
      foreach (exp_rjt[port][i]) begin
        if (!exp_rjt[port][i].maybe) begin
          return 0;
        end
      end
      tx_reset[port] = 1;
      tx_credit_now[port] = tx_credit[port];
      tx_failed_packets[port] = 0;
      tx_failed_frames[port] = 0;
      return 1;
    endfunction

    // A packet that a transmit reset cut in the middle of its beats is discarded whole: its frames never
    // reach the link. Returns the number of frames that were predicted for it.
    static function int tx_reset_drop_packet(int port, int unsigned serial);
      int n;
      n = 0;
      for (int i = exp_fc[port].size() - 1; i >= 0; i--) begin
        if (exp_fc[port][i].pkt == serial) begin
          exp_fc[port].delete(i);
          cnt_max[port][CNT_FRAMES_TX]--;
          n++;
        end
      end
      return n;
    endfunction

    static function void tx_reset_release(int port);
      tx_reset[port] = 0;
    endfunction

  endclass

endpackage
