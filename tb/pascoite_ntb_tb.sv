`timescale 1ns / 1ps

module pascoite_ntb_tb;

  import ntb_ref_model_pkg::*;

  // clocks, resets and test controls
  logic core_clk = 0;
  logic link_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic apb_rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // cache write and done report
  logic cw_valid = 0;
  wire cw_ready;
  logic [255:0] cw_data = 0;
  logic [31:0] cw_be = 0;
  logic [47:0] cw_addr = 0;
  logic [7:0] cw_id = 0;
  logic cw_eod = 0;
  wire dd_valid;
  wire [7:0] dd_id;
  wire [3:0] dd_status;
  wire [59:0] dd_info;

  // link
  wire lk_tx_valid;
  logic lk_tx_ready = 0;
  wire lk_tx_sop;
  wire lk_tx_eop;
  wire [127:0] lk_tx_hdr;
  wire [255:0] lk_tx_data;
  wire [7:0] lk_tx_dwen;
  logic lk_rx_valid = 0;
  wire lk_rx_ready;
  logic lk_rx_sop = 0;
  logic lk_rx_eop = 0;
  logic [127:0] lk_rx_hdr = 0;
  logic [255:0] lk_rx_data = 0;
  logic lk_up = 0;

  // registers
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  pascoite_ntb dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_be(cw_be),
    .cw_addr(cw_addr),
    .cw_id(cw_id),
    .cw_eod(cw_eod),
    .dd_valid(dd_valid),
    .dd_id(dd_id),
    .dd_status(dd_status),
    .dd_info(dd_info),
    .lk_tx_valid(lk_tx_valid),
    .lk_tx_ready(lk_tx_ready),
    .lk_tx_sop(lk_tx_sop),
    .lk_tx_eop(lk_tx_eop),
    .lk_tx_hdr(lk_tx_hdr),
    .lk_tx_data(lk_tx_data),
    .lk_tx_dwen(lk_tx_dwen),
    .lk_rx_valid(lk_rx_valid),
    .lk_rx_ready(lk_rx_ready),
    .lk_rx_sop(lk_rx_sop),
    .lk_rx_eop(lk_rx_eop),
    .lk_rx_hdr(lk_rx_hdr),
    .lk_rx_data(lk_rx_data),
    .lk_up(lk_up),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  ntb_ref_model model;

  // run settings
  string test_name = "traffic";
  int unsigned seed = 1;
  real core_period = 0.943;
  real link_period = 1.0;
  real apb_period = 10.0;
  real drive_skew = 0.1;
  real watchdog_us = 400.0;
  bit four_state;
  int scale = 100;

  // CTRL as the bench writes it; every run sends with a traffic class other than 0 and with No Snoop
  logic [2:0] ctrl_tc;
  bit ctrl_no_snoop = 1;
  bit ctrl_irq;
  bit ctrl_join_off;

  // random numbers: one generator per process group, so stimulus does not move when another group draws more
  int unsigned rng_state [8];

  function automatic int unsigned rand32(int stream_index);
    int unsigned x;
    x = rng_state[stream_index];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream_index] = x;
    return x;
  endfunction

  function automatic int urange(int stream_index, int low, int high);
    return low + int'(rand32(stream_index) % (high - low + 1));
  endfunction

  function automatic bit chance(int stream_index, int percent);
    return int'(rand32(stream_index) % 100) < percent;
  endfunction

  localparam int RNG_TEST = 0;
  localparam int RNG_PARTNER = 1;
  localparam int RNG_DRIVER = 2;
  localparam int RNG_DATA = 3;
  localparam int RNG_READY = 4;
  localparam int RNG_RECEIVE = 5;
  localparam int RNG_FIELDS = 6;
  localparam int RNG_MESSAGE = 7;

  // plusargs and clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("scale=%d", scale));
    four_state = $test$plusargs("four_state");
    for (int i = 0; i < 8; i++)
      rng_state[i] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (i + 1);
    for (int i = 0; i < 8; i++)
      void'(rand32(i));
    model = new();
    model.set_clocks(core_period, link_period);
    ctrl_tc = 3'(1 + seed % 7);
  end

  initial begin : core_clock
    int period_ps;
    int high_ps;
    #0;
    period_ps = int'(core_period * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) core_clk = 1;
      #((period_ps - high_ps) * 1ps) core_clk = 0;
    end
  end

  realtime link_first_edge;

  initial begin : link_clock
    #0;
    #((1 + (seed * 379) % 997) * 1ps);
    link_first_edge = $realtime + link_period / 2.0;
    forever begin
      #(link_period / 2.0) link_clk = 1;
      #(link_period / 2.0) link_clk = 0;
    end
  end

  initial begin : apb_clock
    #0;
    #((1 + (seed * 1543) % 9973) * 1ps);
    forever begin
      #(apb_period / 2.0) apb_clk = 1;
      #(apb_period / 2.0) apb_clk = 0;
    end
  end

  // reset bookkeeping
  realtime core_reset_time = -1;
  realtime core_release_time = -1;
  realtime link_reset_time = -1;
  realtime link_release_time = -1;
  realtime apb_reset_time = -1;
  bit core_generation_pending;
  bit initial_reset_done;
  int core_cycle;
  int link_cycle;
  int apb_cycle;
  int core_cycles_in_reset;
  int link_cycles_in_reset;
  int apb_cycles_in_reset;

  // outputs are judged only once the first core reset has reached the domain
  bit core_reset_acted;

  always @(posedge core_clk) begin
    core_cycle++;
    core_cycles_in_reset = core_rst_n ? 0 : core_cycles_in_reset + 1;
    if (core_cycles_in_reset > 4)
      core_reset_acted = 1;
  end

  always @(posedge apb_clk)
    apb_cycles_in_reset = apb_rst_n ? 0 : apb_cycles_in_reset + 1;

  // ports that accept nothing while their domain is in reset
  always @(posedge core_clk)
    if (core_cycles_in_reset > 4) begin
      if (cw_ready)
        model.fail("cw_ready is 1 while the core domain is in reset");
      if (dd_valid)
        model.fail("dd_valid is 1 while the core domain is in reset");
    end

  always @(posedge link_clk)
    if (link_cycles_in_reset > 4) begin
      if (lk_rx_ready)
        model.fail("lk_rx_ready is 1 while the link domain is in reset");
      if (lk_tx_valid)
        model.fail("lk_tx_valid is 1 while the link domain is in reset");
    end

  always @(posedge apb_clk)
    if (apb_cycles_in_reset > 4 && apb_pready)
      model.fail("apb_pready is 1 while the apb domain is in reset");

  // With MALFORMED as the only enabled error, apb_irq may be 1 only once a malformed TLP has been taken since the
  // bit was last cleared. A clear reaches apb_irq through the synchronizer of the apb domain.
  bit irq_watch;
  realtime irq_settle_until = -1;
  bit irq_failed;

  always @(posedge apb_clk) begin
    if (irq_watch && apb_rst_n && apb_irq && !model.malformed_expected() && $realtime > irq_settle_until
        && !irq_failed)
      model.fail($sformatf("apb_irq is 1 with only MALFORMED enabled and no malformed TLP taken since %0.3f ns (%0d messages taken)",
                           model.malformed_clear_time, model.rx_messages));
    irq_failed = apb_irq && irq_watch && !model.malformed_expected();
  end

  // control outputs never unknown once every domain has been reset
  always @(posedge core_clk)
    if (four_state && initial_reset_done)
      if ($isunknown({cw_ready, dd_valid, lk_tx_valid, lk_tx_sop, lk_tx_eop, lk_rx_ready, apb_pready, apb_pslverr,
                      apb_irq, scan_out}))
        model.fail($sformatf("control output unknown: cw_ready %b dd_valid %b lk_tx_valid %b sop %b eop %b lk_rx_ready %b pready %b pslverr %b irq %b scan_out %b",
                             cw_ready, dd_valid, lk_tx_valid, lk_tx_sop, lk_tx_eop, lk_rx_ready, apb_pready,
                             apb_pslverr, apb_irq, scan_out));

  always @(posedge link_clk)
    if (four_state && initial_reset_done)
      if ($isunknown({lk_tx_valid, lk_tx_sop, lk_tx_eop, lk_rx_ready}))
        model.fail("link control output unknown");

  always @(posedge core_clk)
    if (four_state && initial_reset_done && dd_valid && $isunknown({dd_id, dd_status, dd_info}))
      model.fail("dd report fields unknown while dd_valid is 1");

  // cache write driver
  typedef struct {
    logic [255:0] data;
    logic [31:0] be;
    logic [47:0] addr;
    logic [7:0] id;
    bit eod;
    int gap;
    bit probe;
    int drop_after;
  } beat_t;

  beat_t cw_queue[$];
  int cw_gap;
  bit cw_offering;
  bit cw_gaps_enabled;
  int cw_gap_percent = 0;
  int cw_gap_max = 3;
  realtime probe_time = -1;
  bit probe_pending;
  real latency_max;
  int latency_count;
  bit latency_phase [16];
  int core_drop_countdown = -1;
  int core_ready_rise_cycle = -1;
  realtime first_ready_after_release = -1;
  bit cw_ready_last;
  int beats_at_ready_rise;

  always @(posedge core_clk) begin
    if (cw_ready && !cw_ready_last && core_release_time >= 0 && first_ready_after_release < 0) begin
      first_ready_after_release = $realtime;
      beats_at_ready_rise += cw_valid;
    end
    cw_ready_last = cw_ready;
    if (cw_valid && cw_ready) begin
      if (core_generation_pending) begin
        core_generation_pending = 0;
        model.start_generation();
        tx_new_generation();
      end
      model.beat_taken(cw_data, cw_be, cw_addr, cw_id, cw_eod, $realtime);
      if (cw_queue.size() > 0) begin
        if (cw_queue[0].probe && !cw_addr[5]) begin
          probe_time = $realtime;
          probe_pending = 1;
        end
        if (cw_queue[0].drop_after >= 0)
          core_drop_countdown = cw_queue[0].drop_after;
        void'(cw_queue.pop_front());
      end
      cw_offering = 0;
      cw_gap = (cw_gaps_enabled && chance(RNG_DRIVER, cw_gap_percent)) ? urange(RNG_DRIVER, 1, cw_gap_max) : 0;
    end
    if (core_drop_countdown == 0)
      set_link(0);
    if (core_drop_countdown >= 0)
      core_drop_countdown--;
    #(drive_skew);
    if (!cw_offering && cw_gap > 0)
      cw_gap--;
    else if (!cw_offering && cw_queue.size() > 0 && core_rst_n) begin
      cw_offering = 1;
      cw_data = cw_queue[0].data;
      cw_be = cw_queue[0].be;
      cw_addr = cw_queue[0].addr;
      cw_id = cw_queue[0].id;
      cw_eod = cw_queue[0].eod;
    end
    cw_valid = cw_offering;
  end

  // a core reset abandons whatever the driver still holds and cancels descriptors being queued
  int traffic_token;
  bit traffic_hold;

  task automatic cw_abandon();
    traffic_token++;
    traffic_hold = 1;
    cw_queue.delete();
    cw_offering = 0;
    cw_valid = 0;
    cw_gap = 0;
  endtask

  // done reports
  always @(posedge core_clk)
    if (dd_valid && core_reset_acted)
      model.report(dd_id, dd_status, dd_info, $realtime);

  // completions the bench delivers as stale on purpose, and stale counts the specification leaves open
  int stale_extra;
  int stale_slack;

  // partner: transmit side of the link
  int session;
  bit session_live;
  bit tx_in_tlp;
  logic [127:0] tx_hdr;
  logic [255:0] tx_data[$];
  logic [7:0] tx_dwen[$];
  int tx_session;
  bit tx_live;
  longint tx_data_beats;
  int tx_ready_percent = 100;
  bit tx_ready_bursty;
  int tx_stall_left;
  realtime tx_block_until = -1;
  int tx_sop_forbidden_from = -1;
  bit tx_sop_forbidden;
  int tx_drop_on_sop = -1;
  int tx_core_reset_on_sop = -1;
  int tx_link_reset_on_sop = -1;
  int tx_trigger_cycle = -1;
  int tx_trigger_kind;
  int tx_tlps;
  int tx_writes;
  int tx_reads;
  int tx_cut;
  int tx_ignored;
  int mark_cycle[$];
  longint mark_beats[$];
  bit marks_enabled;
  int lk_up_low_cycles;
  realtime lk_down_time = -1;

  // the first offer of the TLP on lk_tx, which the block must hold until it is taken
  bit tx_offer_held;
  int tx_offer_up_low;
  int tx_start_latest;
  int drop_start_latest;
  int tx_offer_core_cycle;
  realtime tx_offer_time;

  // the first TLP after a core reset carries the fields written after it
  bit fields_due;

  task automatic tx_new_generation();
    if (tx_in_tlp)
      model.fail("a TLP was still open on lk_tx when new lines were taken after a core reset");
    tx_sop_forbidden = 0;
    fields_due = 1;
  endtask

  function automatic void tlp_done();
    ntb_read read;
    bit received;
    bit is_write;
    longint address;
    is_write = tx_hdr[30];
    tx_tlps++;
    if (is_write)
      tx_writes++;
    else
      tx_reads++;
    received = tx_live && session_live && tx_session == session;
    read = model.tlp_seen(tx_hdr, tx_data, tx_dwen, received, session, $realtime, tx_offer_time);
    if (fields_due) begin
      fields_due = 0;
      if (tx_hdr[22:20] != ctrl_tc || is_write && tx_hdr[12] != ctrl_no_snoop)
        model.fail($sformatf("first TLP after a core reset has TC %0d and No Snoop %0d, CTRL was written with TC %0d and NO_SNOOP %0d",
                             tx_hdr[22:20], tx_hdr[12], ctrl_tc, ctrl_no_snoop));
    end
    if (read != null)
      partner_schedule(read);
    if (!is_write && marks_enabled) begin
      mark_cycle.push_back(link_cycle);
      mark_beats.push_back(tx_data_beats);
    end
    if (is_write && probe_pending) begin
      real latency;
      latency = $realtime - probe_time;
      probe_pending = 0;
      if (latency > latency_max)
        latency_max = latency;
      latency_count++;
      latency_phase[phase_of(probe_time)] = 1;
    end
  endfunction

  // one of 16 phases of link_clk
  function automatic int phase_of(realtime t);
    return int'($floor((t - $floor(t / link_period) * link_period) / link_period * 16.0)) % 16;
  endfunction

  always @(posedge link_clk) begin
    link_cycle++;
    link_cycles_in_reset = link_rst_n ? 0 : link_cycles_in_reset + 1;
    // lk_up_low_cycles still holds the count of the edge that presented the TLP
    if (lk_tx_valid && lk_tx_sop && !tx_offer_held) begin
      tx_offer_up_low = lk_up_low_cycles;
      tx_offer_core_cycle = core_cycle;
      tx_offer_time = $realtime;
    end
    lk_up_low_cycles = lk_up ? 0 : lk_up_low_cycles + 1;
    tx_offer_held = link_rst_n && lk_tx_valid && lk_tx_sop && !lk_tx_ready;
    if (!link_rst_n) begin
      if (lk_tx_valid && lk_tx_ready)
        tx_ignored++;
      if (tx_in_tlp)
        tx_cut++;
      tx_in_tlp = 0;
    end
    else if (lk_tx_valid && lk_tx_ready) begin
      if (lk_tx_sop) begin
        if (tx_in_tlp)
          model.fail("lk_tx_sop inside a TLP");
        if (tx_sop_forbidden && tx_offer_core_cycle - tx_sop_forbidden_from > 24)
          model.fail("lk_tx starts a TLP after a core reset before any new line");
        if (tx_offer_up_low > tx_start_latest)
          tx_start_latest = tx_offer_up_low;
        if (tx_offer_up_low > drop_start_latest)
          drop_start_latest = tx_offer_up_low;
        if (tx_offer_up_low > model.drop_start_edges)
          model.fail($sformatf("lk_tx starts a TLP on link_clk edge %0d after lk_up fell, later than edge %0d",
                               tx_offer_up_low, model.drop_start_edges));
        tx_in_tlp = 1;
        tx_hdr = lk_tx_hdr;
        tx_data.delete();
        tx_dwen.delete();
        tx_session = session;
        tx_live = session_live;
        if (lk_tx_hdr[30] && lk_tx_hdr[9:0] == 10'd64) begin
          if (tx_drop_on_sop >= 0) begin
            tx_trigger_cycle = link_cycle + tx_drop_on_sop;
            tx_trigger_kind = 0;
            tx_drop_on_sop = -1;
          end
          if (tx_core_reset_on_sop >= 0) begin
            tx_trigger_cycle = link_cycle + tx_core_reset_on_sop;
            tx_trigger_kind = 1;
            tx_core_reset_on_sop = -1;
          end
          if (tx_link_reset_on_sop >= 0) begin
            tx_trigger_cycle = link_cycle + tx_link_reset_on_sop;
            tx_trigger_kind = 2;
            tx_link_reset_on_sop = -1;
          end
        end
      end
      else if (!tx_in_tlp)
        model.fail("lk_tx beat outside a TLP");
      if (tx_in_tlp) begin
        tx_data.push_back(lk_tx_data);
        tx_dwen.push_back(lk_tx_dwen);
        if (lk_tx_dwen != 0)
          tx_data_beats++;
        if (lk_tx_eop) begin
          tx_in_tlp = 0;
          tlp_done();
        end
        else if (tx_data.size() > 8)
          model.fail("lk_tx TLP longer than 8 beats");
      end
    end
    else if (tx_in_tlp && !lk_tx_valid)
      model.fail("lk_tx_valid falls inside a TLP");
    release_held_completions();
    if (tx_trigger_cycle == link_cycle) begin
      tx_trigger_cycle = -1;
      case (tx_trigger_kind)
        0: set_link(0);
        1: fork core_reset_now(); join_none
        default: fork link_reset_now(); join_none
      endcase
    end
    #(drive_skew);
    if (tx_stall_left > 0) begin
      tx_stall_left--;
      lk_tx_ready = 0;
    end
    else if (tx_ready_bursty && chance(RNG_READY, 100 - tx_ready_percent)) begin
      tx_stall_left = urange(RNG_READY, 0, 12);
      lk_tx_ready = 0;
    end
    else
      lk_tx_ready = chance(RNG_READY, tx_ready_percent);
  end

  // lk_tx holds while stalled
  property tx_stable_while_stalled;
    @(posedge link_clk) disable iff (!link_rst_n)
      lk_tx_valid && !lk_tx_ready |=> lk_tx_valid && $stable(lk_tx_sop) && $stable(lk_tx_eop) && $stable(lk_tx_hdr)
                                      && $stable(lk_tx_data) && $stable(lk_tx_dwen);
  endproperty
  assert property (tx_stable_while_stalled)
    else $error("lk_tx changed while lk_tx_valid was 1 and lk_tx_ready was 0");

  property tx_read_single_beat;
    @(posedge link_clk) disable iff (!link_rst_n)
      lk_tx_valid && lk_tx_sop && lk_tx_hdr[31:30] == 2'b00 |-> lk_tx_eop && lk_tx_dwen == 0;
  endproperty
  assert property (tx_read_single_beat)
    else $error("flush read on lk_tx is not a single beat with sop, eop and no lanes");

  // partner: completions on the receive side
  // A received TLP as the partner sends it. no_sop leaves sop off its first beat, and sop_at sets sop again on a
  // later beat, which then carries inner_hdr. meant is the class the bench means it to have.
  typedef struct {
    ntb_read read;
    logic [127:0] hdr;
    logic [255:0] data;
    int beats;
    realtime due;
    bit stale;
    bit no_sop;
    int sop_at;
    logic [127:0] inner_hdr;
    rx_class_t meant;
  } completion_t;

  completion_t cpl_queue[$];
  completion_t held[$];
  completion_t cpl_current;
  bit cpl_active;
  int cpl_beat;
  real rtt_min = 100.0;
  real rtt_max = 100.0;
  bit reverse_pairs;
  ntb_read pair_first;
  realtime pair_time;
  int error_percent;
  int message_percent;
  int withhold_next;
  bit hold_on_drop;
  bit hold_on_core_reset;
  bit hold_one_late;
  ntb_read late_read;
  bit late_taken;
  int rx_gap_percent;
  int cpl_taken;
  int stale_delivered;
  int withheld_count;
  logic [31:0] last_cpl_dw0 = 0;
  bit last_cpl_data;
  int rx_ready_rise_takes;
  logic [31:0] rx_filler;
  bit rx_offer_at_release;
  bit stale_at_release;
  bit message_at_release;
  int messages_at_release;
  bit lk_rx_ready_last;
  int rx_ready_rise_messages;
  int messages_taken;
  int messages_in_replay;
  ntb_read cpl_handoff[$];
  int cpl_handoff_count;

  function automatic logic [127:0] completion_header(int tag, int status, bit with_data, logic [15:0] requester);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = with_data ? 32'h4A00_0001 : 32'h0A00_0000;
    dw0[23] = tag[9];
    dw0[19] = tag[8];
    dw1 = {16'h0100, 3'(status), 1'b0, 12'd4};
    dw2 = {requester, 8'(tag), 8'h00};
    return {32'h0, dw2, dw1, dw0};
  endfunction

  function automatic void queue_completion(completion_t c);
    int i;
    i = cpl_queue.size();
    while (i > 0 && cpl_queue[i-1].due > c.due)
      i--;
    cpl_queue.insert(i, c);
  endfunction

  function automatic completion_t make_completion(ntb_read read, realtime due);
    completion_t c;
    bit with_data;
    read.status = chance(RNG_PARTNER, error_percent) ? (chance(RNG_PARTNER, 50) ? 1 : 4) : 0;
    with_data = read.status == 0;
    read.dw0 = rand32(RNG_PARTNER);
    c.read = read;
    c.hdr = completion_header(read.tag, read.status, with_data, model.requester_id);
    c.data = {224'h0, read.dw0};
    c.beats = 1;
    c.due = due;
    c.stale = 0;
    c.meant = RX_COMPLETION;
    return c;
  endfunction

  // tag indices seen, a completion withheld by index, and completions held until the store has moved on
  bit index_seen [128];
  int index_count;
  int withhold_index = -1;
  realtime withheld_at = -1;
  int withheld_epoch;
  bit late_mode;
  bit late_wanted [128];
  int late_limit = 16;
  int late_round;
  completion_t late_list[$];
  longint late_target[$];
  int late_delivered;
  ntb_read last_read;
  ntb_read watched_read;
  realtime watched_taken_time = -1;

  // Late completions go out once the store has moved on, and a read held for reversal that got no partner within
  // 150 ns is answered alone. Both run in the transmit process, after the TLPs of the same edge.
  function automatic void release_held_completions();
    for (int i = late_list.size() - 1; i >= 0; i--)
      if (model.entries_appended >= late_target[i]) begin
        completion_t c;
        c = late_list[i];
        c.due = $realtime;
        queue_completion(c);
        late_list.delete(i);
        late_target.delete(i);
        late_delivered++;
      end
    if (reverse_pairs && pair_first != null && $realtime - pair_time > 150.0) begin
      queue_completion(make_completion(pair_first, pair_first.recv_time + rtt_min));
      pair_first = null;
    end
  endfunction

  function automatic void partner_schedule(ntb_read read);
    realtime due;
    int index;
    last_read = read;
    due = read.recv_time + rtt_min + (rtt_max - rtt_min) * real'(rand32(RNG_PARTNER) % 1000) / 1000.0;
    index = read.tag % 128;
    if (!index_seen[index]) begin
      index_seen[index] = 1;
      index_count++;
    end
    // only a first send is withheld, so that the drop cause does not fall inside a replay already under way
    if (withhold_index == index && model.stream[read.seq].sends == 1) begin
      withhold_index = -1;
      withheld_at = read.recv_time;
      withheld_epoch = read.tag >> 7;
      withheld_count++;
      read.withheld = 1;
      held.push_back(make_completion(read, due));
      model.drop_cause($realtime);
      return;
    end

    // The late completion is given when the store has taken about 1024 entries more than at its read, with
    // some entries still held, so that a position kept modulo 1024 would fall between tail and head again.
    if (late_mode && late_wanted[index] && late_list.size() < late_limit) begin
      late_wanted[index] = 0;
      late_list.push_back(make_completion(read, due));
      late_target.push_back(model.stream[read.seq].position + 1024 + 24 + 40 * (late_round % 3));
      late_round++;
      return;
    end
    if (withhold_next > 0) begin
      withhold_next--;
      withheld_count++;
      read.withheld = 1;
      held.push_back(make_completion(read, due));
      model.drop_cause($realtime);
      return;
    end
    if (hold_one_late && !late_taken) begin
      late_taken = 1;
      late_read = read;
      held.push_back(make_completion(read, due));
      return;
    end
    if (reverse_pairs) begin
      if (pair_first == null) begin
        pair_first = read;
        pair_time = $realtime;
        return;
      end
      queue_completion(make_completion(read, due));
      queue_completion(make_completion(pair_first, due));
      pair_first = null;
      return;
    end
    queue_completion(make_completion(read, due));
    if (message_percent > 0 && chance(RNG_MESSAGE, message_percent))
      queue_completion(make_message(due));
  endfunction

  // Messages (release 2.1): Msg or MsgD, Type 10rrr, of one beat or several, with every other header bit drawn.
  // Half of them carry REQUESTER_ID and the last flush tag in DW2, as its completion would.
  function automatic logic [127:0] message_header(bit with_data);
    logic [127:0] hdr;
    for (int k = 0; k < 4; k++)
      hdr[32*k +: 32] = rand32(RNG_MESSAGE);
    hdr[31:29] = with_data ? 3'b011 : 3'b001;
    hdr[28:27] = 2'b10;
    if (chance(RNG_MESSAGE, 50)) begin
      hdr[95:80] = model.requester_id;
      if (last_read != null) begin
        hdr[79:72] = 8'(last_read.tag);
        hdr[23] = last_read.tag[9];
        hdr[19] = last_read.tag[8];
      end
    end
    return hdr;
  endfunction

  function automatic completion_t make_message(realtime due, int beats = 0);
    completion_t c;
    logic [31:0] filler;
    bit with_data;
    with_data = chance(RNG_MESSAGE, 50);
    c.read = null;
    c.hdr = message_header(with_data);
    filler = rand32(RNG_MESSAGE);
    c.data = {8{filler}};
    c.beats = beats;
    if (beats == 0)
      c.beats = chance(RNG_MESSAGE, 50) ? 1 : 0;
    if (c.beats == 0)
      c.beats = urange(RNG_MESSAGE, 2, 4);
    c.due = due;
    c.stale = 0;
    c.meant = RX_MESSAGE;
    return c;
  endfunction

  task automatic queue_messages(int count);
    for (int i = 0; i < count; i++)
      queue_completion(make_message($realtime));
  endtask

  bit messages_stop;
  bit messages_busy;

  task automatic message_background(int gap_min, int gap_max);
    messages_busy = 1;
    while (!messages_stop) begin
      wait_ns(urange(RNG_MESSAGE, gap_min, gap_max));
      if (session_live)
        queue_messages(urange(RNG_MESSAGE, 1, 3));
    end
    messages_busy = 0;
  endtask

  task automatic stop_messages();
    messages_stop = 1;
    while (messages_busy)
      core_tick();
  endtask

  always @(posedge link_clk) begin
    rx_class_t taken_class;
    if (lk_rx_ready && !lk_rx_ready_last && lk_rx_valid && rx_offer_at_release) begin
      rx_ready_rise_takes++;
      if (cpl_current.meant == RX_MESSAGE)
        rx_ready_rise_messages++;
      rx_offer_at_release = 0;
    end
    lk_rx_ready_last = lk_rx_ready;
    if (!link_rst_n)
      model.rx_reset();
    if (lk_rx_valid && lk_rx_ready && link_rst_n) begin
      taken_class = model.rx_beat(lk_rx_sop, lk_rx_eop, lk_rx_hdr, $realtime);
      if (lk_rx_eop) begin
        if (cpl_current.meant != RX_NONE && taken_class != cpl_current.meant)
          model.fail($sformatf("bench: a received TLP with header %h meant as %s is judged %s", cpl_current.hdr,
                               cpl_current.meant.name(), taken_class.name()));
        if (taken_class == RX_MESSAGE) begin
          messages_taken++;
          if (model.send_ptr < model.stream.size())
            messages_in_replay++;
        end
        cpl_active = 0;
        cpl_taken++;
        if (cpl_current.read != null) begin
          if (cpl_current.read == watched_read)
            watched_taken_time = $realtime;
          cpl_handoff.push_back(cpl_current.read);
          cpl_handoff_count <= cpl_handoff_count + 1;
          if (cpl_current.hdr[31:29] == 3'b010) begin
            last_cpl_dw0 = cpl_current.data[31:0];
            last_cpl_data = 1;
          end
          else
            last_cpl_data = 0;
        end
        if (cpl_current.stale)
          stale_delivered++;
      end
      else
        cpl_beat++;
    end
    #(drive_skew);
    if (!cpl_active && cpl_queue.size() > 0 && cpl_queue[0].due <= $realtime
        && (session_live && link_rst_n || rx_offer_at_release) && !chance(RNG_RECEIVE, rx_gap_percent)) begin
      cpl_current = cpl_queue.pop_front();
      cpl_active = 1;
      cpl_beat = 0;
    end
    lk_rx_valid = cpl_active;
    lk_rx_sop = cpl_active && (cpl_beat == 0 ? !cpl_current.no_sop : cpl_beat == cpl_current.sop_at);
    lk_rx_eop = cpl_active && cpl_beat == cpl_current.beats - 1;
    lk_rx_hdr = 128'h0;
    if (cpl_active && cpl_beat == 0)
      lk_rx_hdr = cpl_current.hdr;
    else if (cpl_active && cpl_beat == cpl_current.sop_at)
      lk_rx_hdr = cpl_current.inner_hdr;
    // The filler of later beats is drawn in a branch of its own, because Verilator makes a replicated call in an
    // arm of ?: even where that arm is not taken. Later beats of a message also carry a header field that is not
    // to be read.
    lk_rx_data = 256'h0;
    if (cpl_active && cpl_beat == 0)
      lk_rx_data = cpl_current.data;
    else if (cpl_active) begin
      rx_filler = rand32(RNG_RECEIVE);
      lk_rx_data = {8{rx_filler}};
      if (cpl_current.meant == RX_MESSAGE && cpl_beat != cpl_current.sop_at)
        lk_rx_hdr = {4{rx_filler}};
    end
  end

  // A completion reaches the model through a nonblocking update, after every TLP and drop cause of its time
  // step, so that its stale count does not depend on the order of the processes that one link_clk edge wakes.
  always @(cpl_handoff_count)
    while (cpl_handoff.size() > 0)
      model.completion_taken(cpl_handoff.pop_front());

  // a received TLP that the block must drop (not a completion, or another requester)
  task automatic inject_foreign(int kind);
    completion_t c;
    c.read = null;
    c.due = $realtime;
    c.stale = 0;
    c.beats = 1;
    c.data = {8{rand32(RNG_DATA)}};
    c.meant = kind < 2 ? RX_MALFORMED : RX_COMPLETION;
    case (kind)
      0: c.hdr = completion_header(urange(RNG_PARTNER, 0, 1023), 0, 1, model.requester_id ^ 16'h0101);
      1: begin
        c.hdr = {32'h0, 32'h0, 32'h0100_000F, 32'h6000_0010};
        c.beats = 3;
      end
      2: begin
        c.hdr = completion_header((model.cur_epoch < 0 ? 0 : model.cur_epoch) * 128 + 127, 0, 1, model.requester_id);
        c.beats = 2;
      end
      default: c.hdr = completion_header(urange(RNG_PARTNER, 0, 1023), 0, 1, model.requester_id);
    endcase
    queue_completion(c);
  endtask

  // link up and down
  // lk_up changes through a nonblocking assignment, because a call at a core_clk edge would otherwise race the
  // block's synchronizer, and simulators order that race differently.
  function automatic void set_link(bit up);
    if (up == lk_up)
      return;
    if (!up) begin
      lk_up <= 0;
      lk_down_time = $realtime;
      session_live = 0;
      model.drop_cause($realtime);
      drop_pending_completions(hold_on_drop);
    end
    else begin
      session++;
      lk_up <= 1;
      session_live = link_rst_n;
    end
  endfunction

  function automatic void drop_pending_completions(bit keep);
    if (keep)
      foreach (cpl_queue[i])
        if (cpl_queue[i].read != null) begin
          cpl_queue[i].stale = 1;
          held.push_back(cpl_queue[i]);
        end
    cpl_queue.delete();
    if (pair_first != null && keep)
      held.push_back(make_completion(pair_first, $realtime));
    pair_first = null;
    // A first beat on the port can still be taken at the next edge. Only a completion, one beat long, is taken
    // back. Any other TLP goes on to its last beat, because a TLP cut after its first beat would make the next one
    // malformed.
    if (cpl_active && cpl_beat == 0 && cpl_current.read != null) begin
      cpl_active = 0;
      if (keep && cpl_current.read != null) begin
        cpl_current.stale = 1;
        held.push_back(cpl_current);
      end
    end
  endfunction

  // deliver held completions now, as stale ones
  task automatic deliver_held(int count);
    for (int i = 0; i < count && held.size() > 0; i++) begin
      completion_t c;
      c = held.pop_front();
      c.due = $realtime;
      c.stale = 1;
      queue_completion(c);
    end
  endtask

  // Arms an action on the next 256 B write on lk_tx. With no such write within 2 us it happens anyway, unless the
  // trigger was armed again meanwhile, because a later step's trigger is not this one's.
  int write_trigger_arms;

  task automatic arm_write_trigger(int kind, int cycles);
    int arm;
    case (kind)
      0: tx_drop_on_sop = cycles;
      1: tx_core_reset_on_sop = cycles;
      default: tx_link_reset_on_sop = cycles;
    endcase
    write_trigger_arms++;
    arm = write_trigger_arms;
    fork
      begin
        #(2000.0);
        if (arm == write_trigger_arms) begin
          if (kind == 0 && tx_drop_on_sop >= 0) begin
            tx_drop_on_sop = -1;
            set_link(0);
          end
          if (kind == 1 && tx_core_reset_on_sop >= 0) begin
            tx_core_reset_on_sop = -1;
            core_reset_now();
          end
          if (kind == 2 && tx_link_reset_on_sop >= 0) begin
            tx_link_reset_on_sop = -1;
            link_reset_now();
          end
        end
      end
    join_none
  endtask

  // resets
  task automatic core_reset_now(int cycles = 0);
    int hold_cycles;
    if (!core_rst_n)
      return;
    $display("core reset at %0.3f ns", $realtime);
    core_rst_n = 0;
    core_reset_time = $realtime;
    cw_abandon();
    model.core_reset($realtime);
    core_generation_pending = 1;
    tx_sop_forbidden = 1;
    tx_sop_forbidden_from = core_cycle;
    if (hold_on_core_reset)
      drop_pending_completions(1);
    hold_cycles = cycles > 0 ? cycles : urange(RNG_TEST, 5, 40);
    repeat (hold_cycles) @(posedge core_clk);
    #(urange(RNG_TEST, 0, 900) * 1ps);
    core_rst_n = 1;
    core_release_time = $realtime;
    first_ready_after_release = -1;
  endtask

  task automatic link_reset_now();
    if (!link_rst_n)
      return;
    $display("link reset at %0.3f ns", $realtime);
    link_rst_n = 0;
    link_reset_time = $realtime;
    session_live = 0;
    model.drop_cause($realtime);
    drop_pending_completions(hold_on_drop);
    // the partner does not go on with a TLP that the reset cut
    cpl_active = 0;
    repeat (urange(RNG_TEST, 5, 30)) @(posedge link_clk);
    if (stale_at_release && held.size() > 0) begin
      completion_t c;
      c = held.pop_front();
      c.due = 0;
      c.stale = 1;
      cpl_queue.push_front(c);
      rx_offer_at_release = 1;
      stale_extra++;
    end
    if (message_at_release) begin
      cpl_queue.push_front(make_message(0));
      rx_offer_at_release = 1;
      messages_at_release++;
    end
    #(urange(RNG_TEST, 0, 950) * 1ps);
    link_rst_n = 1;
    link_release_time = $realtime;
    session++;
    session_live = lk_up;
  endtask

  task automatic apb_reset_now(int cycles);
    apb_rst_n = 0;
    apb_reset_time = $realtime;
    repeat (cycles) @(posedge apb_clk);
    #(urange(RNG_TEST, 0, 9000) * 1ps);
    apb_rst_n = 1;
  endtask

  // register port
  bit apb_lock;
  int apb_aborts;

  // The wait is judged only at the nominal periods, with every domain out of reset from well before the setup
  // phase to the end of the access.
  function automatic bit apb_wait_judged(realtime start);
    if (core_period < 0.933 || core_period > 0.953 || apb_period != 10.0)
      return 0;
    if (!core_rst_n || !apb_rst_n || core_reset_time >= 0 && core_reset_time > start - 200.0)
      return 0;
    if (core_release_time >= 0 && core_release_time > start - 200.0)
      return 0;
    return apb_reset_time < start - 200.0;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    ntb_ctrl_version ctrl_written;
    realtime access_start;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1;
    aborted = 0;
    error = 0;
    rdata = 0;
    @(posedge apb_clk);
    access_start = $realtime;
    #(drive_skew);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_clk);

    // A CTRL write takes effect once the request from its setup edge has passed the core side's synchronizer, and
    // before the acknowledge has passed the two stages back, so at least two apb_clk edges before apb_pready is seen.
    ctrl_written = null;
    if (write && addr == REG_CTRL) begin
      ctrl_written = model.ctrl_write_begin(wdata, $realtime + core_period);
      ctrl_written.port_begin = access_start;
    end
    #(drive_skew);
    apb_penable = 1;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n) begin
        aborted = 1;
        apb_aborts++;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited++;
      if (waited > 400) begin
        model.fail($sformatf("APB access to %h never completes", addr));
        break;
      end
    end
    if (ctrl_written != null && !aborted && !error)
      ctrl_written.port_end = $realtime;
    if (ctrl_written != null)
      model.ctrl_write_end(ctrl_written, $realtime - 2 * apb_period, !error);
    if (!aborted && waited != 3 && apb_wait_judged(access_start))
      model.fail($sformatf("APB access to %h completes after %0d wait cycles, 3 expected at the nominal clock periods",
                           addr, waited));
    #(drive_skew);
    apb_psel = 0;
    apb_penable = 0;
    apb_lock = 0;
  endtask

  // Reads go back to back, each setup phase in the cycle after the previous access phase. An access may end
  // with an error only while the core domain is in reset, and then reads 0.
  task automatic apb_read_burst(logic [11:0] addr, logic [31:0] expected, int count, output int errors);
    int waited;
    while (apb_lock)
      @(posedge apb_clk);
    apb_lock = 1;
    errors = 0;
    @(posedge apb_clk);
    #(drive_skew);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = addr;
    for (int i = 0; i < count; i++) begin
      @(posedge apb_clk);
      #(drive_skew);
      apb_penable = 1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready)
          break;
        waited++;
        if (waited > 400) begin
          model.fail($sformatf("APB read of %h never completes", addr));
          break;
        end
      end
      if (apb_pslverr) begin
        errors++;
        if (apb_prdata != 0)
          model.fail($sformatf("APB read of %h ends with an error and data %h", addr, apb_prdata));
      end
      else if (apb_prdata != expected)
        model.fail($sformatf("APB read of %h in a burst reads %h, expected %h", addr, apb_prdata, expected));
      #(drive_skew);
      apb_penable = 0;
      apb_psel = i < count - 1;
    end
    apb_lock = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1, addr, data, rdata, error, aborted);
    if (error && !aborted)
      model.fail($sformatf("APB write to %h ends with pslverr", addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(0, addr, 0, data, error, aborted);
    if (error && !aborted)
      model.fail($sformatf("APB read of %h ends with pslverr", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      model.fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  // stops at the first access that an apb reset ends; returns 1 when every access completed
  // SRAM contents are undefined until written, so a read-back of an entry never written only shows VALID clear
  bit window_written [128];

  task automatic table_write_checked(int index, logic [63:0] entry, output bit done);
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    logic [31:0] rdata;
    bit error;
    bit aborted;
    addresses = '{REG_TABLE_INDEX, REG_TABLE_DATA_LO, REG_TABLE_DATA_HI, REG_TABLE_CMD};
    values = '{32'(index), entry[31:0], entry[63:32], 32'h1};
    done = 0;
    for (int i = 0; i < 4; i++) begin
      apb_access(1, addresses[i], values[i], rdata, error, aborted);
      if (aborted)
        return;
      if (error)
        model.fail($sformatf("APB write to %h ends with pslverr", addresses[i]));
    end
    done = 1;
    model.window_table[index] = entry;
    window_written[index] = 1;
  endtask

  task automatic table_write(int index, logic [63:0] entry);
    bit done;
    table_write_checked(index, entry, done);
  endtask

  task automatic table_read(int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_CMD, 2);
    reg_read(REG_TABLE_DATA_LO, low);
    reg_read(REG_TABLE_DATA_HI, high);
    entry = {high, low};
  endtask

  // windows: 64 KB each; 0 to 7 whole, 8 and 9 limited to 16 KB, 10 invalid
  int window_log2 = 16;
  logic [47:0] window_base [16];
  logic [15:0] requester_id = 16'h2A01;
  logic [47:0] flush_address = 48'h0000_7F00_0040;
  int cpl_timeout = 256;
  realtime enable_time = -1;

  task automatic configure(bit enable);
    model.window_log2 = window_log2;
    model.flush_addr = flush_address;
    model.requester_id = requester_id;
    model.cpl_timeout = cpl_timeout;
    reg_write(REG_WINDOW_SIZE, window_log2);
    reg_write(REG_FLUSH_ADDR_LO, flush_address[31:0]);
    reg_write(REG_FLUSH_ADDR_HI, flush_address[47:32]);
    reg_write(REG_REQUESTER_ID, requester_id);
    reg_write(REG_CPL_TIMEOUT, cpl_timeout);
    for (int w = 0; w < 10; w++)
      table_write(w, {1'b1, (w >= 8) ? 15'd4 : 15'd0, window_base[w]});
    table_write(10, {1'b0, 15'd0, window_base[10]});
    if (enable) begin
      enable_time = $realtime;
      ctrl_write(1);
    end
  endtask

  function automatic logic [31:0] ctrl_word(bit enable);
    return {25'h0, ctrl_tc, ctrl_join_off, ctrl_no_snoop, ctrl_irq, enable};
  endfunction

  task automatic ctrl_write(bit enable);
    reg_write(REG_CTRL, ctrl_word(enable));
  endtask

  // a traffic class other than 0 and other than the one in CTRL
  function automatic logic [2:0] other_tc();
    int tc;
    tc = urange(RNG_FIELDS, 1, 6);
    if (tc >= ctrl_tc && ctrl_tc != 0)
      tc++;
    return 3'(tc);
  endfunction

  function automatic void choose_windows();
    for (int w = 0; w < 16; w++) begin
      window_base[w] = {4'h0, 20'(rand32(RNG_TEST)), 24'(rand32(RNG_TEST)) & 24'hFFF000};
      if (w == 1)
        window_base[w][47:16] = 32'hFFFF_FFFF;
      // below 4 GB, where PCIe requires the 3-DW format
      if (w == 2)
        window_base[w][47:32] = 16'h0000;
    end
  endfunction

  // lines and descriptors
  logic [7:0] next_id = 0;
  int descs_queued;
  int max_open = 160;
  logic [24:0] local_high;

  function automatic logic [47:0] local_address(int window, int offset);
    logic [47:0] addr;
    addr = {local_high, 23'h0};
    addr = addr | (48'(window) << window_log2) | 48'(offset);
    return addr;
  endfunction

  typedef enum int {BE_FULL, BE_RANDOM, BE_SPARSE, BE_ZERO_LINE, BE_RUNS, BE_FIRST_BEAT} be_mode_t;

  // byte enables of one DW, byte runs only (a DW never holds two separate runs)
  function automatic logic [3:0] random_dw_be();
    int pick;
    logic [3:0] options [8] = '{4'h1, 4'h3, 4'h7, 4'h8, 4'hC, 4'hE, 4'h6, 4'h2};
    pick = urange(RNG_DATA, 0, 99);
    if (pick < 55)
      return 4'hF;
    if (pick < 75)
      return 4'h0;
    return options[pick % 8];
  endfunction

  int runs_rotation;
  int first_beat_rotation;

  function automatic logic [63:0] line_be(be_mode_t mode);
    logic [63:0] be;
    case (mode)
      BE_FULL: be = '1;
      BE_SPARSE: be = 64'h0F0F0F0F_0F0F0F0F;
      BE_ZERO_LINE: be = 0;
      // byte runs that start or end inside a DW and continue into the next one
      BE_RUNS: begin
        be = 64'hFF03_FC1F_78FF_EFFF;
        be = (be << (4 * runs_rotation)) | (be >> (64 - 4 * runs_rotation));
        runs_rotation = (runs_rotation + 1) % 16;
      end
      // data in the first beat only, ending in an open write of full DWs, of single DWs or of neither
      BE_FIRST_BEAT: begin
        logic [31:0] first_beats [4] = '{32'hFFFF_FFFF, 32'h8FFF_FFF0, 32'hEEEE_FF00, 32'h0000_FFFF};
        be = {32'h0, first_beats[first_beat_rotation]};
        first_beat_rotation = (first_beat_rotation + 1) % 4;
      end
      default: begin
        if (chance(RNG_DATA, 40))
          be = '1;
        else
          for (int k = 0; k < 16; k++)
            be[4*k +: 4] = random_dw_be();
      end
    endcase
    return be;
  endfunction

  task automatic queue_line(logic [47:0] addr, bit eod, be_mode_t mode, int gap, bit probe, int drop_after);
    beat_t beat;
    logic [63:0] be;
    logic [511:0] data;
    be = line_be(mode);
    for (int k = 0; k < 16; k++)
      data[32*k +: 32] = rand32(RNG_DATA);
    for (int half = 0; half < 2; half++) begin
      beat.data = data[256*half +: 256];
      beat.be = be[32*half +: 32];
      beat.addr = {addr[47:6], 1'(half), 5'h0};
      beat.id = next_id;
      beat.eod = eod && half == 1;
      beat.gap = gap;
      beat.probe = probe && half == 0;
      beat.drop_after = (half == 0) ? drop_after : -1;
      cw_queue.push_back(beat);
    end
  endtask

  // Test threads poll just after a clock edge, once the bench's own processes of that edge have run, because
  // simulators order processes that wake on one edge differently.
  task automatic core_tick();
    @(posedge core_clk);
    #(drive_skew / 2.0);
  endtask

  task automatic link_tick();
    @(posedge link_clk);
    #(drive_skew / 2.0);
  endtask

  // waits while too many descriptors are open, so IDs are never reused early and the queue stays short
  task automatic wait_room();
    int waited;
    waited = 0;
    while (descs_queued - model.reports >= max_open || cw_queue.size() > 64 || traffic_hold) begin
      core_tick();
      waited++;
      if (waited > 200000) begin
        model.fail($sformatf("no progress: %0d descriptors queued, %0d reported", descs_queued, model.reports));
        end_run();
      end
    end
  endtask

  // one descriptor of contiguous lines from a window offset
  task automatic queue_desc(int window, int offset, int lines, be_mode_t mode, int gap = 0);
    int token;
    wait_room();
    token = traffic_token;
    for (int i = 0; i < lines; i++) begin
      if (token != traffic_token)
        return;
      queue_line(local_address(window, offset + 64 * i), i == lines - 1, mode, gap, 0, -1);
    end
    next_id++;
    descs_queued++;
  endtask

  // a descriptor of a given number of 256 B writes in one of the whole windows
  task automatic queue_writes_desc(int writes, be_mode_t mode = BE_FULL);
    int window;
    int offset;
    window = urange(RNG_TEST, 0, 7);
    offset = urange(RNG_TEST, 0, 65535 / 256 - writes) * 256;
    queue_desc(window, offset, 4 * writes, mode);
  endtask

  // A random line of the whole windows. Each draw is a statement of its own, because simulators evaluate the
  // arguments of a call in different orders.
  function automatic void random_line(output int window, output int offset);
    offset = urange(RNG_TEST, 0, 1023) * 64;
    window = urange(RNG_TEST, 0, 7);
  endfunction

  // a descriptor with random size, lines and byte enables, sometimes split over two places
  task automatic queue_random_desc(int error_percent_lines = 0);
    int lines;
    int window;
    int offset;
    bit jump;
    int token;
    wait_room();
    token = traffic_token;
    lines = chance(RNG_TEST, 70) ? urange(RNG_TEST, 1, 8) : urange(RNG_TEST, 9, 40);
    window = urange(RNG_TEST, 0, 7);
    offset = urange(RNG_TEST, 0, 1023 - lines) * 64;
    jump = chance(RNG_TEST, 20);
    for (int i = 0; i < lines; i++) begin
      int line_window;
      int line_offset;
      be_mode_t mode;
      line_window = window;
      line_offset = offset + 64 * i;
      if (jump && i >= lines / 2)
        line_offset = (offset + 64 * i + 8192) % 65536;
      if (chance(RNG_TEST, error_percent_lines)) begin
        line_window = chance(RNG_TEST, 50) ? 10 : urange(RNG_TEST, 8, 9);
        line_offset = (line_window == 10) ? line_offset : 16384 + (line_offset % 32768);
      end
      mode = chance(RNG_TEST, 25) ? BE_RANDOM : chance(RNG_TEST, 3) ? BE_ZERO_LINE : BE_FULL;
      if (token != traffic_token)
        return;
      queue_line(local_address(line_window, line_offset), i == lines - 1, mode,
                 chance(RNG_TEST, cw_gap_percent) ? urange(RNG_TEST, 0, 4) : 0, 0, -1);
    end
    next_id++;
    descs_queued++;
  endtask

  // waits until every descriptor queued so far is reported
  task automatic wait_idle(real limit_us, string what);
    realtime start;
    start = $realtime;
    while (cw_queue.size() > 0 || cw_offering || model.open_descriptors() > 0 || model.line_half) begin
      core_tick();
      if ($realtime - start > limit_us * 1000.0) begin
        model.fail($sformatf("%s: %0d descriptors still open after %0.1f us (queue %0d, stream %0d, sent to %0d, lk_up %0b)",
                             what, model.open_descriptors(), limit_us, cw_queue.size(), model.stream.size(),
                             model.send_ptr, lk_up));
        model.final_check();
        end_run();
      end
    end
  endtask

  // A completion taken at the port still crosses to the core and passes K1 and K2 before its index is free, so
  // the wait ends 16 core cycles after the last one.
  task automatic wait_reads_answered(real limit_us, string what);
    realtime start;
    start = $realtime;
    while (model.tag_owner.size() > 0 || cpl_active || cpl_queue.size() > 0) begin
      core_tick();
      if ($realtime - start > limit_us * 1000.0) begin
        model.fail($sformatf("%s: %0d flush reads still outstanding after %0.1f us", what, model.tag_owner.size(),
                             limit_us));
        return;
      end
    end
    wait_core(16);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) core_tick();
  endtask

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  // start of every run
  task automatic bring_up();
    choose_windows();
    local_high = 25'(rand32(RNG_TEST));
    core_rst_n = 0;
    link_rst_n = 0;
    apb_rst_n = 0;
    lk_up = 0;
    #(120.0);
    core_rst_n = 1;
    link_rst_n = 1;
    apb_rst_n = 1;
    session_live = 0;
    repeat (8) @(posedge apb_clk);
    initial_reset_done = 1;
    set_link(1);
    session_live = 1;
    configure(1);
  endtask

  // counters and the end of a run
  bit check_counters = 1;
  bit check_received;
  bit check_link_drops;
  int link_drops_expected;
  bit ending;

  task automatic counter_checks();
    logic [31:0] value;
    logic [31:0] timeouts;
    reg_read(REG_LINES, value);
    if (value != model.lines_taken)
      model.fail($sformatf("LINES reads %0d, %0d lines taken", value, model.lines_taken));
    reg_read(REG_WRITES, value);
    if (value != model.writes_first)
      model.fail($sformatf("WRITES reads %0d, %0d distinct writes seen on lk_tx", value, model.writes_first));
    // A drop or a time-out empties the header FIFO (16 entries) of reads already counted, with at most two more on
    // their way into it, so each can hide 18 issued reads from lk_tx.
    reg_read(REG_TIMEOUTS, timeouts);
    reg_read(REG_FLUSHES, value);
    if (value < model.flushes_seen || value > model.flushes_seen + 18 * (model.drop_causes + timeouts))
      model.fail($sformatf("FLUSHES reads %0d, %0d flush reads seen on lk_tx with %0d drops and %0d time-outs", value,
                           model.flushes_seen, model.drop_causes, timeouts));
    reg_read(REG_DONE, value);
    if (value != model.reports)
      model.fail($sformatf("DONE reads %0d, %0d reports seen", value, model.reports));
    reg_read(REG_STALE, value);
    if (value < model.stale_certain + stale_extra
        || value > model.stale_certain + stale_extra + model.stale_possible + stale_slack)
      model.fail($sformatf("STALE reads %0d, expected %0d to %0d", value, model.stale_certain + stale_extra,
                           model.stale_certain + stale_extra + model.stale_possible + stale_slack));
    if (check_link_drops) begin
      reg_read(REG_LINK_DROPS, value);
      if (value != link_drops_expected)
        model.fail($sformatf("LINK_DROPS reads %0d, expected %0d", value, link_drops_expected));
    end
    $display("counters: lines %0d writes %0d flushes %0d reports %0d replays %0d stale %0d (+%0d possible)",
             model.lines_taken, model.writes_first, model.flushes_seen, model.reports, model.replays,
             model.stale_certain + stale_extra, model.stale_possible);
  endtask

  task automatic end_run();
    if (ending)
      return;
    ending = 1;
    $display("run %s seed %0d: %0d TLPs (%0d writes, %0d reads), %0d completions, %0d reports, max %0d store entries between flush reads, %0.1f us",
             test_name, seed, tx_tlps, tx_writes, tx_reads, cpl_taken, model.reports_total,
             model.max_entries_between_flushes, $realtime / 1000.0);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", model.errors);
    $finish;
  endtask

  task automatic finish_run();
    wait_idle(60.0, "end of run");
    model.final_check();
    if (check_received)
      malformed_check("ERROR_STATUS.MALFORMED at the end of the run");
    $display("fields: %0d traffic class changes, %0d TLPs with the old class while a new one waited, %0d descriptors with both No Snoop values",
             model.tc_changes, model.tc_waits, model.no_snoop_mixed);
    if (check_counters)
      counter_checks();
    end_run();
  endtask

  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    model.fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    end_run();
  end

  // workload: latency into an idle block, then sustained 256 B writes
  task automatic test_workload();
    int phases;
    real figure;
    real worst;
    int window;
    int offset;
    rtt_min = 100.0;
    rtt_max = 100.0;
    tx_ready_percent = 100;

    // isolated lines at many phases of link_clk against core_clk
    for (int i = 0; i < 64; i++) begin
      wait_idle(20.0, "latency probe");
      wait_ns(150.0);
      wait_core(urange(RNG_TEST, 1, 37));

      // Then on to a core_clk edge after which the first beat is taken in a phase not measured yet. Each cycle
      // moves the phase by 57 ps, so a random start alone leaves phases out too often.
      for (int k = 0; k < 20 && latency_phase[phase_of($realtime - drive_skew / 2.0 + core_period)]; k++)
        wait_core(1);
      random_line(window, offset);
      queue_line(local_address(window, offset), 1, BE_FULL, 0, 1, -1);
      next_id++;
      descs_queued++;
      phases = 0;
      foreach (latency_phase[p])
        phases += latency_phase[p];
      if (i >= 31 && phases >= 16)
        break;
    end
    wait_idle(20.0, "latency probes");
    phases = 0;
    foreach (latency_phase[p])
      phases += latency_phase[p];
    $display("write latency over %0d lines at %0d of 16 phases: max %0.3f ns", latency_count, phases, latency_max);
    if (phases < 16)
      model.fail($sformatf("latency measured at only %0d phases", phases));
    $display("FIGURE write_latency_ns %0.3f", latency_max);

    // sustained 256 B writes with the partner at the specification's round-trip limit for full rate
    rtt_min = 260.0;
    rtt_max = 260.0;
    worst = 1000.0;
    for (int size_index = 0; size_index < 3; size_index++) begin
      int writes;
      int descs;
      int first;
      int last;
      real pct;
      writes = size_index == 0 ? 1 : size_index == 1 ? 4 : 16;
      descs = (size_index == 0 ? 240 : size_index == 1 ? 70 : 20) * scale / 100;
      mark_cycle.delete();
      mark_beats.delete();
      marks_enabled = 1;
      for (int d = 0; d < descs; d++)
        queue_writes_desc(writes);
      wait_idle(40.0, "sustained writes");
      marks_enabled = 0;
      first = mark_cycle.size() / 4;
      last = mark_cycle.size() - 1 - mark_cycle.size() / 10;
      if (last - first < 4) begin
        model.fail("sustained window too short");
        continue;
      end
      pct = 100.0 * real'(mark_beats[last] - mark_beats[first]) / real'(mark_cycle[last] - mark_cycle[first]);
      $display("sustained 256 B writes, %0d per descriptor: %0d beats in %0d link cycles, %0.2f%%", writes,
               mark_beats[last] - mark_beats[first], mark_cycle[last] - mark_cycle[first], pct);
      if (pct < worst)
        worst = pct;
    end
    $display("FIGURE link_throughput_pct %0.2f", worst);
    finish_run();
  endtask

  // CTRL writes at random times under traffic, each read back. No Snoop applies from the next header built, a
  // new traffic class once the store is empty.
  bit fields_stop;
  bit fields_busy;

  task automatic field_changes(int tc_percent, int procedure_percent, int gap_min, int gap_max, int join_percent = 0);
    fields_busy = 1;
    while (!fields_stop) begin
      wait_ns(urange(RNG_FIELDS, gap_min, gap_max));
      if (fields_stop)
        break;
      if (join_percent > 0 && chance(RNG_FIELDS, join_percent)) begin
        ctrl_join_off = !ctrl_join_off;
        ctrl_write(1);
      end
      else if (!chance(RNG_FIELDS, tc_percent)) begin
        ctrl_no_snoop = !ctrl_no_snoop;
        ctrl_write(1);
      end
      else if (chance(RNG_FIELDS, procedure_percent))
        tc_change_procedure();
      else begin
        ctrl_tc = other_tc();
        ctrl_write(1);
      end
      reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL read back");
    end
    fields_busy = 0;
  endtask

  // software's procedure for a new class: no descriptor after the current one until the store is idle and
  // STATUS.TC_IN_USE equals CTRL.TC
  task automatic tc_change_procedure();
    logic [31:0] value;
    realtime start;
    traffic_hold = 1;
    ctrl_tc = other_tc();
    ctrl_write(1);
    start = $realtime;
    value = 0;
    while (!(value[3] && value[6:4] == ctrl_tc) && $realtime - start < 20000.0)
      reg_read(REG_STATUS, value);
    if (!(value[3] && value[6:4] == ctrl_tc))
      model.fail($sformatf("STATUS reads %h 20 us after CTRL.TC was written with %0d: IDLE %0b TC_IN_USE %0d", value,
                           ctrl_tc, value[3], value[6:4]));
    traffic_hold = 0;
  endtask

  task automatic stop_field_changes();
    fields_stop = 1;
    while (fields_busy)
      core_tick();
  endtask

  // once idle, the TC in use is the one in CTRL
  task automatic tc_in_use_idle(string what);
    logic [31:0] value;
    wait_ns(50.0);
    reg_read(REG_STATUS, value);
    if (!value[3] || value[6:4] != ctrl_tc)
      model.fail($sformatf("%s reads %h: IDLE %0b TC_IN_USE %0d, expected idle with CTRL.TC %0d", what, value,
                           value[3], value[6:4], ctrl_tc));
  endtask

  // descriptors of 1, 4 and 16 writes, random ones, the sparse 64-line descriptor, back-pressure and reordering
  task automatic test_traffic();
    rtt_min = 40.0;
    rtt_max = 400.0;
    tx_ready_percent = 75;
    tx_ready_bursty = 1;
    cw_gaps_enabled = 1;
    cw_gap_percent = 10;

    // No Snoop set and cleared while descriptors are under way
    fields_stop = 0;
    fork
      field_changes(0, 0, 60, 400);
    join_none
    for (int i = 0; i < 12 * scale / 100; i++) begin
      queue_writes_desc(1);
      queue_writes_desc(4);
      queue_writes_desc(16);
    end
    for (int i = 0; i < 120 * scale / 100; i++)
      queue_random_desc();

    // byte runs through partial DWs
    queue_desc(4, 8192, 16, BE_RUNS);
    first_beat_last_lines();

    // a descriptor larger than the store, then a full one
    queue_desc(2, 0, 64, BE_SPARSE);
    queue_desc(3, 4096, 1, BE_FULL);
    wait_idle(40.0, "sparse descriptor");
    stop_field_changes();
    $display("descriptors whose writes carry both No Snoop values: %0d", model.no_snoop_mixed);
    if (model.no_snoop_mixed == 0)
      model.fail("bench: no descriptor had NO_SNOOP changed between its writes");

    // short descriptors back to back so that records are written while others retire
    tx_ready_percent = 100;
    tx_ready_bursty = 0;
    rtt_min = 20.0;
    rtt_max = 60.0;
    cw_gaps_enabled = 0;
    for (int i = 0; i < 200 * scale / 100; i++) begin
      be_mode_t mode;
      int window;
      int offset;
      mode = chance(RNG_TEST, 80) ? BE_FULL : BE_RANDOM;
      random_line(window, offset);
      queue_desc(window, offset, 1, mode);
    end
    wait_idle(40.0, "short descriptors");

    // JOIN_OFF under load, set behind a full buffer, its link use, and cleared behind a stalled partner
    join_off_changes();
    join_off_behind_full_buffer();
    join_off_rate();
    join_off_cleared_behind_stall();

    // round trip above the limit: the block must stall cleanly
    rtt_min = 450.0;
    rtt_max = 450.0;
    for (int i = 0; i < 60 * scale / 100; i++)
      queue_writes_desc(chance(RNG_TEST, 50) ? 1 : 4);
    zero_line_after_interval();
    write_closed_when_link_idle();
    finish_run();
  endtask

  // The first line of a descriptor is taken while the link side holds TLPs, so its write stays open to be
  // joined. Once the link side has sent everything, the write must go out with no further line.
  task automatic write_closed_when_link_idle();
    int window;
    int offset;
    wait_idle(20.0, "before a write closed by an idle link");
    rtt_min = 100.0;
    rtt_max = 100.0;
    tx_ready_percent = 0;
    tx_ready_bursty = 0;
    queue_writes_desc(1);
    while (cw_queue.size() > 0 || cw_offering)
      core_tick();
    wait_ns(50.0);
    wait_room();
    window = urange(RNG_TEST, 0, 7);
    offset = urange(RNG_TEST, 0, 255) * 256;
    queue_line(local_address(window, offset), 0, BE_FULL, 0, 0, -1);
    while (cw_queue.size() > 0 || cw_offering)
      core_tick();
    wait_ns(50.0);
    if (model.next_new_item == model.item_paddr.size())
      model.fail("bench: the line taken while the link side was busy was sent at once");
    tx_ready_percent = 100;
    wait_ns(400.0);
    if (model.next_new_item != model.item_paddr.size())
      model.fail($sformatf("%0d DWs taken on cw are not on lk_tx 400 ns after the link side began to empty, with no line following",
                           model.item_paddr.size() - model.next_new_item));
    queue_line(local_address(window, offset + 64), 1, BE_FULL, 0, 0, -1);
    next_id++;
    descs_queued++;
    wait_idle(20.0, "write closed by an idle link");
  endtask

  // Descriptors whose last line has data in its first beat only. Where that beat leaves a write open, the
  // write's header ends the descriptor, otherwise an end marker does, and one final flush read follows either way.
  task automatic first_beat_last_lines();
    int lines;
    for (int i = 0; i < 8; i++) begin
      wait_room();
      lines = i < 4 ? 1 : 3;
      for (int l = 0; l < lines; l++)
        queue_line(local_address(6, 8192 * i + 64 * l), l == lines - 1, l == lines - 1 ? BE_FIRST_BEAT : BE_FULL, 0, 0,
                   -1);
      next_id++;
      descs_queued++;
    end
  endtask

  // Lines 128 bytes apart are never joined, so 43 of them make 129 store entries and the intermediate flush read
  // falls at the descriptor's last write. Its zero line then ends it with a marker, and the final flush read
  // follows the intermediate one directly.
  task automatic zero_line_after_interval();
    int moved;
    moved = model.finals_moved;
    wait_room();
    for (int i = 0; i < 44; i++)
      queue_line(local_address(5, 128 * i), i == 43, (i == 43) ? BE_ZERO_LINE : BE_FULL, 0, 0, -1);
    next_id++;
    descs_queued++;
    wait_idle(40.0, "zero line after the flush interval");
    if (model.finals_moved == moved)
      model.fail("bench: the zero line after the flush interval gave no intermediate flush read before the final one");
  endtask

  // completions in reverse order in pairs, then one held until the store has wrapped past it
  task automatic test_reorder();
    logic [31:0] value;
    reverse_pairs = 1;
    rtt_min = 200.0;
    rtt_max = 200.0;
    tx_ready_percent = 95;
    for (int i = 0; i < 200 * scale / 100; i++)
      if (chance(RNG_TEST, 60))
        queue_writes_desc(1);
      else
        queue_random_desc();
    wait_idle(40.0, "reverse pairs");
    reverse_pairs = 0;
    rtt_min = 100.0;
    rtt_max = 150.0;
    hold_one_late = 1;
    for (int i = 0; i < 100; i++)
      queue_writes_desc(1);
    while (!late_taken)
      core_tick();
    while (model.stream.size() < late_read.seq + 2 * STORE_ENTRIES / 9)
      core_tick();
    wait_ns(200.0);
    hold_one_late = 0;
    deliver_held(1);
    stale_extra = 0;
    for (int i = 0; i < 40; i++)
      queue_random_desc();
    wait_idle(40.0, "late completion");
    reg_expect(REG_ERROR_STATUS, 0, 32'hFF, "ERROR_STATUS after reordered completions");
    tc_change_at_empty_store();
    finish_run();
  endtask

  // A new traffic class waits while a line's flush read is outstanding. Another descriptor follows at a step of
  // one core_clk cycle past that read's completion, so that its first entry comes around the cycle in which the
  // store empties. It is either a line that misses every window, whose flush read enters the store with no
  // write before it, and a full line, or a line with data in its second beat only, a one-beat write whose header
  // can be built in the cycle the store empties. Each entry must carry the class of the one before it.
  task automatic tc_change_at_empty_store();
    ntb_read read;
    realtime due;
    int window;
    int offset;
    beat_t beat;
    logic [31:0] filler;
    rtt_min = 200.0;
    rtt_max = 200.0;
    tx_ready_percent = 100;
    for (int step = 0; step < 64; step++) begin
      wait_idle(20.0, "traffic class change at an empty store");
      wait_ns(100.0);
      last_read = null;
      random_line(window, offset);
      queue_desc(window, offset, 1, BE_FULL);
      wait (last_read != null);
      read = last_read;
      ctrl_tc = other_tc();
      ctrl_write(1);
      due = read.recv_time + rtt_min + (step % 32 - 8) * core_period;
      while ($realtime < due)
        core_tick();
      if (step < 32) begin
        queue_desc(10, offset, 1, BE_FULL);
        queue_desc(window, (offset + 4096) % 65536, 1, BE_FULL);
      end
      else begin
        for (int half = 0; half < 2; half++) begin
          filler = rand32(RNG_FIELDS);
          beat.data = {8{filler}};
          beat.be = half == 0 ? 32'h0 : '1;
          beat.addr = local_address(window, (offset + 4096 + 32 * half) % 65536);
          beat.id = next_id;
          beat.eod = half == 1;
          beat.gap = 0;
          beat.probe = 0;
          beat.drop_after = -1;
          cw_queue.push_back(beat);
        end
        next_id++;
        descs_queued++;
      end
    end
    wait_idle(20.0, "traffic class change at an empty store");
    tc_in_use_idle("STATUS after traffic class changes at an empty store");
  endtask

  // a sustained stream with some core resets at random points
  bit background_stop;

  task automatic traffic_background();
    while (!background_stop) begin
      if (!core_rst_n || traffic_hold || core_generation_pending && cw_queue.size() > 8) begin
        core_tick();
        continue;
      end
      if (chance(RNG_TEST, 60))
        queue_writes_desc(chance(RNG_TEST, 70) ? 1 : 4);
      else
        queue_random_desc();
    end
  endtask

  task automatic after_core_reset(bit check_quiet, int idle_cycles = 0);
    logic [31:0] value;
    bit error;
    bit aborted;
    // every APB access while the core domain is in reset ends with pslverr and reads 0
    if (!core_rst_n) begin
      apb_access(0, REG_WINDOW_SIZE, 0, value, error, aborted);
      if (!core_rst_n && !aborted && (!error || value != 0))
        model.fail($sformatf("APB read during core reset: pslverr %0b data %h", error, value));
    end
    wait (core_rst_n);
    next_id = 0;
    descs_queued = 0;
    traffic_hold = 0;
    wait_core(4);
    repeat (4) @(posedge apb_clk);
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.QUIET after a core reset");
    reg_expect(REG_CPL_TIMEOUT, 256, 32'hFFFF, "CPL_TIMEOUT after a core reset");
    reg_expect(REG_CTRL, 0, 32'h7F, "CTRL after a core reset");
    reg_expect(REG_STATUS, 0, 32'h70, "STATUS.TC_IN_USE after a core reset");
    wait_core(idle_cycles);
    if (idle_cycles > 0)
      reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.QUIET before CTRL.ENABLE is set");
    configure(1);

    // the quiet time is one CPL_TIMEOUT, as programmed, from CTRL.ENABLE
    if (check_quiet) begin
      wait (first_ready_after_release >= 0);
      if (first_ready_after_release - enable_time < 16.0 * cpl_timeout * core_period)
        model.fail($sformatf("cw_ready rises %0.1f ns after CTRL.ENABLE is written, within the quiet time of %0.1f ns",
                             first_ready_after_release - enable_time, 16.0 * cpl_timeout * core_period));
    end
  endtask

  // short core resets at random points of register reads back to back and of window table accesses
  task automatic core_resets_at_register_port();
    logic [31:0] value;
    logic [63:0] entry;
    bit error;
    bit aborted;
    int errors;
    int error_total;
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    int index;
    reg_write(REG_CPL_TIMEOUT, 256);
    for (int t = 0; t < 48; t++) begin
      if (t % 4 == 3) begin
        // a core reset during a TABLE_CMD access, then table accesses at once
        index = urange(RNG_TEST, 16, 127);
        entry = {rand32(RNG_TEST), rand32(RNG_TEST)};
        entry[63] = 1;
        addresses = '{REG_TABLE_INDEX, REG_TABLE_DATA_LO, REG_TABLE_DATA_HI, REG_TABLE_CMD};
        values = '{32'(index), entry[31:0], entry[63:32], t % 8 == 3 ? 32'h1 : 32'h2};
        fork
          for (int i = 0; i < 4; i++)
            apb_access(1, addresses[i], values[i], value, error, aborted);
          begin
            wait_ns(150.0 + urange(RNG_TEST, 0, 120000) / 1000.0);
            core_reset_now(4 + t % 3);
          end
        join
        wait (core_rst_n);
        wait_ns(100.0);
        table_write(index ^ 1, entry);
        table_read(index ^ 1, entry);
        if (entry != model.window_table[index ^ 1])
          model.fail($sformatf("window %0d reads %h after a core reset during a table access, written %h", index ^ 1,
                               entry, model.window_table[index ^ 1]));
        table_read(index, entry);
        if (entry[63])
          model.fail($sformatf("window %0d reads VALID after a core reset", index));
      end
      else begin
        fork
          apb_read_burst(REG_CPL_TIMEOUT, 256, 8, errors);
          begin
            wait_ns(urange(RNG_TEST, 0, 300000) / 1000.0);
            core_reset_now(4 + t % 3);
          end
        join
        error_total += errors;
        wait (core_rst_n);
        wait_ns(100.0);
      end

      // once the core domain is out of reset, accesses are served again
      apb_access(0, REG_CPL_TIMEOUT, 0, value, error, aborted);
      if (error || value != 256)
        model.fail($sformatf("APB read after a core reset at the register port: pslverr %0b data %h", error, value));
    end
    if (error_total == 0)
      model.fail("no register read back to back met a core reset");
  endtask

  task automatic test_core_reset();
    rtt_min = 100.0;
    rtt_max = 300.0;
    tx_ready_percent = 85;
    tx_ready_bursty = 1;
    core_resets_at_register_port();
    after_core_reset(1);

    // JOIN_OFF goes to 0 at every core reset, and is set again after the first and the third
    ctrl_join_off = 1;
    ctrl_write(1);
    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with JOIN_OFF set");
    hold_on_core_reset = 1;
    check_link_drops = 0;
    background_stop = 0;
    fork
      traffic_background();
    join_none
    beats_at_ready_rise = 0;
    for (int r = 0; r < 3; r++) begin
      wait_ns(urange(RNG_TEST, 800, 2500));
      case (r)
        0: core_reset_now();
        1: begin
          arm_write_trigger(1, urange(RNG_TEST, 0, 4));
          wait (!core_rst_n);
        end
        default: begin
          @(posedge core_clk);
          #(core_period - 0.004);
          core_reset_now();
        end
      endcase

      // the reset clears the fields, and the writes after it give another class
      ctrl_tc = other_tc();
      ctrl_join_off = r != 1;
      // completions of reads issued before the reset arrive in the quiet time
      fork
        after_core_reset(1);
        begin
          wait (core_rst_n);
          wait_ns(300.0);
          stale_slack += held.size();
          deliver_held(held.size());
        end
      join
      wait_ns(500.0);
    end
    background_stop = 1;
    wait_idle(40.0, "core resets");
    if (beats_at_ready_rise < 3)
      model.fail($sformatf("bench: a beat was waiting when cw_ready rose after only %0d of 3 core resets under traffic",
                           beats_at_ready_rise));
    slow_partner_after_core_reset();
    finish_run();
  endtask

  // A partner slower than CPL_TIMEOUT's reset value, with CPL_TIMEOUT programmed above its answer time. The
  // completion of a read issued before a core reset comes after one reset-value time-out, once the block has
  // been configured again, and must not prove the next descriptor's write, whose flush read takes the same tag.
  task automatic slow_partner_after_core_reset();
    ntb_read old_read;
    set_timeout(1024);
    rtt_min = 10000.0;
    rtt_max = rtt_min;
    hold_on_core_reset = 0;

    // the read before the reset must take index 0, as the first read after it will
    wait_reads_answered(2.0, "slow partner before the core reset");
    last_read = null;
    queue_desc(urange(RNG_TEST, 0, 7), 64 * urange(RNG_TEST, 0, 1000), 1, BE_FULL);
    wait (last_read != null);
    old_read = last_read;
    watched_read = old_read;
    watched_taken_time = -1;
    wait_ns(100.0);
    core_reset_now();

    // configured only after a reset-value time-out has passed
    after_core_reset(1, 17 * 256 + 200);
    if (watched_taken_time < 0 || watched_taken_time > first_ready_after_release)
      model.fail($sformatf("the completion of a read issued before the core reset was not taken before cw_ready rose (taken at %0.1f ns)",
                           watched_taken_time));
    stale_extra = 1;

    queue_desc(urange(RNG_TEST, 0, 7), 64 * urange(RNG_TEST, 0, 1000), 1, BE_FULL);
    wait (last_read != old_read);
    if (last_read.tag != old_read.tag)
      model.fail($sformatf("slow partner case: the new flush read has tag %h and the one before the reset %h, so the case does not alias",
                           last_read.tag, old_read.tag));

    // every index is free before the reset and after it, so both reads take index 0
    if (old_read.tag % 128 != 0 || last_read.tag % 128 != 0)
      model.fail($sformatf("slow partner case: flush reads with tag index %0d before the core reset and %0d after it, expected 0 for both",
                           old_read.tag % 128, last_read.tag % 128));
    wait_idle(40.0, "slow partner after a core reset");
  endtask

  // link resets alone at random points, inside a 256 B write and near a link_clk edge
  task automatic test_link_reset();
    logic [31:0] value;
    rtt_min = 100.0;
    rtt_max = 250.0;
    tx_ready_percent = 85;
    tx_ready_bursty = 1;
    hold_on_drop = 1;
    stale_at_release = 1;

    // messages among the completions, and one offered as lk_rx_ready rises after each reset
    irq_malformed_on();
    message_percent = 20;
    message_at_release = 1;
    messages_stop = 0;
    background_stop = 0;
    fork
      traffic_background();
      message_background(100, 400);
    join_none
    for (int r = 0; r < 5; r++) begin
      wait_ns(urange(RNG_TEST, 600, 1500));
      case (r % 3)
        0: link_reset_now();
        1: begin
          arm_write_trigger(2, urange(RNG_TEST, 0, 6));
          wait (!link_rst_n);
          wait (link_rst_n);
        end
        default: begin
          @(posedge link_clk);
          #(link_period - 0.003);
          link_reset_now();
        end
      endcase

      held.delete();
      wait_ns(600.0);
      if (rx_offer_at_release)
        model.fail("the completion offered when lk_rx_ready rose after a link reset was not taken");
      if (rx_ready_rise_messages != messages_at_release)
        model.fail($sformatf("%0d of %0d messages offered when lk_rx_ready rose after a link reset were taken in that cycle",
                             rx_ready_rise_messages, messages_at_release));
    end
    background_stop = 1;
    stop_messages();
    message_percent = 0;
    message_at_release = 0;
    wait_idle(40.0, "link resets");
    $display("messages: %0d taken, %0d of them as lk_rx_ready rose after a link reset", messages_taken,
             rx_ready_rise_messages);
    if (messages_taken < 20)
      model.fail($sformatf("bench: only %0d messages taken in link resets under traffic", messages_taken));
    messages_leave_no_trace(12);
    reg_read(REG_LINK_DROPS, value);
    if (value < 5)
      model.fail($sformatf("LINK_DROPS reads %0d after 5 link resets", value));
    finish_run();
  endtask

  // APB resets during accesses while traffic and table writes go on
  logic [63:0] shadow_table [128] = '{default: '0};
  logic [63:0] shadow_possible [128][$];

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [63:0] entry;
    bit error;
    bit aborted;
    rtt_min = 100.0;
    rtt_max = 200.0;
    tx_ready_percent = 90;

    // register reset values, clamping and an unmapped address
    reg_expect(REG_WINDOW_SIZE, window_log2, 32'h3F, "WINDOW_SIZE");
    reg_write(REG_WINDOW_SIZE, 5);
    reg_expect(REG_WINDOW_SIZE, 12, 32'h3F, "WINDOW_SIZE written 5");
    reg_write(REG_WINDOW_SIZE, 63);
    reg_expect(REG_WINDOW_SIZE, 40, 32'h3F, "WINDOW_SIZE written 63");
    reg_write(REG_WINDOW_SIZE, window_log2);
    apb_access(0, 12'hFFC, 0, value, error, aborted);
    if (!error || value != 0)
      model.fail($sformatf("unmapped read: pslverr %0b data %h", error, value));
    for (int w = 0; w < 128; w++)
      shadow_table[w] = model.window_table[w];

    // JOIN_OFF stays set through every apb reset
    ctrl_join_off = 1;
    ctrl_write(1);

    background_stop = 0;
    fork
      traffic_background();
    join_none
    for (int r = 0; r < 8; r++) begin
      int index;
      bit write_done;
      // table writes to windows the traffic does not use
      for (int k = 0; k < 3; k++) begin
        index = urange(RNG_TEST, 16, 127);
        entry = {rand32(RNG_TEST), rand32(RNG_TEST)};
        table_write(index, entry);
        shadow_table[index] = entry;
        shadow_possible[index].delete();
      end

      // a reset in the middle of a table write
      index = urange(RNG_TEST, 16, 127);
      entry = {rand32(RNG_TEST), rand32(RNG_TEST)};
      fork
        begin
          if (r == 7) begin
            @(posedge apb_clk);
            #(apb_period - 0.004);
          end
          else
            wait_ns(urange(RNG_TEST, 5, 250));
          apb_reset_now(urange(RNG_TEST, 4, 10));
        end
        table_write_checked(index, entry, write_done);
      join
      if (write_done) begin
        shadow_table[index] = entry;
        shadow_possible[index].delete();
      end
      else
        shadow_possible[index].push_back(entry);

      // an access started while the apb domain is still leaving reset may end with an error, but it ends
      apb_access(0, REG_WINDOW_SIZE, 0, value, error, aborted);
      if (aborted || !error && value[5:0] != window_log2)
        model.fail($sformatf("APB access at an apb reset release: pslverr %0b aborted %0b data %h", error, aborted,
                             value));

      // the first access once the domain is out of reset is taken
      wait_ns(apb_period * 3);
      apb_access(0, REG_WINDOW_SIZE, 0, value, error, aborted);
      if (error || aborted || value[5:0] != window_log2)
        model.fail($sformatf("first APB access after an apb reset: pslverr %0b aborted %0b data %h", error, aborted,
                             value));
      wait_ns(urange(RNG_TEST, 100, 600));
    end
    background_stop = 1;
    wait_idle(40.0, "apb resets");

    // the table survives every apb reset
    for (int w = 0; w < 128; w++) begin
      if (w >= 11 && w < 16)
        continue;
      table_read(w, entry);
      if (!window_written[w] && !entry[63])
        continue;
      if (entry != shadow_table[w] && !(entry inside {shadow_possible[w]}))
        model.fail($sformatf("window %0d reads %h after apb resets, expected %h or one of %0d interrupted writes", w,
                             entry, shadow_table[w], shadow_possible[w].size()));
    end
    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL after apb resets");
    finish_run();
  endtask

  // lk_up drops at each cycle of a 256 B write, at each early stage of a line, during replay, and stale completions
  task automatic test_link_drop();
    int old_index [$];
    int window;
    int offset;
    cpl_timeout = 64;
    rtt_min = 100.0;
    rtt_max = 250.0;
    tx_ready_percent = 100;
    check_link_drops = 1;
    configure(0);
    irq_malformed_on();
    for (int k = 0; k < 10; k++) begin
      // a drop k link cycles into a 256 B write
      arm_write_trigger(0, k);
      for (int i = 0; i < 6; i++)
        queue_writes_desc(1);
      wait (!lk_up);
      link_drops_expected++;
      wait_ns(urange(RNG_TEST, 60, 250));
      set_link(1);
      wait_idle(20.0, "drop inside a write");
    end
    for (int k = 0; k < 12; k++) begin
      // a drop k core cycles after an isolated line's first beat
      wait_ns(100.0);
      wait_room();
      random_line(window, offset);
      queue_line(local_address(window, offset), 1, BE_FULL, 0, 0, k);
      next_id++;
      descs_queued++;
      wait (!lk_up);
      link_drops_expected++;
      wait_ns(urange(RNG_TEST, 60, 250));
      set_link(1);
      wait_idle(20.0, "drop at an early stage");
    end
    queued_writes_at_drop();

    // drops during replay under traffic, completions held and delivered after their index was taken again, and
    // messages among them
    hold_on_drop = 1;
    message_percent = 25;
    background_stop = 0;
    fork
      traffic_background();
    join_none
    for (int k = 0; k < 4; k++) begin
      int replays;
      wait_ns(urange(RNG_TEST, 400, 900));
      set_link(0);
      link_drops_expected++;
      wait_ns(urange(RNG_TEST, 60, 200));
      replays = model.replays;
      set_link(1);
      fork
        messages_at_replay(replays);
      join_none
      if (k % 2 == 0) begin
        while (model.replays == replays && $realtime - lk_down_time < 2000.0)
          link_tick();
        wait_ns(urange(RNG_TEST, 0, 30));
        set_link(0);
        link_drops_expected++;
        wait_ns(urange(RNG_TEST, 60, 200));
        set_link(1);
      end
      // held completions go back once new flush reads use the same indices
      wait_ns(300.0);
      deliver_held(held.size());
    end
    hold_on_drop = 0;
    background_stop = 1;
    message_percent = 0;
    wait_idle(40.0, "drops during replay");
    status_idle("STATUS when idle");
    $display("messages: %0d taken, %0d of them while a replay was under way", messages_taken, messages_in_replay);
    if (messages_in_replay == 0)
      model.fail("bench: no message was taken while a replay was under way");
    join_off_at_drop();
    drop_with_store_full();
    traffic_class_change_waits();
    replay_beyond_tags();
    finish_run();
  endtask

  // the first rising edge of link_clk after t_ps, in ps
  function automatic longint next_link_edge_ps(longint t_ps);
    longint first_ps;
    longint period_ps;
    first_ps = longint'(link_first_edge * 1000.0);
    period_ps = longint'(link_period * 1000.0);
    if (t_ps < first_ps)
      return first_ps;
    return first_ps + ((t_ps - first_ps) / period_ps + 1) * period_ps;
  endfunction

  // Waits for a core_clk edge whose next link_clk edge follows within the model's reach gap, 10 ps kept from
  // either end, and drops the link between the two. The last TLP of the old epoch can then start on the latest
  // edge that the bound allows. Returns 0 where no such edge came within 2000 cycles.
  task automatic drop_at_reach_phase(output bit aimed);
    realtime edge_time;
    longint edge_ps;
    longint gap_ps;
    longint limit_ps;
    limit_ps = longint'(model.drop_reach_gap * 1000.0) - 10;
    aimed = 0;
    for (int i = 0; i < 2000 && !aimed; i++) begin
      @(posedge core_clk);
      // through a variable, because Verilator rounds $realtime to the time unit inside a cast
      edge_time = $realtime;
      edge_ps = longint'(edge_time * 1000.0);
      gap_ps = next_link_edge_ps(edge_ps) - edge_ps;
      aimed = gap_ps >= 12 && gap_ps <= limit_ps;
    end
    if (aimed)
      #(urange(RNG_TEST, 1, gap_ps - 10 < 100 ? int'(gap_ps) - 10 : 100) * 1ps);
    else
      #(urange(RNG_TEST, 1, 100) * 1ps);
    set_link(0);
  endtask

  // One-DW writes queue up behind a stalled partner, and lk_up falls just after a core_clk edge as the partner
  // takes beats again, so that a TLP starts on every link_clk edge until the link side stops. Every second drop
  // falls in the phase at which the last start can reach the bound, so that the run reaches it.
  task automatic queued_writes_at_drop();
    int window;
    int offset;
    bit aimed;
    string edges;
    edges = "";
    for (int k = 0; k < 8; k++) begin
      wait_room();
      tx_ready_percent = 0;
      window = urange(RNG_TEST, 0, 7);
      offset = urange(RNG_TEST, 0, 1019) * 64;
      queue_desc(window, offset, 4, BE_SPARSE);
      wait_ns(300.0);
      drop_start_latest = 0;
      if (k % 2 == 1) begin
        drop_at_reach_phase(aimed);
        if (!aimed)
          model.fail("bench: no core_clk edge in 2000 had a link_clk edge within the reach gap after it");
      end
      else begin
        @(posedge core_clk);
        #(urange(RNG_TEST, 1, 100) * 1ps);
        set_link(0);
      end
      tx_ready_percent = 100;
      link_drops_expected++;
      wait_ns(urange(RNG_TEST, 60, 250));
      edges = {edges, $sformatf(" %0d", drop_start_latest)};
      set_link(1);
      wait_idle(20.0, "drop with one-DW writes queued");
    end
    $display("drops with one-DW writes queued: last TLP start at link_clk edge%s after lk_up fell, bound %0d",
             edges, model.drop_start_edges);
    if (tx_start_latest < model.drop_start_edges)
      model.fail($sformatf("bench: no TLP started later than link_clk edge %0d after lk_up fell, so the bound of edge %0d was not reached",
                           tx_start_latest, model.drop_start_edges));
  endtask

  // A CTRL.TC write while the store holds entries. No TLP takes the new class before the store has emptied, a link
  // drop meanwhile replays every header unchanged, and once the store is idle the new class is in use.
  task automatic traffic_class_change_waits();
    logic [31:0] value;
    logic [2:0] old_tc;
    int waits;
    int changes;
    int replays;
    rtt_min = 700.0;
    rtt_max = 700.0;
    tx_ready_percent = 100;
    background_stop = 0;
    fork
      traffic_background();
    join_none
    wait_ns(800.0);
    old_tc = ctrl_tc;
    ctrl_tc = other_tc();
    waits = model.tc_waits;
    changes = model.tc_changes;
    replays = model.replays;
    ctrl_write(1);
    reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with a traffic class change waiting");
    for (int k = 0; k < 2; k++) begin
      reg_read(REG_STATUS, value);
      if (value[31:16] == 0 || value[6:4] != old_tc)
        model.fail($sformatf("STATUS %s reads %h: TC_IN_USE %0d with %0d entries held, expected TC_IN_USE %0d",
                             k == 0 ? "with a traffic class change waiting" : "after a link drop during the wait",
                             value, value[6:4], value[31:16], old_tc));
      if (k == 0) begin
        wait_ns(300.0);
        set_link(0);
        link_drops_expected++;
        wait_ns(urange(RNG_FIELDS, 60, 200));
        set_link(1);
        wait_ns(1000.0);
      end
    end
    background_stop = 1;
    wait_idle(40.0, "traffic class change");
    status_idle("STATUS after a traffic class change");
    if (model.replays == replays)
      model.fail("bench: no replay while a traffic class change waited");
    if (model.tc_waits - waits < 20)
      model.fail($sformatf("bench: only %0d TLPs went out with the old traffic class while the new one waited",
                           model.tc_waits - waits));
    for (int i = 0; i < 8; i++)
      queue_writes_desc(1);
    wait_idle(20.0, "traffic after a traffic class change");
    if (model.tc_changes == changes)
      model.fail("bench: no TLP took the new traffic class");
    $display("traffic class change: %0d TLPs with the old class while the new one waited, %0d changes",
             model.tc_waits - waits, model.tc_changes - changes);
  endtask

  // Descriptors without data give a store of flush reads only. The partner answers late, so the reads take every
  // tag, and lines stop once one more read waits in the store. lk_up then falls, and the replay has one read more
  // than there are tags. That last read has to wait for a tag, and no later read can prove its descriptor.
  task automatic replay_beyond_tags();
    int reads;
    int tags;
    realtime start;
    bit saturated;
    wait_idle(40.0, "before a replay with more flush reads than tags");
    set_timeout(512);
    rtt_min = 5000.0;
    rtt_max = 5000.0;
    tx_ready_percent = 100;
    tags = model.flushes_seen;
    reads = model.flushes_seen;
    saturated = 0;
    for (int i = 0; i < 200 && !saturated; i++) begin
      queue_desc(urange(RNG_TEST, 0, 7), 64 * i, 1, BE_ZERO_LINE);
      start = $realtime;
      while ((cw_queue.size() > 0 || cw_offering) && $realtime - start < 200.0)
        core_tick();
      start = $realtime;
      while (model.flushes_seen == reads && $realtime - start < 100.0)
        core_tick();
      saturated = model.flushes_seen == reads;
      reads = model.flushes_seen;
    end
    tags = reads - tags;
    if (!saturated || cw_queue.size() > 0 || cw_offering)
      model.fail($sformatf("bench: flush reads did not stop at the tag count (%0d reads, lines still queued %0b)", tags,
                           cw_queue.size() > 0 || cw_offering));
    set_link(0);
    link_drops_expected++;
    wait_ns(100.0);
    set_link(1);
    wait_idle(40.0, "replay with more flush reads than tags");
    $display("replay beyond the tags: %0d tags, %0d flush reads sent after the drop", tags, model.flushes_seen - reads);
  endtask

  task automatic status_idle(string what);
    logic [31:0] value;
    wait_ns(50.0);
    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'b1001 || value[31:16] != 0 || (model.cur_epoch >= 0 && value[10:8] != model.cur_epoch))
      model.fail($sformatf("%s reads %h: LINK_UP %0b REPLAY %0b QUIET %0b IDLE %0b epoch %0d entries %0d, expected link up, idle, epoch %0d",
                           what, value, value[0], value[1], value[2], value[3], value[10:8], value[31:16],
                           model.cur_epoch));
    if (value[6:4] != ctrl_tc)
      model.fail($sformatf("%s reads TC_IN_USE %0d with the store idle and CTRL.TC %0d", what, value[6:4], ctrl_tc));
  endtask

  // lk_up falls with the store full and lines waiting, then the replay runs with a fast partner
  task automatic drop_with_store_full();
    logic [31:0] value;
    realtime start;
    rtt_min = 700.0;
    rtt_max = 700.0;
    for (int i = 0; i < 70; i++)
      queue_writes_desc(1);
    start = $realtime;
    value = 0;
    while (value[31:16] < 480 && $realtime - start < 10000.0)
      reg_read(REG_STATUS, value);
    if (value[31:16] < 480)
      model.fail($sformatf("STATUS shows %0d entries held with the partner above the round-trip limit", value[31:16]));
    set_link(0);
    link_drops_expected++;
    wait_ns(150.0);

    // the partner holds lk_tx_ready low, so the replay stays queued
    rtt_min = 60.0;
    rtt_max = 60.0;
    tx_ready_percent = 0;
    set_link(1);
    wait_ns(400.0);
    reg_read(REG_STATUS, value);
    if (value[3:0] != 4'b0011 || value[31:16] < 400)
      model.fail($sformatf("STATUS during a stalled replay reads %h: LINK_UP %0b REPLAY %0b QUIET %0b IDLE %0b entries %0d",
                           value, value[0], value[1], value[2], value[3], value[31:16]));
    tx_ready_percent = 100;
    wait_idle(40.0, "replay of a full store");
    status_idle("STATUS after the replay of a full store");
  endtask

  // window misses, limit errors, 300 descriptors, completion error statuses, error register and interrupt
  task automatic test_window_errors();
    logic [31:0] value;
    rtt_min = 150.0;
    rtt_max = 150.0;
    model.strict_status = 1;
    error_percent = 15;
    tx_ready_percent = 90;
    reg_write(REG_IRQ_MASK, 32'h01);
    ctrl_irq = 1;
    ctrl_write(1);
    if (apb_irq)
      model.fail("apb_irq is 1 with no error");

    // last line misses, then every line misses
    wait_room();
    for (int i = 0; i < 4; i++)
      queue_line(local_address(i == 3 ? 10 : 5, 4096 + 64 * i), i == 3, BE_FULL, 0, 0, -1);
    next_id++;
    descs_queued++;
    queue_desc(10, 0, 3, BE_FULL);
    for (int i = 0; i < 300; i++)
      queue_random_desc(chance(RNG_TEST, 20) ? 20 : 0);
    wait_idle(60.0, "300 descriptors");
    reg_expect(REG_ERROR_STATUS, 32'h07, 32'hFF, "ERROR_STATUS after misses, limits and completion errors");
    wait_ns(100.0);
    if (!apb_irq)
      model.fail("apb_irq is 0 with WINDOW_MISS set and enabled");
    reg_write(REG_ERROR_STATUS, 32'h01);
    reg_expect(REG_ERROR_STATUS, 32'h06, 32'hFF, "ERROR_STATUS after clearing WINDOW_MISS");
    wait_ns(100.0);
    if (apb_irq)
      model.fail("apb_irq stays 1 after WINDOW_MISS was cleared");
    reg_write(REG_ERROR_STATUS, 32'hFF);
    if (last_cpl_data)
      reg_expect(REG_FLUSH_DATA, last_cpl_dw0, 32'hFFFF_FFFF, "FLUSH_DATA");

    // larger windows: the index moves to bits 26:20
    error_percent = 0;
    window_log2 = 20;
    model.window_log2 = 20;
    reg_write(REG_WINDOW_SIZE, 20);
    for (int i = 0; i < 60; i++)
      queue_random_desc(10);
    wait_idle(40.0, "windows of 1 MB");
    window_size_sweep();
    finish_run();
  endtask

  // every window size, with one line per index bit, all index bits, a miss and a limited window
  task automatic window_size_sweep();
    int indices [12] = '{0, 1, 2, 4, 8, 16, 32, 64, 127, 10, 9, 3};
    foreach (window_base[w])
      window_base[w] = {4'h0, 20'(rand32(RNG_TEST)), 24'(rand32(RNG_TEST)) & 24'hFFFFC0};
    for (int j = 4; j < 7; j++)
      table_write(1 << j, {1'b1, 15'd0, window_base[j + 8]});
    table_write(127, {1'b1, 15'd0, window_base[12]});
    for (int size = 11; size <= 41; size++) begin
      wait_idle(20.0, "window size sweep");
      window_log2 = size;
      model.window_log2 = size;
      reg_write(REG_WINDOW_SIZE, size);
      reg_expect(REG_WINDOW_SIZE, model.clamp_log2(size), 32'h3F, "WINDOW_SIZE in the sweep");
      wait_room();
      foreach (indices[i]) begin
        logic [47:0] addr;
        int s;
        s = model.clamp_log2(size);
        addr = {16'(rand32(RNG_TEST)), rand32(RNG_TEST)};
        for (int b = 0; b < 7; b++)
          addr[s + b] = indices[i][b];
        addr = addr & ((48'h1 << (s + 7)) - 48'h1);
        addr[5:0] = 0;
        queue_line(addr, i == $size(indices) - 1, BE_FULL, 0, 0, -1);
      end
      next_id++;
      descs_queued++;
    end
    wait_idle(20.0, "window size sweep");
  endtask

  // flush completion time-outs: a lone descriptor, time-outs under traffic, and late completions after the index moved on
  task automatic test_timeout();
    logic [31:0] value;
    int held_before;
    cpl_timeout = 40;
    rtt_min = 80.0;
    rtt_max = 200.0;
    tx_ready_percent = 95;
    configure(1);

    // a lone descriptor whose first completion never comes
    withhold_next = 1;
    queue_writes_desc(1);
    wait_idle(20.0, "lone descriptor after a time-out");

    // the late completion arrives after the index was reused in the new epoch
    for (int i = 0; i < 20; i++)
      queue_writes_desc(1);
    wait_idle(20.0, "traffic after a time-out");
    deliver_held(held.size());
    wait_ns(200.0);

    // time-outs under traffic
    background_stop = 0;
    fork
      traffic_background();
    join_none
    for (int k = 0; k < 5; k++) begin
      wait_ns(urange(RNG_TEST, 500, 1500));

      // a new class waits through the time-out and its replay
      ctrl_tc = other_tc();
      ctrl_write(1);
      withhold_next = 1;
      wait_ns(1500.0);
      deliver_held(held.size());
    end
    background_stop = 1;
    wait_idle(40.0, "time-outs under traffic");
    tc_in_use_idle("STATUS after time-outs with traffic class changes");
    tc_change_procedure();
    for (int i = 0; i < 8; i++)
      queue_writes_desc(1);
    wait_idle(20.0, "traffic after a traffic class change");
    if (model.tc_changes == 0)
      model.fail("bench: no TLP took a new traffic class");
    reg_read(REG_TIMEOUTS, value);
    if (value < withheld_count)
      model.fail($sformatf("TIMEOUTS reads %0d after %0d withheld completions", value, withheld_count));
    reg_expect(REG_ERROR_STATUS, 32'h18, 32'h18, "ERROR_STATUS after time-outs and stale completions");
    finish_run();
  endtask

  // short descriptors, so that every tag index is in use
  int long_percent;

  task automatic short_background();
    int window;
    int offset;
    while (!background_stop) begin
      if (chance(RNG_TEST, long_percent))
        queue_writes_desc(1);
      else begin
        random_line(window, offset);
        queue_desc(window, offset, 1, BE_FULL);
      end
    end
  endtask

  task automatic set_timeout(int value);
    cpl_timeout = value;
    model.cpl_timeout = value;
    reg_write(REG_CPL_TIMEOUT, value);
  endtask

  function automatic real timeout_ns();
    return 16.0 * cpl_timeout * core_period;
  endfunction

  // every tag index: answered just inside the time-out, late after the store has wrapped, and timed out
  task automatic test_tags();
    logic [31:0] value;
    int swept;
    int skipped;
    real ratio_min;
    real ratio_max;
    realtime start;
    tx_ready_percent = 100;

    // completions at 0.94 of the time-out never time out, and every index is taken
    set_timeout(64);
    rtt_min = 0.94 * timeout_ns();
    rtt_max = rtt_min;
    background_stop = 0;
    fork
      short_background();
    join_none
    wait_ns(4000.0);
    background_stop = 1;
    wait_idle(20.0, "completions near the time-out");
    reg_expect(REG_TIMEOUTS, 0, 32'hFFFF_FFFF, "TIMEOUTS after completions at 0.94 of the time-out");
    $display("tag indices in use: %0d", index_count);
    if (index_count < 32)
      model.fail($sformatf("only %0d tag indices in use with every flush read outstanding", index_count));

    // late completions of superseded reads on every index
    set_timeout(512);
    rtt_min = 400.0;
    rtt_max = 400.0;
    long_percent = 10;
    foreach (late_wanted[i])
      late_wanted[i] = index_seen[i];
    late_mode = 1;
    background_stop = 0;
    fork
      short_background();
    join_none
    start = $realtime;
    while ((late_list.size() > 0 || late_delivered < index_count) && $realtime - start < 20000.0)
      core_tick();
    late_mode = 0;
    background_stop = 1;
    $display("late completions of superseded reads: %0d on %0d indices", late_delivered, index_count);
    if (late_delivered < index_count)
      model.fail($sformatf("late completions given on %0d of %0d indices", late_delivered, index_count));
    wait_idle(20.0, "late completions");
    reg_expect(REG_ERROR_STATUS, 0, 32'hFF, "ERROR_STATUS after late completions");
    reg_expect(REG_TIMEOUTS, 0, 32'hFFFF_FFFF, "TIMEOUTS after late completions");

    // a time-out on every index, between 1.0 and 1.0625 times the time-out after the read
    // The epoch change is seen on the first read of the replay, so the upper bound allows 48 core cycles for the
    // outbound clear and the replay to reach lk_tx. The read itself reaches lk_tx after the block has taken
    // its time, so the lower bound needs no allowance.
    set_timeout(36);
    rtt_min = 340.0;
    rtt_max = 340.0;
    long_percent = 0;
    background_stop = 0;
    fork
      short_background();
    join_none
    ratio_min = 10.0;
    ratio_max = 0.0;
    for (int k = 0; k < 128; k++) begin
      real elapsed;
      if (!index_seen[k])
        continue;
      withheld_at = -1;
      withhold_index = k;
      start = $realtime;
      while (withheld_at < 0 && $realtime - start < 5000.0)
        core_tick();
      if (withheld_at < 0) begin
        withhold_index = -1;
        skipped++;
        continue;
      end
      while (!(model.cur_epoch != withheld_epoch && model.epoch_change_time > withheld_at)
             && $realtime - withheld_at < 3.0 * timeout_ns())
        core_tick();
      elapsed = model.epoch_change_time - withheld_at;
      if (model.cur_epoch == withheld_epoch || model.epoch_change_time <= withheld_at) begin
        model.fail($sformatf("no time-out within %0.1f ns of a flush read with tag index %0d and no completion",
                             3.0 * timeout_ns(), k));
        continue;
      end
      swept++;
      if (elapsed / timeout_ns() < ratio_min)
        ratio_min = elapsed / timeout_ns();
      if (elapsed / timeout_ns() > ratio_max)
        ratio_max = elapsed / timeout_ns();
      if (elapsed < timeout_ns() || elapsed > 1.0625 * timeout_ns() + 48.0 * core_period)
        model.fail($sformatf("time-out of tag index %0d seen %0.1f ns after its read, expected %0.1f to %0.1f ns", k,
                             elapsed, timeout_ns(), 1.0625 * timeout_ns() + 48.0 * core_period));
      wait_ns(100.0);
    end
    background_stop = 1;
    $display("time-outs on %0d indices (%0d not reused in time): %0.4f to %0.4f of the time-out until the replay",
             swept, skipped, ratio_min, ratio_max);
    if (swept < index_count - index_count / 8)
      model.fail($sformatf("time-outs seen on %0d of %0d indices", swept, index_count));
    wait_idle(40.0, "time-outs on every index");
    held.delete();
    reg_read(REG_TIMEOUTS, value);
    if (value != withheld_count)
      model.fail($sformatf("TIMEOUTS reads %0d after %0d withheld completions", value, withheld_count));
    finish_run();
  endtask

  // everything at once
  task automatic test_mixed();
    logic [31:0] value;
    int injected_malformed;
    int injected_unexpected;
    cpl_timeout = 200;
    configure(1);
    rtt_min = 30.0;
    rtt_max = 350.0;
    tx_ready_percent = 80;
    tx_ready_bursty = chance(RNG_TEST, 50);
    cw_gaps_enabled = 1;
    cw_gap_percent = 15;
    rx_gap_percent = 20;
    irq_malformed_on();
    message_percent = 15;
    messages_stop = 0;
    background_stop = 0;
    fields_stop = 0;
    fork
      traffic_background();
      field_changes(30, 25, 200, 900, 25);
      message_background(200, 800);
    join_none
    for (int k = 0; k < 10; k++) begin
      int pick;
      wait_ns(urange(RNG_TEST, 300, 1200));
      pick = urange(RNG_TEST, 0, 9);
      if (pick < 3) begin
        set_link(0);
        wait_ns(urange(RNG_TEST, 40, 300));
        set_link(1);
      end
      else if (pick < 5) begin
        inject_foreign(urange(RNG_TEST, 0, 1));
        injected_malformed++;
      end
      else if (pick < 6) begin
        inject_foreign(2);
        injected_unexpected++;
      end
      else if (pick < 8) begin
        int index;
        index = urange(RNG_TEST, 16, 127);
        table_write(index, {rand32(RNG_TEST), rand32(RNG_TEST)});
      end
      else
        tx_ready_percent = urange(RNG_TEST, 50, 100);
    end
    stop_field_changes();
    stop_messages();
    message_percent = 0;
    tc_change_procedure();
    for (int i = 0; i < 4; i++)
      queue_writes_desc(1);
    background_stop = 1;
    wait_idle(40.0, "mixed");
    tc_in_use_idle("STATUS after mixed traffic");
    if (model.tc_changes == 0)
      model.fail("bench: no TLP took a new traffic class");
    malformed_check("ERROR_STATUS.MALFORMED after mixed traffic");
    if (injected_unexpected > 0)
      reg_expect(REG_ERROR_STATUS, 32'h20, 32'h20, "ERROR_STATUS.UNEXPECTED");
    $display("messages: %0d taken, %0d malformed TLPs, %0d lines sent with JOIN_OFF 1", messages_taken,
             model.rx_malformed, model.join_off_lines);
    received_classes();
    finish_run();
  endtask

  // received TLPs (release 2.1)

  // MALFORMED as the only enabled error, with the interrupt on
  task automatic irq_malformed_on();
    reg_write(REG_IRQ_MASK, 32'h40);
    ctrl_irq = 1;
    ctrl_write(1);
    irq_watch = 1;
    check_received = 1;
  endtask

  // ERROR_STATUS.MALFORMED and apb_irq against the TLPs taken on lk_rx
  task automatic malformed_check(string what);
    logic [31:0] value;
    bit expected;
    wait_ns(60.0);
    expected = model.malformed_expected();
    reg_read(REG_ERROR_STATUS, value);
    if (value[6] != expected)
      model.fail($sformatf("%s: ERROR_STATUS reads %h, MALFORMED %0b expected after %0d malformed TLPs and %0d messages taken",
                           what, value, expected, model.rx_malformed, model.rx_messages));
    if (irq_watch && apb_irq != expected)
      model.fail($sformatf("%s: apb_irq is %0b with MALFORMED enabled, %0b expected", what, apb_irq, expected));
  endtask

  task automatic clear_malformed(string what);
    reg_write(REG_ERROR_STATUS, 32'h40);
    model.malformed_clear_time = $realtime;
    irq_settle_until = $realtime + 4 * apb_period;
    malformed_check(what);
  endtask

  // the counters, ERROR_STATUS, STATUS and FLUSH_DATA of an idle block
  localparam int SNAPSHOT_REGISTERS = 10;

  task automatic read_snapshot(output logic [31:0] values [SNAPSHOT_REGISTERS]);
    logic [11:0] addresses [SNAPSHOT_REGISTERS] = '{REG_LINES, REG_WRITES, REG_FLUSHES, REG_DONE, REG_STALE,
                                                   REG_TIMEOUTS, REG_LINK_DROPS, REG_ERROR_STATUS, REG_STATUS,
                                                   REG_FLUSH_DATA};
    foreach (addresses[i])
      reg_read(addresses[i], values[i]);
  endtask

  function automatic void compare_snapshot(logic [31:0] earlier [SNAPSHOT_REGISTERS],
                                           logic [31:0] later [SNAPSHOT_REGISTERS], string what);
    string names [SNAPSHOT_REGISTERS] = '{"LINES", "WRITES", "FLUSHES", "DONE", "STALE", "TIMEOUTS", "LINK_DROPS",
                                          "ERROR_STATUS", "STATUS", "FLUSH_DATA"};
    foreach (earlier[i])
      if (later[i] !== earlier[i])
        model.fail($sformatf("%s: %s reads %h, %h before", what, names[i], later[i], earlier[i]));
  endfunction

  task automatic wait_received(string what);
    realtime start;
    start = $realtime;
    while ((cpl_queue.size() > 0 || cpl_active) && $realtime - start < 2000.0)
      link_tick();
    if (cpl_queue.size() > 0 || cpl_active)
      model.fail($sformatf("%s: lk_rx still holds a TLP after 2 us", what));
  endtask

  // messages of one to four beats in an idle block leave every counter and status register as it was, with
  // MALFORMED cleared before them
  task automatic messages_leave_no_trace(int count);
    logic [31:0] earlier [SNAPSHOT_REGISTERS];
    logic [31:0] later [SNAPSHOT_REGISTERS];
    int taken;
    wait_idle(40.0, "before messages in an idle block");
    wait_reads_answered(2.0, "before messages in an idle block");
    clear_malformed("MALFORMED cleared before messages in an idle block");
    read_snapshot(earlier);
    taken = messages_taken;
    for (int i = 0; i < count; i++)
      queue_completion(make_message($realtime, i % 4 + 1));
    wait_received("messages in an idle block");
    wait_ns(100.0);
    read_snapshot(later);
    compare_snapshot(earlier, later, $sformatf("%0d messages in an idle block", count));
    if (messages_taken - taken != count)
      model.fail($sformatf("bench: %0d of %0d messages in an idle block were taken", messages_taken - taken, count));
  endtask

  // one received TLP of each kind: messages, messages with a framing error, and TLPs whose Fmt or Type is one
  // step from a message's
  function automatic completion_t received_case(int index);
    completion_t c;
    logic [127:0] hdr;
    c = make_message($realtime, index % 3 + 1);
    hdr = c.hdr;
    case (index)
      0: begin
        hdr[31:29] = 3'b001;
        c.beats = 1;
      end
      1: begin
        hdr[31:29] = 3'b011;
        c.beats = 1;
      end
      2: begin
        hdr[31:29] = 3'b001;
        c.beats = 3;
      end
      3: begin
        hdr[31:29] = 3'b011;
        c.beats = 4;
      end
      // framing errors
      4: begin
        c.no_sop = 1;
        c.beats = 1;
      end
      5: begin
        c.no_sop = 1;
        c.beats = 3;
      end
      6: begin
        c.beats = 3;
        c.sop_at = 1;
        c.inner_hdr = message_header(1);
      end
      7: begin
        c.beats = 2;
        c.sop_at = 1;
        c.inner_hdr = message_header(0);
      end
      // Fmt or Type of other TLPs
      8: hdr[31:29] = 3'b000;
      9: hdr[31:29] = 3'b010;
      10: hdr[31:29] = 3'b101;
      11: hdr[31:29] = 3'b111;
      12: hdr[28:27] = 2'b11;
      13: hdr[28:27] = 2'b00;
      14: hdr[28:24] = 5'b01010;
      15: hdr[31:24] = 8'b011_00000;
      default: hdr = completion_header(urange(RNG_MESSAGE, 0, 1023), 0, 1, model.requester_id ^ 16'h8000);
    endcase
    c.hdr = hdr;
    c.meant = index < 4 ? RX_MESSAGE : RX_MALFORMED;
    return c;
  endfunction

  localparam int RECEIVED_CASES = 17;

  // Each case alone in an idle block, MALFORMED cleared before it: a message leaves MALFORMED and apb_irq at 0,
  // every other case sets both. The last pair is a message with a framing error directly followed by a message.
  task automatic received_classes();
    logic [31:0] earlier [SNAPSHOT_REGISTERS];
    logic [31:0] later [SNAPSHOT_REGISTERS];
    completion_t c;
    string framing;
    wait_idle(40.0, "before single received TLPs");
    wait_reads_answered(2.0, "before single received TLPs");
    clear_malformed("MALFORMED cleared before single received TLPs");
    read_snapshot(earlier);
    for (int i = 0; i <= RECEIVED_CASES; i++) begin
      c = received_case(i < RECEIVED_CASES ? i : 5);
      queue_completion(c);
      if (i == RECEIVED_CASES)
        queue_completion(make_message($realtime));
      wait_received("single received TLPs");
      framing = "";
      if (c.no_sop)
        framing = ", no sop";
      else if (c.sop_at > 0)
        framing = ", sop inside";
      malformed_check($sformatf("received TLP %0d (%s, Fmt %b Type %b, %0d beats%s)", i, c.meant.name(),
                                c.hdr[31:29], c.hdr[28:24], c.beats, framing));
      if (model.malformed_expected())
        clear_malformed($sformatf("MALFORMED cleared after received TLP %0d", i));
    end
    read_snapshot(later);
    compare_snapshot(earlier, later, "single received TLPs");
  endtask

  // messages offered once the replay after a drop has started
  task automatic messages_at_replay(int replays);
    realtime start;
    start = $realtime;
    while (model.replays == replays && $realtime - start < 2000.0)
      link_tick();
    if (model.replays != replays)
      queue_messages(urange(RNG_MESSAGE, 2, 4));
  endtask

  // CTRL.JOIN_OFF (release 2.1)

  task automatic join_off_background();
    while (!background_stop)
      queue_writes_desc(chance(RNG_TEST, 50) ? 4 : 16);
  endtask

  // JOIN_OFF set and cleared under load while lines are being joined: no write holds two lines taken after the
  // set, and after the clear lines are joined again
  task automatic join_off_changes();
    int closed;
    int joined;
    wait_idle(40.0, "before JOIN_OFF changes");
    rtt_min = 100.0;
    rtt_max = 300.0;
    tx_ready_percent = 70;
    tx_ready_bursty = 1;
    cw_gaps_enabled = 0;
    closed = model.join_off_closed;
    background_stop = 0;
    fork
      join_off_background();
    join_none
    for (int k = 0; k < 3; k++) begin
      wait_ns(urange(RNG_FIELDS, 500, 1000));
      ctrl_join_off = 1;
      ctrl_write(1);
      reg_expect(REG_CTRL, ctrl_word(1), 32'h7F, "CTRL with JOIN_OFF set");
      wait_ns(urange(RNG_FIELDS, 500, 1000));
      ctrl_join_off = 0;
      ctrl_write(1);
      joined = model.joined_unset;
      wait_ns(800.0);
      if (model.joined_unset == joined)
        model.fail("no write joined two lines in 800 ns under load after JOIN_OFF was cleared");
    end
    background_stop = 1;
    wait_idle(40.0, "JOIN_OFF changes");
    $display("JOIN_OFF under load: %0d lines sent with JOIN_OFF 1, %0d of them next to an open joined write, %0d joined writes",
             model.join_off_lines, model.join_off_closed - closed, model.joined_writes);
    if (model.join_off_closed == closed)
      model.fail("bench: JOIN_OFF never took effect with a joined write open");
    tx_ready_percent = 100;
    tx_ready_bursty = 0;
  endtask

  // A joined write whose last line has ended waits behind a full output buffer while the partner takes nothing,
  // and the next line of its descriptor is taken after the CTRL write that sets JOIN_OFF. That line must start a
  // write of its own. The number of lines before it steps through the fill level at which the write path stops.
  task automatic join_off_behind_full_buffer();
    int window;
    int offset;
    rtt_min = 40.0;
    rtt_max = 60.0;
    tx_ready_bursty = 0;
    for (int lines = 28; lines < 40; lines++) begin
      wait_idle(20.0, "before JOIN_OFF behind a full buffer");
      wait_room();
      tx_ready_percent = 0;
      window = urange(RNG_FIELDS, 0, 7);
      offset = urange(RNG_FIELDS, 0, 14) * 4096;
      for (int i = 0; i < lines; i++)
        queue_line(local_address(window, offset + 64 * i), 0, BE_FULL, 0, 0, -1);
      wait_ns(400.0);
      ctrl_join_off = 1;
      ctrl_write(1);
      queue_line(local_address(window, offset + 64 * lines), 1, BE_FULL, 0, 0, -1);
      next_id++;
      descs_queued++;
      wait_ns(60.0);
      tx_ready_percent = 100;
      wait_idle(20.0, "JOIN_OFF behind a full buffer");
      ctrl_join_off = 0;
      ctrl_write(1);
    end
  endtask

  // A descriptor larger than the store is given with JOIN_OFF 1 behind a partner that takes nothing, so that the
  // store fills, and the partner then takes a quarter of the beats, so that writes go out and lines wait in the
  // write path and on cw while the CTRL write that clears JOIN_OFF is made. Every write presented on lk_tx before
  // that write began holds one line. Joining resumes after it: lines taken once it has completed are joined while
  // the link side drains, and writes presented after it began may also join lines taken while JOIN_OFF was 1.
  task automatic join_off_cleared_behind_stall();
    int window;
    int offset;
    int bound;
    int joined;
    int after_clear;
    rtt_min = 40.0;
    rtt_max = 60.0;
    tx_ready_bursty = 0;
    for (int k = 0; k < 2; k++) begin
      wait_idle(20.0, "before JOIN_OFF cleared behind a stalled partner");
      ctrl_join_off = 1;
      ctrl_write(1);
      wait_room();
      tx_ready_percent = 0;
      bound = model.join_off_writes;
      joined = model.joined_unset;
      after_clear = model.joined_after_clear;
      window = urange(RNG_FIELDS, 0, 7);
      offset = urange(RNG_FIELDS, 0, 3) * 4096;
      for (int i = 0; i < 192; i++)
        queue_line(local_address(window, offset + 64 * i), i == 191, BE_FULL, 0, 0, -1);
      next_id++;
      descs_queued++;
      wait_ns(300.0);
      tx_ready_percent = 25;
      wait_ns(400.0);
      ctrl_join_off = 0;
      ctrl_write(1);
      wait_ns(60.0);
      tx_ready_percent = 100;
      wait_idle(20.0, "JOIN_OFF cleared behind a stalled partner");
      $display("JOIN_OFF cleared behind a stalled partner: %0d writes of one line presented before the clear began, %0d joined writes of lines taken after it, %0d of lines taken with JOIN_OFF 1",
               model.join_off_writes - bound, model.joined_unset - joined, model.joined_after_clear - after_clear);
      if (model.join_off_writes == bound)
        model.fail("bench: no write of a line taken with JOIN_OFF 1 was presented before the CTRL write that cleared it began");
      if (model.joined_unset == joined)
        model.fail("no write joined two lines taken after JOIN_OFF was cleared behind a stalled partner, with the link side draining");
    end
  endtask

  // Link use of 256 B descriptors with JOIN_OFF 1. Each leaves as four writes of one line, and the payload beats
  // per link cycle are printed beside the workload's figure.
  task automatic join_off_rate();
    int first;
    int last;
    int writes;
    int descs;
    real pct;
    wait_idle(40.0, "before 256 B descriptors with JOIN_OFF 1");
    rtt_min = 260.0;
    rtt_max = 260.0;
    tx_ready_percent = 100;
    tx_ready_bursty = 0;
    cw_gaps_enabled = 0;
    ctrl_join_off = 1;
    ctrl_write(1);
    writes = model.writes_first;
    descs = 70 * scale / 100;
    mark_cycle.delete();
    mark_beats.delete();
    marks_enabled = 1;
    for (int d = 0; d < descs; d++)
      queue_writes_desc(1);
    wait_idle(40.0, "256 B descriptors with JOIN_OFF 1");
    marks_enabled = 0;
    if (model.writes_first - writes != 4 * descs)
      model.fail($sformatf("%0d descriptors of 256 B with JOIN_OFF 1 left as %0d writes, expected 4 each", descs,
                           model.writes_first - writes));
    first = mark_cycle.size() / 4;
    last = mark_cycle.size() - 1 - mark_cycle.size() / 10;
    if (last - first < 4)
      model.fail("bench: window of 256 B descriptors with JOIN_OFF 1 too short");
    else begin
      pct = 100.0 * real'(mark_beats[last] - mark_beats[first]) / real'(mark_cycle[last] - mark_cycle[first]);
      $display("sustained 256 B descriptors with JOIN_OFF 1: %0d payload beats in %0d link cycles, %0.2f%%",
               mark_beats[last] - mark_beats[first], mark_cycle[last] - mark_cycle[first], pct);
    end
    ctrl_join_off = 0;
    ctrl_write(1);
  endtask

  // Joined writes are held in the store when JOIN_OFF is set, during a drop and just before one. The replay sends
  // them as they were stored, and lines taken after the CTRL write go unjoined.
  task automatic join_off_at_drop();
    int resent;
    rtt_min = 250.0;
    rtt_max = 250.0;
    tx_ready_percent = 100;
    tx_ready_bursty = 0;
    for (int k = 0; k < 2; k++) begin
      resent = model.join_off_resent;
      background_stop = 0;
      fork
        join_off_background();
      join_none
      wait_ns(urange(RNG_FIELDS, 800, 1200));
      if (k == 0) begin
        set_link(0);
        link_drops_expected++;
        wait_ns(urange(RNG_FIELDS, 60, 150));
        ctrl_join_off = 1;
        ctrl_write(1);
        set_link(1);
      end
      else begin
        ctrl_join_off = 1;
        ctrl_write(1);
        wait_ns(urange(RNG_FIELDS, 0, 100));
        set_link(0);
        link_drops_expected++;
        wait_ns(urange(RNG_FIELDS, 60, 150));
        set_link(1);
      end
      wait_ns(1000.0);
      background_stop = 1;
      wait_idle(40.0, "JOIN_OFF set at a link drop");
      $display("JOIN_OFF set %s a link drop: %0d joined writes sent again after it", k == 0 ? "during" : "before",
               model.join_off_resent - resent);
      if (model.join_off_resent == resent)
        model.fail("bench: no joined write was sent again after JOIN_OFF was set");
      ctrl_join_off = 0;
      ctrl_write(1);
    end
  endtask

  initial begin : main
    #0.5;
    $display("run %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    bring_up();
    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "reorder": test_reorder();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "apb_reset": test_apb_reset();
      "link_drop": test_link_drop();
      "window_errors": test_window_errors();
      "timeout": test_timeout();
      "mixed": test_mixed();
      "tags": test_tags();
      default: begin
        model.fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
  end

endmodule
