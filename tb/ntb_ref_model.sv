package ntb_ref_model_pkg;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_WINDOW_SIZE = 12'h008;
  localparam logic [11:0] REG_FLUSH_ADDR_LO = 12'h00C;
  localparam logic [11:0] REG_FLUSH_ADDR_HI = 12'h010;
  localparam logic [11:0] REG_REQUESTER_ID = 12'h014;
  localparam logic [11:0] REG_CPL_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h020;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h024;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h028;
  localparam logic [11:0] REG_TABLE_CMD = 12'h02C;
  localparam logic [11:0] REG_ERROR_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_MASK = 12'h034;
  localparam logic [11:0] REG_FLUSH_DATA = 12'h038;
  localparam logic [11:0] REG_LINES = 12'h040;
  localparam logic [11:0] REG_WRITES = 12'h044;
  localparam logic [11:0] REG_FLUSHES = 12'h048;
  localparam logic [11:0] REG_DONE = 12'h04C;
  localparam logic [11:0] REG_STALE = 12'h050;
  localparam logic [11:0] REG_TIMEOUTS = 12'h054;
  localparam logic [11:0] REG_LINK_DROPS = 12'h058;

  // error status bits
  localparam int ERR_WINDOW_MISS = 0;
  localparam int ERR_LIMIT = 1;
  localparam int ERR_CPL_ERROR = 2;
  localparam int ERR_CPL_TIMEOUT = 3;
  localparam int ERR_STALE = 4;
  localparam int ERR_UNEXPECTED = 5;
  localparam int ERR_MALFORMED = 6;
  localparam int ERR_ID_SEQUENCE = 7;

  localparam int STORE_ENTRIES = 512;
  localparam int FLUSH_INTERVAL = 128;

  // core_clk cycles after lk_up falls in which a beat can still be taken on cw
  localparam int DROP_TAKE_CYCLES = 5;

  // what the block must make of a TLP received on lk_rx
  typedef enum int {RX_NONE, RX_COMPLETION, RX_MESSAGE, RX_MALFORMED} rx_class_t;

  class ntb_desc;
    int number;
    int id;
    logic [47:0] first_local;
    int lines;
    bit miss;
    bit limit;
    int first_item;
    int end_item;
    int proven_count;
    bit closed;
    bit end_beat_empty;
    realtime open_time;
    realtime close_time;
    bit reported;
    bit dropped;
    realtime drop_time;
    bit resent;
    bit replay_allowed;
    int final_seq = -1;
    bit [1:0] no_snoop_seen;
  endclass

  // one TLP of the store stream, in the order the block keeps it
  class ntb_entry;
    bit is_read;
    logic [127:0] hdr;
    int first_item;
    int count;
    int beats;
    int desc;
    int sends;
    int tag;
    bit delivered;
    bit ever_delivered;
    int status = -1;
    longint position;
    int entries_before;
    realtime freed_time = -1;
    bit joined;
  endclass

  // a value written to CTRL, in effect from some time between begin_time and end_time (-1 while in flight)
  class ntb_ctrl_version;
    logic [31:0] value;
    realtime begin_time;
    realtime end_time = -1;
    realtime port_begin = -1;
    realtime port_end = -1;
  endclass

  // a flush read as the partner received it
  class ntb_read;
    int generation;
    int seq;
    int session;
    int log_index;
    int tag;
    realtime recv_time;
    realtime due;
    int status;
    logic [31:0] dw0;
    bit completion;
    bit withheld;
  endclass

  // address of a memory request header: the 3-DW format (Fmt bit 0 clear) holds address[31:2] in DW2, the
  // 4-DW format address[63:32] in DW2 and address[31:2] in DW3
  function automatic longint request_address(logic [127:0] hdr);
    if (hdr[29])
      return longint'({hdr[95:64], hdr[127:98], 2'b00});
    return longint'({32'h0, hdr[95:66], 2'b00});
  endfunction

  class ntb_ref_model;

    int errors;
    int max_errors = 20;

    // configuration as the block holds it
    logic [63:0] window_table [128] = '{default: '0};
    int window_log2 = 12;
    logic [47:0] flush_addr = 0;
    logic [15:0] requester_id = 0;
    int cpl_timeout = 256;
    real core_period = 0.943;
    real link_period = 1.0;

    // ingress, per generation (a core reset starts a new one)
    int generation;
    ntb_desc descs[$];
    longint item_paddr[$];
    logic [3:0] item_be[$];
    logic [31:0] item_data[$];
    int item_desc[$];
    int item_line[$];
    bit item_proven[$];
    int item_sends[$];
    realtime item_time[$];
    int line_count;
    bit line_half;
    logic [47:0] half_addr;
    bit half_miss;
    bit half_limit;
    logic [47:0] half_paddr;
    int open_desc = -1;
    int lines_taken;

    // stream as observed on lk_tx
    ntb_entry stream[$];
    int send_ptr;
    int next_new_item;
    int next_final_desc;
    int entries_since_flush;
    int max_entries_between_flushes;
    longint entries_appended;
    int writes_first;
    int flushes_seen;
    int replays;
    int finals_moved;
    int low_bound;
    int cur_epoch = -1;
    realtime epoch_change_time;
    realtime last_cause_time = -1;
    realtime last_replay_time;
    realtime last_epoch_seen [8];
    int stale_certain;
    int stale_possible;
    realtime epoch_observed_time;
    realtime cause_times[$];
    int drop_start_edges = 8;
    real drop_reach_gap = 0.165;
    int tag_owner [int];
    realtime recent_completions[$];
    int drop_causes;

    // partner log of received TLPs
    int log_seq[$];
    int log_generation[$];
    bit log_is_read[$];
    int log_session[$];
    int session_mark [int];
    realtime latest_proof_read_time = -1;
    realtime latest_error_read_time = -1;
    bit strict_status;

    // CTRL writes in order, and the oldest of them that a later header may still carry. settle_ns covers a
    // completion's crossing to K2 with the completion FIFO full.
    ntb_ctrl_version ctrl_versions[$];
    int no_snoop_floor;
    int tc_floor;
    real settle_ns = 40.0;
    int no_snoop_mixed;
    int tc_changes;
    int tc_waits;

    // reports
    int next_report;
    int reports;
    int reports_total;

    // lines as taken on cw, by the times of their two beats
    realtime line_first_time [int];
    realtime line_second_time [int];

    // CTRL.JOIN_OFF: lines sent while it applied and the first sends that held them, writes of one line that
    // follow a joined write of the same descriptor and 256 B block directly, their line taken after a CTRL write
    // that set it began, joined first sends, joined first sends of lines taken while it certainly did not apply,
    // joined first sends of a line taken while it applied and presented after a write that cleared it began, and
    // joined writes sent again while it applied
    int join_off_lines;
    int join_off_writes;
    int join_off_closed;
    int joined_writes;
    int joined_unset;
    int joined_after_clear;
    int join_off_resent;
    bit previous_joined;

    // received TLPs as the block must judge them
    bit rx_in_tlp;
    bit rx_framing_error;
    logic [127:0] rx_hdr;
    int rx_completions;
    int rx_messages;
    int rx_malformed;
    realtime rx_malformed_time = -1;
    realtime malformed_clear_time = -1;

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
    endfunction

    function int clamp_log2(int value);
      if (value < 12)
        return 12;
      if (value > 40)
        return 40;
      return value;
    endfunction

    // address translation
    function void translate(logic [47:0] local_addr, output bit miss, output bit limit, output logic [47:0] paddr);
      int s;
      int index;
      logic [47:0] offset;
      logic [63:0] entry;
      s = clamp_log2(window_log2);
      index = int'((local_addr >> s) & 48'h7F);
      offset = local_addr & ((48'h1 << s) - 48'h1);
      entry = window_table[index];
      miss = !entry[63];
      limit = entry[63] && entry[62:48] != 0 && offset >= (48'(entry[62:48]) << 12);
      paddr = entry[47:0] + offset;
    endfunction

    function void start_generation();
      generation++;
      descs.delete();
      item_paddr.delete();
      item_be.delete();
      item_data.delete();
      item_desc.delete();
      item_line.delete();
      item_proven.delete();
      item_sends.delete();
      item_time.delete();
      stream.delete();
      line_half = 0;
      open_desc = -1;
      pending_cut = -1;
      previous_joined = 0;
      send_ptr = 0;
      next_new_item = 0;
      next_final_desc = 0;
      entries_since_flush = 0;
      entries_appended = 0;
      low_bound = 0;
      cur_epoch = -1;
      next_report = 0;
      reports = 0;
      lines_taken = 0;
      writes_first = 0;
      flushes_seen = 0;
      latest_proof_read_time = -1;
      latest_error_read_time = -1;
      tag_owner.delete();
      recent_completions.delete();
      stale_certain = 0;
      stale_possible = 0;
      cause_times.delete();
      drop_causes = 0;
      for (int e = 0; e < 8; e++)
        last_epoch_seen[e] = -1;
    endfunction

    function new();
      ntb_ctrl_version reset_value;
      generation = -1;
      start_generation();
      reset_value = new();
      reset_value.value = 0;
      reset_value.begin_time = 0;
      reset_value.end_time = 0;
      reset_value.port_begin = 0;
      reset_value.port_end = 0;
      ctrl_versions.push_back(reset_value);
    endfunction

    // After lk_up falls, up to five core_clk edges pass until the outbound FIFO's run flag falls: the edge that
    // samples lk_up, the second synchronizer stage, the clear request, the stop of the FIFO's core side and the
    // flag itself. Three link_clk edges follow (two synchronizer stages and the edge at which the link side stops,
    // which can still start a TLP), so the last TLP of the old epoch starts at this link_clk edge at the latest.
    // It starts that late only where the first link_clk edge after the core_clk edge before the fall follows that
    // core_clk edge within drop_reach_gap.
    function void set_clocks(real core, real link);
      core_period = core;
      link_period = link;
      drop_start_edges = int'($ceil((5.0 * core + 3.0 * link) / link));
      drop_reach_gap = 5.0 * core + 3.0 * link - (drop_start_edges - 1) * link;
    endfunction

    // Offer times are those of the edge that first samples a TLP, one after the edge that presents it. A TLP
    // presented on the nth edge after a cause is sampled at most n + 1 periods after it, to within rounding.
    function bit within_drop_lag(realtime offered, realtime cause);
      return offered - cause <= (drop_start_edges + 1) * link_period + 0.0005;
    endfunction

    // a drop cause: lk_up fall, link reset or a withheld completion
    function void drop_cause(realtime t);
      count_recent_completions(t);
      last_cause_time = t;
      cause_times.push_back(t);
      drop_causes++;
      for (int d = next_report; d < descs.size(); d++)
        if (!descs[d].reported && !descs[d].dropped)
          descs[d].replay_allowed = 1;
    endfunction

    // completions taken just before an epoch change may be judged stale by the block
    function void count_recent_completions(realtime t);
      foreach (recent_completions[i])
        if (t - recent_completions[i] < 200.0)
          stale_possible++;
      recent_completions.delete();
    endfunction

    // core reset asserted: every unreported descriptor is dropped, and CTRL returns to 0 once the reset has passed
    // the synchronizer
    function void core_reset(realtime t);
      ntb_ctrl_version reset_value;
      reset_value = new();
      reset_value.value = 0;
      reset_value.begin_time = t;
      reset_value.end_time = t + 5 * core_period;
      reset_value.port_begin = t;
      reset_value.port_end = t + 5 * core_period;
      ctrl_versions.push_back(reset_value);
      for (int d = next_report; d < descs.size(); d++)
        if (!descs[d].reported && !descs[d].dropped) begin
          descs[d].dropped = 1;
          descs[d].drop_time = t;
        end
      line_half = 0;
      open_desc = -1;
    endfunction

    // beats taken on the west port; items are made per beat, because a write can close on a line's first beat
    function void beat_taken(logic [255:0] data, logic [31:0] be, logic [47:0] addr, logic [7:0] id, bit eod, realtime t);
      ntb_desc d;
      int items_before;
      if (!addr[5]) begin
        if (line_half)
          fail($sformatf("bench: first beat while a line is open at %h", addr));
        if (eod)
          fail("bench: eod on a first beat");
        line_half = 1;
        half_addr = addr;
        line_first_time[line_count] = t;
        translate(addr, half_miss, half_limit, half_paddr);
        if (open_desc < 0) begin
          d = new();
          d.number = descs.size();
          d.id = id;
          d.first_local = addr;
          d.first_item = item_paddr.size();
          d.end_item = item_paddr.size();
          d.open_time = t;
          // a descriptor opened by a beat taken after a drop, before cw_ready fell, waits on that drop
          if (last_cause_time >= 0 && t - last_cause_time <= DROP_TAKE_CYCLES * core_period + 0.0005)
            d.replay_allowed = 1;
          descs.push_back(d);
          open_desc = d.number;
        end
        d = descs[open_desc];
        if (d.id != id)
          fail($sformatf("bench: descriptor %0d changes id", d.number));
      end
      else begin
        if (!line_half || addr[47:6] != half_addr[47:6]) begin
          fail($sformatf("bench: second beat %h without its first", addr));
          return;
        end
        line_half = 0;
        lines_taken++;
        line_second_time[line_count] = t;
        d = descs[open_desc];
        d.lines++;
        d.miss |= half_miss;
        d.limit |= half_limit;
      end
      items_before = item_paddr.size();
      if (!half_miss && !half_limit)
        for (int k = 0; k < 8; k++)
          if (be[4*k +: 4] != 0) begin
            item_paddr.push_back(longint'(half_paddr) + 32 * addr[5] + 4 * k);
            item_be.push_back(be[4*k +: 4]);
            item_data.push_back(data[32*k +: 32]);
            item_desc.push_back(d.number);
            item_line.push_back(line_count);
            item_proven.push_back(0);
            item_sends.push_back(0);
            item_time.push_back(t);
          end
      d.end_item = item_paddr.size();
      if (addr[5])
        line_count++;
      if (pending_cut >= 0 && pending_cut + 1 < item_paddr.size()) begin
        check_cut(pending_cut);
        pending_cut = -1;
      end
      if (addr[5] && eod) begin
        d.closed = 1;
        d.end_beat_empty = item_paddr.size() == items_before;
        d.close_time = t;
        open_desc = -1;
      end
    endfunction

    // one observed MWr against a run of items; returns 1 when it matches
    function bit write_matches(logic [127:0] hdr, logic [255:0] data[$], logic [7:0] dwen[$], int first, bit report_faults);
      logic [31:0] dw0;
      logic [31:0] dw1;
      int n;
      longint addr;
      int lane0;
      int beats;
      logic [3:0] be;
      int g;
      int beat;
      int lane;
      logic [7:0] expected_dwen;
      string why;
      dw0 = hdr[31:0];
      dw1 = hdr[63:32];
      n = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
      addr = request_address(hdr);
      lane0 = int'(addr[4:2]);
      beats = (lane0 + n + 7) / 8;
      why = "";
      if (first + n > item_paddr.size())
        why = $sformatf("covers %0d DWs but only %0d items are pending", n, item_paddr.size() - first);
      else begin
        for (int j = 0; j < n && why == ""; j++) begin
          g = first + j;
          be = (j == 0) ? dw1[3:0] : (j == n - 1) ? dw1[7:4] : 4'hF;
          beat = (lane0 + j) / 8;
          lane = (lane0 + j) % 8;
          if (item_paddr[g] != addr + 4 * j)
            why = $sformatf("DW %0d address %h, expected %h", j, addr + 4 * j, item_paddr[g]);
          else if (item_be[g] != be)
            why = $sformatf("DW %0d at %h byte enables %h, expected %h", j, item_paddr[g], be, item_be[g]);
          else if (item_desc[g] != item_desc[first])
            why = $sformatf("write at %h joins descriptors %0d and %0d", addr, item_desc[first], item_desc[g]);
          else
            for (int b = 0; b < 4; b++)
              if (be[b] && data[beat][32*lane+8*b +: 8] != item_data[g][8*b +: 8])
                why = $sformatf("DW %0d at %h byte %0d is %h, expected %h", j, item_paddr[g], b,
                                data[beat][32*lane+8*b +: 8], item_data[g][8*b +: 8]);
        end
      end
      if (why == "" && data.size() != beats)
        why = $sformatf("write of %0d DWs at %h has %0d beats, expected %0d", n, addr, data.size(), beats);
      if (why == "")
        for (int k = 0; k < beats; k++) begin
          expected_dwen = 0;
          for (int l = 0; l < 8; l++)
            if (k * 8 + l >= lane0 && k * 8 + l < lane0 + n)
              expected_dwen[l] = 1;
          if (dwen[k] != expected_dwen && why == "")
            why = $sformatf("write at %h beat %0d lk_tx_dwen %h, expected %h", addr, k, dwen[k], expected_dwen);
        end
      if (why != "" && report_faults)
        fail($sformatf("lk_tx MWr: %s", why));
      return why == "";
    endfunction

    // header rules that hold for every MWr
    function void check_write_header(logic [127:0] hdr);
      logic [31:0] dw0;
      logic [31:0] dw1;
      int n;
      longint addr;
      dw0 = hdr[31:0];
      dw1 = hdr[63:32];
      n = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
      addr = request_address(hdr);
      check_request_format(hdr, "MWr");
      if ((dw0 & 32'h008F_EC00) != 0)
        fail($sformatf("MWr DW0 %h has reserved or attribute bits set", dw0));
      if (dw1[31:16] != requester_id)
        fail($sformatf("MWr requester ID %h, expected %h", dw1[31:16], requester_id));
      if (dw1[15:8] != 0)
        fail($sformatf("MWr tag %h, expected 0", dw1[15:8]));
      if (n > 64)
        fail($sformatf("MWr length %0d DWs", n));
      if (hdr[29] && (hdr[95:80] != 0 || hdr[97:96] != 0))
        fail($sformatf("MWr address bits 63:48 or 1:0 set in %h", hdr[127:64]));
      if ((addr >> 8) != ((addr + 4 * n - 1) >> 8))
        fail($sformatf("MWr at %h of %0d DWs crosses a 256 B boundary", addr, n));
      if (dw1[3:0] == 0)
        fail($sformatf("MWr at %h has first DW BE 0", addr));
      if (n == 1 && dw1[7:4] != 0)
        fail($sformatf("1-DW MWr at %h has last DW BE %h", addr, dw1[7:4]));
      if (n > 1 && dw1[7:4] == 0)
        fail($sformatf("MWr at %h of %0d DWs has last DW BE 0", addr, n));
      // PCIe allows partial enables in a write of 3 DWs or more, or of 2 DWs off a QW boundary, only where they
      // are contiguous with the data between its first and last DW
      if (n >= 3 || (n == 2 && addr[2])) begin
        if (!(dw1[3:0] inside {4'b1000, 4'b1100, 4'b1110, 4'b1111}))
          fail($sformatf("MWr at %h of %0d DWs has first DW BE %b, not contiguous", addr, n, dw1[3:0]));
        if (!(dw1[7:4] inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          fail($sformatf("MWr at %h of %0d DWs has last DW BE %b, not contiguous", addr, n, dw1[7:4]));
      end
    endfunction

    function void check_read_header(logic [127:0] hdr);
      logic [31:0] dw0;
      logic [31:0] dw1;
      dw0 = hdr[31:0];
      dw1 = hdr[63:32];
      if ((dw0 & 32'h1F07_EFFF) != 32'h0000_0001)
        fail($sformatf("flush read DW0 %h", dw0));
      if (dw0[12])
        fail($sformatf("flush read DW0 %h carries No Snoop", dw0));
      if (dw1[31:16] != requester_id)
        fail($sformatf("flush read requester ID %h, expected %h", dw1[31:16], requester_id));
      if (dw1[7:0] != 8'h0F)
        fail($sformatf("flush read byte enables %h", dw1[7:0]));
      check_request_format(hdr, "flush read");
      if (request_address(hdr) != {16'h0, flush_addr[47:2], 2'b00})
        fail($sformatf("flush read address %h, expected %h", request_address(hdr), flush_addr));
    endfunction

    // PCIe Base Specification, address-based routing: a request below 4 GB uses the 32-bit (3-DW) format, and
    // a 3-DW header leaves DW3 and the PH bits at 0 (Interface: other header bits are 0)
    function void check_request_format(logic [127:0] hdr, string what);
      if (hdr[29] && hdr[95:64] == 0)
        fail($sformatf("%s at %h in the 4-DW format, below 4 GB", what, request_address(hdr)));
      if (!hdr[29] && (hdr[127:96] != 0 || hdr[65:64] != 0))
        fail($sformatf("%s at %h: 3-DW header with DW3 %h and DW2 bits 1:0 %b", what, request_address(hdr),
                       hdr[127:96], hdr[65:64]));
    endfunction

    static function int read_tag(logic [127:0] hdr);
      return int'({hdr[23], hdr[19], hdr[47:40]});
    endfunction

    static function logic [127:0] read_key(logic [127:0] hdr);
      logic [127:0] key;
      key = hdr;
      key[23] = 0;
      key[19] = 0;
      key[47:40] = 0;
      return key;
    endfunction

    // the item run of a write with a byte run that continues into the next DW of the same line must not end there
    longint cut_start;
    int pending_cut = -1;

    function void check_cut(int last);
      int g;
      g = last + 1;
      if (g >= item_paddr.size()) begin
        pending_cut = last;
        return;
      end
      if (item_line[g] == item_line[last] && item_paddr[g] == item_paddr[last] + 4 && item_be[last][3] && item_be[g][0]
          && (item_paddr[g] % 256) != 0)
      begin
        string line_text;
        line_text = "";
        for (int i = 0; i < item_paddr.size(); i++)
          if (item_line[i] == item_line[last])
            line_text = {line_text, $sformatf(" %0h:%h", item_paddr[i] % 64, item_be[i])};
        fail($sformatf("write cut inside a byte run at %h: DW byte enables %h then %h, the write covers %h to %h; line DWs%s",
                       item_paddr[g], item_be[last], item_be[g], cut_start, item_paddr[last], line_text));
      end
    endfunction

    // entries before an intermediate flush read
    function bit intermediate_allowed(int entries);
      return entries >= FLUSH_INTERVAL;
    endfunction

    // A descriptor whose last beat sends nothing can end in a marker after its last write, and that write can take
    // an intermediate flush read, so the final read follows it directly. A read with no entry before it that ends
    // no descriptor makes the first read of the run before it intermediate and moves each final read on by one.
    function bit finals_move_on(ntb_entry e);
      int first;
      int last;
      int d;
      if (entries_since_flush != 0)
        return 0;
      last = stream.size() - 1;
      first = stream.size();
      while (first > 0 && stream[first-1].is_read)
        first--;
      if (first > last)
        return 0;
      d = stream[first].desc;
      if (d < 0 || !descs[d].end_beat_empty || !intermediate_allowed(stream[first].entries_before))
        return 0;
      for (int p = first; p <= last; p++)
        if (stream[p].desc != d + p - first || descs[stream[p].desc].reported)
          return 0;
      stream[first].desc = -1;
      for (int p = first + 1; p <= last; p++) begin
        stream[p].desc = d + p - first - 1;
        descs[stream[p].desc].final_seq = p;
      end
      e.desc = d + last - first;
      descs[e.desc].final_seq = stream.size();
      finals_moved++;
      return 1;
    endfunction

    // CTRL.JOIN_OFF is applied where writes are built. For a line whose first beat was taken at first, in a write
    // presented on lk_tx at presented, it is 1 where a CTRL write with JOIN_OFF 1 had completed at the port before
    // the first beat and no CTRL write with JOIN_OFF 0 and no core reset began before the write was presented, 0
    // likewise for JOIN_OFF 0, and -1 where either value can apply.
    function int join_off_state(realtime first, realtime presented);
      int last;
      bit value;
      last = join_off_taken(first);
      if (last < 0)
        return -1;
      value = ctrl_versions[last].value[3];
      for (int k = last + 1; k < ctrl_versions.size(); k++)
        if (ctrl_versions[k].port_begin < presented && ctrl_versions[k].value[3] != value)
          return -1;
      return value;
    endfunction

    // the last CTRL write completed at the port before t, or -1
    function int join_off_taken(realtime t);
      int last;
      last = -1;
      for (int k = 0; k < ctrl_versions.size(); k++)
        if (ctrl_versions[k].port_end >= 0 && ctrl_versions[k].port_end < t)
          last = k;
      return last;
    endfunction

    function int line_join_off(int line, realtime presented);
      return join_off_state(line_first_time[line], presented);
    endfunction

    // A first send that holds data of two or more lines is judged by the cycles in which its lines were taken on
    // cw and the cycle in which it was presented on lk_tx. A line taken after a CTRL write that set JOIN_OFF had
    // completed must be in writes of its own line, unless a CTRL write that clears it, or a core reset, began
    // before the write was presented.
    function void check_join(ntb_entry e, realtime presented);
      int first_line;
      int last_line;
      int g;
      int taken;
      bit all_unset;
      bit bound;
      bit after_clear;
      first_line = item_line[e.first_item];
      last_line = item_line[e.first_item + e.count - 1];
      e.joined = first_line != last_line;
      all_unset = 1;
      bound = 0;
      after_clear = 0;
      for (int line = first_line; line <= last_line; line++)
        case (line_join_off(line, presented))
          1: begin
            join_off_lines++;
            bound = 1;
            if (e.joined)
              fail($sformatf("MWr at %h of %0d DWs presented at %0.3f ns holds data of lines %0d to %0d, and line %0d was taken at %0.3f and %0.3f ns with CTRL.JOIN_OFF 1 (set by a CTRL write completed at %0.3f ns, %s)",
                             request_address(e.hdr), e.count, presented, first_line, last_line, line,
                             line_first_time[line], line_second_time.exists(line) ? line_second_time[line] : -1,
                             join_off_set_time(line_first_time[line]), next_clear_text(line_first_time[line])));
            all_unset = 0;
          end
          0: ;
          default: begin
            all_unset = 0;
            taken = join_off_taken(line_first_time[line]);
            if (taken >= 0 && ctrl_versions[taken].value[3])
              after_clear = 1;
          end
        endcase
      if (bound)
        join_off_writes++;
      if (e.joined) begin
        joined_writes++;
        if (all_unset)
          joined_unset++;
        if (after_clear)
          joined_after_clear++;
      end
      g = e.first_item;
      if (!e.joined && previous_joined && g > 0 && item_line[g-1] != item_line[g] && item_desc[g-1] == item_desc[g]
          && item_paddr[g] == item_paddr[g-1] + 4 && item_paddr[g] % 256 != 0
          && line_join_off(item_line[g], presented) != 0)
        join_off_closed++;
      previous_joined = e.joined;
    endfunction

    // completion time of the CTRL write that set JOIN_OFF in effect at t
    function realtime join_off_set_time(realtime t);
      realtime found;
      found = -1;
      foreach (ctrl_versions[k])
        if (ctrl_versions[k].port_end >= 0 && ctrl_versions[k].port_end < t)
          found = ctrl_versions[k].value[3] ? (found >= 0 ? found : ctrl_versions[k].port_end) : -1;
      return found;
    endfunction

    // the first CTRL write or core reset that cleared JOIN_OFF after t
    function string next_clear_text(realtime t);
      foreach (ctrl_versions[k])
        if (ctrl_versions[k].port_begin > t && !ctrl_versions[k].value[3])
          return $sformatf("the next write clearing it began at %0.3f ns", ctrl_versions[k].port_begin);
      return "and no write has cleared it since";
    endfunction

    // a beat taken on lk_rx; returns the class of the TLP at its last beat
    function rx_class_t rx_beat(bit sop, bit eop, logic [127:0] hdr, realtime t);
      logic [2:0] fmt;
      logic [4:0] kind;
      rx_class_t result;
      if (!rx_in_tlp) begin
        rx_framing_error = !sop;
        rx_hdr = hdr;
      end
      else if (sop)
        rx_framing_error = 1;
      rx_in_tlp = !eop;
      if (!eop)
        return RX_NONE;
      fmt = rx_hdr[31:29];
      kind = rx_hdr[28:24];
      if (rx_framing_error)
        result = RX_MALFORMED;
      else if (kind == 5'b01010 && fmt inside {3'b000, 3'b010} && rx_hdr[95:80] == requester_id)
        result = RX_COMPLETION;
      else if (kind[4:3] == 2'b10 && fmt inside {3'b001, 3'b011})
        result = RX_MESSAGE;
      else
        result = RX_MALFORMED;
      case (result)
        RX_COMPLETION: rx_completions++;
        RX_MESSAGE: rx_messages++;
        default: begin
          rx_malformed++;
          rx_malformed_time = t;
        end
      endcase
      return result;
    endfunction

    // a link reset ends the TLP being received
    function void rx_reset();
      rx_in_tlp = 0;
    endfunction

    // MALFORMED is expected once a malformed TLP has been taken since the bench last cleared the bit
    function bit malformed_expected();
      return rx_malformed_time >= 0 && rx_malformed_time > malformed_clear_time;
    endfunction

    function void mark_sent(ntb_entry e);
      e.sends++;
      for (int g = e.first_item; g < e.first_item + e.count; g++) begin
        item_sends[g]++;
        if (item_sends[g] > 1)
          descs[item_desc[g]].resent = 1;
      end
    endfunction

    function ntb_ctrl_version ctrl_write_begin(logic [31:0] value, realtime t);
      ntb_ctrl_version written;
      written = new();
      written.value = value;
      written.begin_time = t;
      ctrl_versions.push_back(written);
      return written;
    endfunction

    // a write that ends with an error never reached the register
    function void ctrl_write_end(ntb_ctrl_version written, realtime t, bit taken);
      written.end_time = t;
      if (!taken)
        foreach (ctrl_versions[k])
          if (ctrl_versions[k] == written) begin
            ctrl_versions.delete(k);
            break;
          end
    endfunction

    // CTRL version k can have been in effect at some time from lo to hi, each write taking effect up to lag later
    function bit ctrl_possible(int k, realtime lo, realtime hi, real lag);
      if (ctrl_versions[k].begin_time > hi)
        return 0;
      if (k + 1 < ctrl_versions.size() && ctrl_versions[k+1].end_time >= 0
          && ctrl_versions[k+1].end_time + lag < lo)
        return 0;
      return 1;
    endfunction

    function string ctrl_choices(int shift, int width, realtime lo, realtime hi, real lag, int floor);
      string text;
      text = "";
      for (int k = floor; k < ctrl_versions.size(); k++)
        if (ctrl_possible(k, lo, hi, lag))
          text = {text, $sformatf(" %0d", (ctrl_versions[k].value >> shift) & ((1 << width) - 1))};
      return text == "" ? " none" : text;
    endfunction

    // A header is built in C4, at the earliest two core_clk cycles after its last beat was taken. It is built at
    // the latest two core_clk cycles (C5 and the write pointer register) and two link_clk cycles (the pointer
    // synchronizer) before its TLP is first offered on lk_tx.
    function realtime built_by(realtime offered);
      return offered - 2 * core_period - 2 * link_period;
    endfunction

    // No Snoop of a first send: CTRL.NO_SNOOP in some cycle from lo to hi, never older than a value already sent.
    // A header built in the cycle after a CTRL write takes the new value, so no lag is allowed.
    function void check_no_snoop(ntb_entry e, realtime lo, realtime hi);
      bit no_snoop;
      no_snoop = e.hdr[12];
      for (int k = no_snoop_floor; k < ctrl_versions.size(); k++)
        if (ctrl_versions[k].value[2] == no_snoop && ctrl_possible(k, lo, hi, 0)) begin
          no_snoop_floor = k;
          return;
        end
      fail($sformatf("MWr at %h has No Snoop %0d, but CTRL.NO_SNOOP while its header could be built (%0.1f to %0.1f ns) was%s",
                     request_address(e.hdr), no_snoop, lo, hi,
                     ctrl_choices(2, 1, lo, hi, 0, no_snoop_floor)));
    endfunction

    // TC of a first send, at store position stream.size(). The TC in use loads CTRL.TC only while the store is
    // empty, so it may change only after the completion of the read before this entry was taken. It must follow
    // CTRL.TC once that completion has freed the store before this entry's first data came in, that is settle_ns
    // before. The TC in use lags CTRL.TC by a cycle. first_taken is -1 where no data marks the entry's arrival.
    function void check_traffic_class(ntb_entry e, realtime first_taken, realtime hi);
      int tc;
      int previous_tc;
      ntb_entry previous;
      bit may_change;
      bit must_follow;
      bit kept;
      realtime empty_from;
      realtime latest_effect;
      string what;
      tc = int'(e.hdr[22:20]);
      what = e.is_read ? "flush read" : $sformatf("MWr at %h", request_address(e.hdr));
      previous = stream.size() > 0 ? stream[stream.size()-1] : null;
      previous_tc = previous != null ? int'(previous.hdr[22:20]) : -1;
      if (previous == null) begin
        may_change = 1;
        must_follow = first_taken >= 0;
        empty_from = first_taken;
      end
      else begin
        may_change = previous.is_read && previous.freed_time >= 0 && previous.freed_time < hi;
        must_follow = may_change && first_taken >= 0 && first_taken > previous.freed_time + settle_ns;
        empty_from = must_follow ? first_taken : previous.freed_time;
      end
      if (!may_change && tc != previous_tc) begin
        if (e.is_read && !previous.is_read)
          fail($sformatf("flush read carries TC %0d, the writes before it TC %0d", tc, previous_tc));
        else
          fail($sformatf("%s has TC %0d while the store still holds entry %0d with TC %0d", what, tc,
                         stream.size() - 1, previous_tc));
        return;
      end
      kept = !must_follow && tc == previous_tc;
      for (int k = tc_floor; k < ctrl_versions.size(); k++) begin
        if (ctrl_versions[k].value[6:4] != tc)
          continue;
        if (kept ? ctrl_versions[k].begin_time <= hi : ctrl_possible(k, empty_from, hi, core_period)) begin
          if (previous != null && tc != previous_tc)
            tc_changes++;
          latest_effect = first_taken >= 0 ? first_taken : hi;
          for (int j = ctrl_versions.size() - 1; j >= 0; j--)
            if (ctrl_versions[j].end_time >= 0 && ctrl_versions[j].end_time < latest_effect) begin
              if (ctrl_versions[j].value[6:4] != tc)
                tc_waits++;
              break;
            end
          tc_floor = k;
          return;
        end
      end
      if (must_follow)
        fail($sformatf("%s has TC %0d, but the store was empty at %0.1f ns and CTRL.TC from then to %0.1f ns was%s", what,
                       tc, previous != null ? previous.freed_time + settle_ns : first_taken, hi,
                       ctrl_choices(4, 3, empty_from, hi, core_period, tc_floor)));
      else
        fail($sformatf("%s has TC %0d, but the TC in use could only be%s%s", what, tc,
                       previous_tc >= 0 ? $sformatf(" %0d or", previous_tc) : "",
                       ctrl_choices(4, 3, empty_from, hi, core_period, tc_floor)));
    endfunction

    // Epoch from a flush tag, at the time the read was first offered. Every change uses up a drop cause of its
    // own. A read of the old epoch can still be offered within the drop lag after the cause that ends that epoch,
    // so the first read of an epoch may follow its closing cause, and causes are dropped only once they lie that
    // far before the epoch's first read.
    function void note_epoch(int tag, realtime t);
      int epoch;
      int steps;
      epoch = tag >> 7;
      if (cur_epoch >= 0 && epoch != cur_epoch) begin
        while (cause_times.size() > 0 && !within_drop_lag(epoch_observed_time, cause_times[0]))
          void'(cause_times.pop_front());
        if (cause_times.size() == 0)
          fail($sformatf("flush tag epoch changes from %0d to %0d without a link drop or time-out", cur_epoch, epoch));
        steps = (epoch - cur_epoch) & 7;
        while (steps > 0 && cause_times.size() > 0) begin
          void'(cause_times.pop_front());
          steps--;
        end
        if (last_epoch_seen[epoch] >= 0 && t - last_epoch_seen[epoch] < cpl_timeout * 16.0 * core_period - 20.0)
          fail($sformatf("epoch %0d used again %0.1f ns after its last flush, within CPL_TIMEOUT", epoch,
                         t - last_epoch_seen[epoch]));
        epoch_change_time = t;
        epoch_observed_time = t;
        tag_owner.delete();
      end
      if (cur_epoch < 0)
        epoch_observed_time = t;
      cur_epoch = epoch;
      last_epoch_seen[epoch] = t;
    endfunction

    // replay start: the entry that the block sends first after an epoch change; stream.size() means nothing is sent again
    function int find_replay(logic [127:0] hdr, logic [255:0] data[$], logic [7:0] dwen[$], bit is_read);
      ntb_entry e;
      for (int p = stream.size(); p >= low_bound && p >= 0; p--) begin
        if (p > 0 && !(stream[p-1].is_read && stream[p-1].ever_delivered))
          continue;
        if (p == stream.size()) begin
          if (is_read || write_matches(hdr, data, dwen, next_new_item, 0))
            return p;
          continue;
        end
        e = stream[p];
        if (e.is_read != is_read)
          continue;
        if (is_read ? (read_key(hdr) == e.hdr) : (hdr == e.hdr && write_matches(hdr, data, dwen, e.first_item, 0)))
          return p;
      end
      return -1;
    endfunction

    // the TLP is the entry that the stream takes next, in a replay under way or as a new entry
    function bit expected_next(logic [127:0] hdr, logic [255:0] data[$], logic [7:0] dwen[$], bit is_read);
      ntb_entry e;
      if (send_ptr >= stream.size())
        return is_read || write_matches(hdr, data, dwen, next_new_item, 0);
      e = stream[send_ptr];
      if (e.is_read != is_read)
        return 0;
      return is_read ? read_key(hdr) == e.hdr : hdr == e.hdr && write_matches(hdr, data, dwen, e.first_item, 0);
    endfunction

    function void start_replay(int p, realtime t);
      replays++;
      last_replay_time = t;
      count_recent_completions(t);
      send_ptr = p;
      for (int d = next_report; d < descs.size(); d++)
        if (!descs[d].reported && !descs[d].dropped)
          descs[d].replay_allowed = 1;
    endfunction

    // one whole TLP taken on lk_tx; returns the read for the partner when it is a flush read that the partner received
    function ntb_read tlp_seen(logic [127:0] hdr, logic [255:0] data[$], logic [7:0] dwen[$], bit received, int session,
                               realtime t, realtime offered);
      logic [2:0] fmt;
      logic [4:0] kind;
      bit is_read;
      int tag;
      int seq;
      ntb_entry e;
      ntb_read r;
      int replay_at;
      fmt = hdr[31:29];
      kind = hdr[28:24];
      seq = -1;
      if (fmt inside {3'b010, 3'b011} && kind == 0)
        is_read = 0;
      else if (fmt inside {3'b000, 3'b001} && kind == 0)
        is_read = 1;
      else begin
        fail($sformatf("lk_tx TLP with Fmt %b Type %b", fmt, kind));
        return null;
      end
      if (is_read) begin
        check_read_header(hdr);
        if (data.size() != 1 || dwen[0] != 0)
          fail("flush read with payload lanes or more than one beat");
        tag = read_tag(hdr);
        if (tag_owner.exists(tag) && (tag >> 7) == cur_epoch)
          fail($sformatf("flush tag %h issued while still outstanding (read %0d of %0d, delivered %0b)", tag,
                         tag_owner[tag], stream.size(), stream[tag_owner[tag]].delivered));
      end
      else
        check_write_header(hdr);

      // Replay start after a drop cause. The block can still offer the entry it was about to send within the
      // drop lag after the cause, and that entry is not the start of the next replay.
      if (last_cause_time > last_replay_time && (!is_read || cur_epoch < 0 || (tag >> 7) != cur_epoch)
          && !(within_drop_lag(offered, last_cause_time) && expected_next(hdr, data, dwen, is_read))) begin
        replay_at = find_replay(hdr, data, dwen, is_read);
        if (replay_at >= 0 && replay_at < stream.size())
          start_replay(replay_at, t);
        else if (replay_at == stream.size() && is_read) begin
          last_replay_time = t;
          count_recent_completions(t);
        end
      end

      if (send_ptr < stream.size()) begin
        e = stream[send_ptr];
        if (e.is_read != is_read || (is_read && read_key(hdr) != e.hdr) || (!is_read && hdr != e.hdr)) begin
          fail($sformatf("lk_tx replay: TLP %h is not store entry %0d (%h), due next", hdr, send_ptr, e.hdr));
          return null;
        end
        if (!is_read) begin
          void'(write_matches(hdr, data, dwen, e.first_item, 1));
          if (e.joined && join_off_state(t, t) == 1)
            join_off_resent++;
        end
        else begin
          if (e.sends > 0 && tag == e.tag)
            fail($sformatf("flush read re-issued with its old tag %h", tag));
          e.tag = tag;
          e.delivered = 0;
          e.freed_time = -1;
          note_epoch(tag, offered);
          tag_owner[tag] = send_ptr;
        end
        seq = send_ptr;
        mark_sent(e);
        send_ptr++;
      end
      else if (is_read) begin
        e = new();
        e.is_read = 1;
        e.hdr = read_key(hdr);
        e.tag = tag;
        e.desc = -1;
        e.entries_before = entries_since_flush;
        if (next_final_desc < descs.size() && descs[next_final_desc].closed
            && next_new_item >= descs[next_final_desc].end_item) begin
          e.desc = next_final_desc;
          descs[next_final_desc].final_seq = stream.size();
          next_final_desc++;
        end
        else if (!intermediate_allowed(entries_since_flush) && !finals_move_on(e))
          fail($sformatf("flush read after %0d entries that ends no descriptor", entries_since_flush));
        check_traffic_class(e, e.desc >= 0 ? descs[e.desc].close_time : -1, built_by(offered));
        note_epoch(tag, offered);
        tag_owner[tag] = stream.size();
        entries_since_flush = 0;
        e.position = entries_appended;
        entries_appended++;
        seq = stream.size();
        stream.push_back(e);
        mark_sent(e);
        send_ptr = stream.size();
      end
      else begin
        if (!write_matches(hdr, data, dwen, next_new_item, 1))
          return null;
        e = new();
        e.is_read = 0;
        e.hdr = hdr;
        e.first_item = next_new_item;
        e.count = (hdr[9:0] == 0) ? 1024 : int'(hdr[9:0]);
        e.beats = data.size();
        e.desc = item_desc[next_new_item];
        if (e.desc != next_final_desc)
          fail($sformatf("write of descriptor %0d before the final flush read of descriptor %0d", e.desc,
                         next_final_desc));
        if (entries_since_flush >= FLUSH_INTERVAL)
          fail($sformatf("write after %0d store entries with no flush read", entries_since_flush));
        check_no_snoop(e, item_time[next_new_item + e.count - 1] + 2 * core_period, built_by(offered));
        check_traffic_class(e, item_time[next_new_item], built_by(offered));
        if (descs[e.desc].no_snoop_seen != 2'b11) begin
          descs[e.desc].no_snoop_seen[hdr[12]] = 1;
          if (descs[e.desc].no_snoop_seen == 2'b11)
            no_snoop_mixed++;
        end
        cut_start = item_paddr[next_new_item];
        check_cut(next_new_item + e.count - 1);
        check_join(e, offered - link_period);
        next_new_item += e.count;
        entries_since_flush += 1 + e.beats;
        if (entries_since_flush > max_entries_between_flushes)
          max_entries_between_flushes = entries_since_flush;
        writes_first++;
        e.position = entries_appended;
        entries_appended += 1 + e.beats;
        seq = stream.size();
        stream.push_back(e);
        mark_sent(e);
        send_ptr = stream.size();
      end
      if (is_read)
        flushes_seen++;

      // partner log
      if (received) begin
        log_seq.push_back(seq);
        log_generation.push_back(generation);
        log_is_read.push_back(is_read);
        log_session.push_back(session);
        if (!session_mark.exists(session))
          session_mark[session] = log_seq.size() - 1;
        if (is_read) begin
          r = new();
          r.generation = generation;
          r.seq = seq;
          r.session = session;
          r.log_index = log_seq.size() - 1;
          r.tag = tag;
          r.recv_time = t;
          return r;
        end
      end
      return null;
    endfunction

    // a completion taken by the block
    function void completion_taken(ntb_read r);
      ntb_entry e;
      ntb_entry w;
      int epoch;
      if (r.generation != generation)
        return;
      epoch = r.tag >> 7;
      if (epoch != cur_epoch)
        stale_certain++;
      // The count at a cause or a replay start has run before a completion of its time step reaches here, and a
      // completion can still be taken on the link_clk edge after lk_up falls.
      else if ($realtime - last_cause_time <= link_period || $realtime == last_replay_time)
        stale_possible++;
      else
        recent_completions.push_back($realtime);
      if (tag_owner.exists(r.tag) && tag_owner[r.tag] == r.seq)
        tag_owner.delete(r.tag);
      e = stream[r.seq];
      e.ever_delivered = 1;
      if (e.tag == r.tag && !e.delivered) begin
        e.delivered = 1;
        e.status = r.status;
      end
      if (e.tag == r.tag && epoch == cur_epoch && !r.withheld)
        e.freed_time = $realtime;
      if (!session_mark.exists(r.session))
        return;
      for (int i = session_mark[r.session]; i < r.log_index; i++) begin
        if (log_session[i] != r.session || log_generation[i] != generation || log_is_read[i])
          continue;
        w = stream[log_seq[i]];
        for (int g = w.first_item; g < w.first_item + w.count; g++)
          if (!item_proven[g]) begin
            item_proven[g] = 1;
            descs[item_desc[g]].proven_count++;
          end
      end
      if (r.log_index > session_mark[r.session])
        session_mark[r.session] = r.log_index;
      if (r.recv_time > latest_proof_read_time)
        latest_proof_read_time = r.recv_time;
      if (r.status != 0 && r.recv_time > latest_error_read_time)
        latest_error_read_time = r.recv_time;
    endfunction

    // a done report on the west edge
    function void report(logic [7:0] id, logic [3:0] status, logic [59:0] info, realtime t);
      ntb_desc d;
      int lines;
      bit error_required;
      reports_total++;
      while (next_report < descs.size() && descs[next_report].dropped && t > descs[next_report].drop_time + 8 * core_period)
        next_report++;
      if (next_report >= descs.size()) begin
        fail($sformatf("dd report of ID %0d with no descriptor open", id));
        return;
      end
      d = descs[next_report];
      if (id != d.id[7:0]) begin
        fail($sformatf("dd_id %0d, expected %0d (descriptor %0d)", id, d.id, d.number));
        return;
      end
      next_report++;
      reports++;
      d.reported = 1;
      if (!d.closed) begin
        fail($sformatf("ID %0d reported before its last line was taken", id));
        return;
      end
      if (d.proven_count != d.end_item - d.first_item)
        fail($sformatf("ID %0d reported with %0d of %0d DWs not proven by a completed flush read of their epoch", id,
                       d.end_item - d.first_item - d.proven_count, d.end_item - d.first_item));
      if (!(latest_proof_read_time > d.close_time))
        fail($sformatf("ID %0d reported with no completed flush read issued after its last line", id));
      lines = d.lines > 4095 ? 4095 : d.lines;
      if (info != {12'(lines), d.first_local})
        fail($sformatf("ID %0d dd_info %h, expected %h", id, info, {12'(lines), d.first_local}));
      if (status[0] != d.miss || status[1] != d.limit)
        fail($sformatf("ID %0d dd_status %b, window miss %0d and limit %0d expected", id, status, d.miss, d.limit));
      if (status[2] && !(latest_error_read_time > d.close_time))
        fail($sformatf("ID %0d dd_status bit 2 with no errored completion after it", id));
      if (strict_status && d.final_seq >= 0) begin
        error_required = stream[d.final_seq].delivered && stream[d.final_seq].status > 0;
        if (status[2] != error_required)
          fail($sformatf("ID %0d dd_status bit 2 is %0d, its flush completion status was %0d", id, status[2],
                         stream[d.final_seq].status));
      end
      if (d.resent && !status[3])
        fail($sformatf("ID %0d had writes sent again but dd_status bit 3 is 0", id));
      if (status[3] && !d.replay_allowed)
        fail($sformatf("ID %0d dd_status bit 3 with no link drop or time-out while it was open", id));
      if (d.final_seq + 1 > low_bound)
        low_bound = d.final_seq + 1;
    endfunction

    function int open_descriptors();
      int count;
      count = 0;
      for (int d = next_report; d < descs.size(); d++)
        if (!descs[d].reported && !descs[d].dropped)
          count++;
      return count;
    endfunction

    function int taken_descriptors();
      return descs.size();
    endfunction

    function void final_check();
      for (int d = next_report; d < descs.size(); d++)
        if (!descs[d].reported && !descs[d].dropped) begin
          fail($sformatf("ID %0d (descriptor %0d, %0d lines) never reported", descs[d].id, d, descs[d].lines));
          break;
        end
      if (line_half)
        fail("bench: a line was left half sent");
    endfunction

  endclass

endpackage
