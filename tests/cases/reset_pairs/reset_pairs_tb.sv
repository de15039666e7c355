`timescale 1ns / 1ps

module reset_pairs_tb;

  import ntb_pkg::*;

  typedef enum {
    CORE,
    LINK
  } domain_t;

  // Limits. A domain leaves reset four of its cycles after its pin is released. A handshake is core_run low for 12
  // core cycles, CLEAR, HOLD and START, and core_run high for 12 more, under 30 ns with the synchronizers. The bound
  // allows the level in progress at the release and two handshakes after it. With no reset after the release, the
  // core side enters RUN once.
  localparam realtime START_BOUND = 75.0;
  localparam int MAX_STARTS = 1;
  localparam realtime WATCH_TIME = 150.0;
  localparam realtime DRAIN_TIME = 80.0;
  localparam realtime STEADY_TIME = 20.0;

  // The shortest resets that the Interface document allows, four cycles of the domain's clock with a little
  // margin. The short link resets, of one and two link_clk edges, are below that minimum. They are the design
  // review's case, and the only pairs in which the core side could act on a stale link state before it waited.
  real core_period = 0.833;
  real link_period = 1.0;
  real core_width = 3.5;
  real link_width = 4.1;
  real short_widths [2] = '{0.97, 1.95};
  real gaps [11] = '{0.5, 1.0, 1.5, 2.0, 3.0, 4.0, 5.0, 6.0, 8.0, 10.0, 12.0};
  domain_t firsts [4] = '{LINK, CORE, LINK, CORE};
  domain_t seconds [4] = '{LINK, LINK, CORE, CORE};
  real step = 0.05;
  int offsets = 100;

  // clocks
  logic core_clk = 0;
  logic link_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("step_ns=%f", step));
    void'($value$plusargs("offsets=%d", offsets));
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

  initial begin : link_clock
    #0;
    #(200ps);
    forever begin
      #(link_period / 2.0) link_clk = 1;
      #(link_period / 2.0) link_clk = 0;
    end
  end

  // reset pins and the block's synchronizers
  logic core_rst_n = 0;
  logic link_rst_n = 0;
  logic core_reset_n;
  logic core_reset_next;
  logic core_reset_seen;
  logic link_reset_n;
  logic link_reset_next;
  logic link_reset_seen;

  ntb_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(1'b0),
    .rst_n_sync(core_reset_n),
    .rst_n_next(core_reset_next),
    .reset_seen(core_reset_seen)
  );

  ntb_reset_sync u_link_reset (
    .clk(link_clk),
    .rst_n(link_rst_n),
    .scan_mode(1'b0),
    .rst_n_sync(link_reset_n),
    .rst_n_next(link_reset_next),
    .reset_seen(link_reset_seen)
  );

  // completion path
  logic rx_offer = 0;
  logic [31:0] rx_taken = 0;
  logic lk_rx_valid;
  logic lk_rx_ready;
  logic [127:0] lk_rx_hdr;
  logic [255:0] lk_rx_data;
  logic cpl_write_valid;
  logic cpl_write_is_cpl;
  logic [15:0] cpl_write_requester;
  logic [TAG_BITS-1:0] cpl_write_tag;
  logic [2:0] cpl_write_status;
  logic [31:0] cpl_write_dw0;
  logic cpl_write_run;
  logic [3:0] cpl_write_free;
  logic cq_valid;
  logic cq_ready = 0;
  logic cq_is_cpl;
  logic [15:0] cq_req_id;
  logic [TAG_BITS-1:0] cq_tag;
  logic [2:0] cq_status;
  logic [31:0] cq_dw0;

  // one-beat CplD in every cycle, numbered in DW0 and in the requester ID
  assign lk_rx_valid = rx_offer;
  assign lk_rx_hdr = {32'h0, rx_taken[15:0], 16'h0, 32'h0, 3'b010, 5'b01010, 24'h0};
  assign lk_rx_data = {224'h0, rx_taken};

  ntb_link_rx u_link_rx (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_rst_next(link_reset_next),
    .scan_en(1'b0),
    .lk_rx_valid(lk_rx_valid),
    .lk_rx_ready(lk_rx_ready),
    .lk_rx_sop(1'b1),
    .lk_rx_eop(1'b1),
    .lk_rx_hdr(lk_rx_hdr),
    .lk_rx_data(lk_rx_data),
    .write_push(cpl_write_valid),
    .write_is_cpl(cpl_write_is_cpl),
    .write_requester(cpl_write_requester),
    .write_tag(cpl_write_tag),
    .write_status(cpl_write_status),
    .write_dw0(cpl_write_dw0),
    .write_run(cpl_write_run),
    .write_free(cpl_write_free)
  );

  ntb_cpl_fifo u_cpl_fifo (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_reset_seen(link_reset_seen),
    .scan_en(1'b0),
    .write_valid(cpl_write_valid),
    .write_is_cpl(cpl_write_is_cpl),
    .write_requester(cpl_write_requester),
    .write_tag(cpl_write_tag),
    .write_status(cpl_write_status),
    .write_dw0(cpl_write_dw0),
    .write_run(cpl_write_run),
    .write_free(cpl_write_free),
    .cq_valid(cq_valid),
    .cq_ready(cq_ready),
    .cq_is_cpl(cq_is_cpl),
    .cq_req_id(cq_req_id),
    .cq_tag(cq_tag),
    .cq_status(cq_status),
    .cq_dw0(cq_dw0)
  );

  // outbound path, flush-read headers only
  logic tx_offer = 0;
  logic tx_request = 0;
  logic [31:0] tx_written = 0;
  logic hw_valid;
  logic [127:0] hw_hdr;
  logic dw_room;
  logic dw_replay_room;
  logic hw_room;
  logic hw_replay_room;
  logic link_busy;
  logic fifo_clear_ack;
  logic link_side_ready;
  logic tx_run;
  logic tx_idle;
  logic [EPOCH_BITS-1:0] tx_epoch;
  logic hr_valid;
  logic [127:0] hr_hdr;
  logic [3:0] hr_beats;
  logic [EPOCH_BITS-1:0] hr_epoch;
  logic hr_pop;
  logic dr_valid;
  logic [255:0] dr_data;
  logic [7:0] dr_dwen;
  logic [EPOCH_BITS-1:0] dr_epoch;
  logic [6:0] dr_count;
  logic dr_pop;
  logic lk_tx_valid;
  logic lk_tx_ready = 0;
  logic lk_tx_sop;
  logic lk_tx_eop;
  logic [127:0] lk_tx_hdr;
  logic [255:0] lk_tx_data;
  logic [7:0] lk_tx_dwen;

  // the store writes a header only while hw_room is 1
  assign hw_valid = hw_room && tx_request;
  assign hw_hdr = {tx_written, 96'h0};

  ntb_outbound u_outbound (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_reset_seen(core_reset_seen),
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_reset_seen(link_reset_seen),
    .scan_en(1'b0),
    .dw_valid(1'b0),
    .dw_data('0),
    .dw_dwen('0),
    .dw_epoch('0),
    .hw_valid(hw_valid),
    .hw_hdr(hw_hdr),
    .hw_beats(4'd0),
    .hw_epoch('0),
    .dw_room(dw_room),
    .dw_replay_room(dw_replay_room),
    .hw_room(hw_room),
    .hw_replay_room(hw_replay_room),
    .link_busy(link_busy),
    .epoch('0),
    .fifo_clear_req(1'b0),
    .fifo_clear_ack(fifo_clear_ack),
    .link_side_ready(link_side_ready),
    .tx_run(tx_run),
    .tx_idle(tx_idle),
    .tx_epoch(tx_epoch),
    .hr_valid(hr_valid),
    .hr_hdr(hr_hdr),
    .hr_beats(hr_beats),
    .hr_epoch(hr_epoch),
    .hr_pop(hr_pop),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_dwen(dr_dwen),
    .dr_epoch(dr_epoch),
    .dr_count(dr_count),
    .dr_pop(dr_pop)
  );

  ntb_link_tx u_link_tx (
    .link_clk(link_clk),
    .link_rst_n(link_reset_n),
    .link_rst_next(link_reset_next),
    .link_reset_seen(link_reset_seen),
    .lk_tx_valid(lk_tx_valid),
    .lk_tx_ready(lk_tx_ready),
    .lk_tx_sop(lk_tx_sop),
    .lk_tx_eop(lk_tx_eop),
    .lk_tx_hdr(lk_tx_hdr),
    .lk_tx_data(lk_tx_data),
    .lk_tx_dwen(lk_tx_dwen),
    .tx_run(tx_run),
    .tx_idle(tx_idle),
    .tx_epoch(tx_epoch),
    .hr_valid(hr_valid),
    .hr_hdr(hr_hdr),
    .hr_beats(hr_beats),
    .hr_epoch(hr_epoch),
    .hr_pop(hr_pop),
    .dr_valid(dr_valid),
    .dr_data(dr_data),
    .dr_dwen(dr_dwen),
    .dr_epoch(dr_epoch),
    .dr_count(dr_count),
    .dr_pop(dr_pop)
  );

  // both sides of each FIFO in RUN
  logic cpl_running;
  logic out_running;

  assign cpl_running = u_cpl_fifo.core_running && cpl_write_run;
  assign out_running = link_side_ready && tx_run;

  // bookkeeping of the case in progress
  bit watching;
  realtime release_time;
  logic [31:0] rx_first;
  logic [31:0] tx_first;
  int rx_delivered;
  int tx_delivered;
  int rx_dropped;
  int cpl_starts;
  int out_starts;
  realtime cpl_start_time;
  realtime out_start_time;
  logic cpl_running_before = 0;
  logic out_running_before = 0;
  int order_errors;
  int port_errors;

  // completions taken on lk_rx and delivered on the core side
  logic [31:0] rx_last;
  bit rx_any;

  always @(posedge link_clk) begin
    if (lk_rx_valid && lk_rx_ready) begin
      rx_taken <= rx_taken + 1;
    end
    if (watching && cpl_write_valid && !cpl_write_run) begin
      rx_dropped++;
    end
    if (link_reset_n === 1'b0 && (lk_rx_ready !== 1'b0 || lk_tx_valid !== 1'b0)) begin
      port_errors++;
      if (port_errors <= 5) begin
        $display("%0.3f ns: lk_rx_ready %b lk_tx_valid %b while the link domain is in reset", $realtime, lk_rx_ready,
                 lk_tx_valid);
      end
    end
    lk_tx_ready <= $urandom_range(3) != 0;
  end

  always @(posedge core_clk) begin
    if (cq_valid && cq_ready) begin
      if (cq_dw0 >= rx_taken || (rx_any && cq_dw0 <= rx_last) || !cq_is_cpl || cq_req_id != cq_dw0[15:0]) begin
        order_errors++;
        if (order_errors <= 5) begin
          $display("%0.3f ns: completion %0d delivered (requester %h, is_cpl %b), last delivered %0d, %0d taken",
                   $realtime, cq_dw0, cq_req_id, cq_is_cpl, rx_last, rx_taken);
        end
      end
      if (watching && cq_dw0 >= rx_first) begin
        rx_delivered++;
      end
      rx_last = cq_dw0;
      rx_any = 1;
    end
    cq_ready <= $urandom_range(3) != 0;
  end

  // headers written on the core side and started on lk_tx
  logic [31:0] tx_last;
  bit tx_any;

  always @(posedge core_clk) begin
    if (hw_valid) begin
      tx_written <= tx_written + 1;
    end
    tx_request <= tx_offer && $urandom_range(1) != 0;
  end

  always @(posedge link_clk) begin
    if (lk_tx_valid && lk_tx_ready && lk_tx_sop) begin
      if (lk_tx_hdr[127:96] >= tx_written || (tx_any && lk_tx_hdr[127:96] <= tx_last) || !lk_tx_eop) begin
        order_errors++;
        if (order_errors <= 5) begin
          $display("%0.3f ns: header %0d started on lk_tx (eop %b), last started %0d, %0d written", $realtime,
                   lk_tx_hdr[127:96], lk_tx_eop, tx_last, tx_written);
        end
      end
      if (watching && lk_tx_hdr[127:96] >= tx_first) begin
        tx_delivered++;
      end
      tx_last = lk_tx_hdr[127:96];
      tx_any = 1;
    end
  end

  // entries into RUN after the last release
  always @(posedge core_clk) begin
    if (watching && cpl_running && !cpl_running_before) begin
      cpl_starts++;
      cpl_start_time = $realtime;
    end
    if (watching && out_running && !out_running_before) begin
      out_starts++;
      out_start_time = $realtime;
    end
    cpl_running_before <= cpl_running;
    out_running_before <= out_running;
  end

  // results
  int cases;
  int single_cases;
  int short_cases;
  int failed_cases;
  int rx_checked;
  int tx_checked;
  realtime latest_start;
  string latest_case;
  int most_starts;

  function automatic string name_of(domain_t domain);
    return domain == CORE ? "core" : "link";
  endfunction

  task automatic pulse(domain_t domain, real width);
    if (domain == CORE) begin
      core_rst_n = 0;
      #(width);
      core_rst_n = 1;
    end else begin
      link_rst_n = 0;
      #(width);
      link_rst_n = 1;
    end
  endtask

  function automatic real width_of(domain_t domain);
    return domain == CORE ? core_width : link_width;
  endfunction

  // both FIFOs in RUN for STEADY_TIME, after a reset of both domains where they do not get there
  task automatic settle();
    for (int attempt = 0; attempt < 10; attempt++) begin
      realtime since;
      since = $realtime;
      fork
        begin : steady
          while ($realtime - since < STEADY_TIME) begin
            @(posedge core_clk);
            if (!(cpl_running && out_running)) begin
              since = $realtime;
            end
          end
        end
        begin : limit
          #(400.0);
        end
      join_any
      disable fork;
      if (cpl_running && out_running && $realtime - since >= STEADY_TIME) begin
        return;
      end
      core_rst_n = 0;
      link_rst_n = 0;
      #(20.0);
      core_rst_n = 1;
      link_rst_n = 1;
    end
    $fatal(1, "%0.3f ns: the FIFOs are not running after ten resets of both domains", $realtime);
  endtask

  task automatic run_case(string name, domain_t first, bit pair, domain_t second, real second_width, real gap,
                          real offset);
    string failure;
    int rx_expected;
    int tx_expected;
    int order_before;
    int port_before;

    settle();
    order_before = order_errors;
    port_before = port_errors;

    // resets at the offset from a link_clk edge
    @(posedge link_clk);
    #(offset);
    pulse(first, width_of(first));
    if (pair) begin
      #(gap);
      pulse(second, second_width);
    end
    release_time = $realtime;
    wait (core_reset_n === 1'b1 && link_reset_n === 1'b1);

    // Everything taken from here on must arrive. The release mark is set on the edge where the later domain
    // leaves reset, and nothing is taken on that edge because lk_rx_ready is still 0.
    rx_first = rx_taken;
    tx_first = tx_written;
    rx_delivered = 0;
    tx_delivered = 0;
    rx_dropped = 0;
    cpl_starts = 0;
    out_starts = 0;
    cpl_start_time = -1;
    out_start_time = -1;
    watching = 1;
    #(WATCH_TIME - ($realtime - release_time));

    failure = "";
    if (!cpl_running || !out_running) begin
      failure = {failure, $sformatf(", not running %0.1f ns after the release (completion FIFO %b, outbound FIFO %b)",
                                    WATCH_TIME, cpl_running, out_running)};
    end
    if (cpl_starts > MAX_STARTS || out_starts > MAX_STARTS) begin
      failure = {failure, $sformatf(", RUN entered %0d times by the completion FIFO and %0d by the outbound FIFO",
                                    cpl_starts, out_starts)};
    end
    if (cpl_start_time - release_time > START_BOUND || out_start_time - release_time > START_BOUND) begin
      failure = {failure, $sformatf(", RUN entered %0.1f ns and %0.1f ns after the release", cpl_start_time - release_time,
                                    out_start_time - release_time)};
    end
    if (cpl_start_time >= 0 && cpl_start_time - release_time > latest_start) begin
      latest_start = cpl_start_time - release_time;
      latest_case = {name, " (completion FIFO)"};
    end
    if (out_start_time >= 0 && out_start_time - release_time > latest_start) begin
      latest_start = out_start_time - release_time;
      latest_case = {name, " (outbound FIFO)"};
    end
    if (cpl_starts > most_starts) begin
      most_starts = cpl_starts;
    end
    if (out_starts > most_starts) begin
      most_starts = out_starts;
    end

    // drain, then every completion and header taken after the release must have arrived once
    @(negedge link_clk);
    rx_offer = 0;
    @(negedge core_clk);
    tx_offer = 0;
    #(DRAIN_TIME);
    rx_expected = rx_taken - rx_first;
    tx_expected = tx_written - tx_first;
    if (rx_delivered != rx_expected) begin
      failure = {failure, $sformatf(", %0d of %0d completions taken after the release reached the core side",
                                    rx_delivered, rx_expected),
                 $sformatf(" (%0d written while the FIFO was stopped)", rx_dropped)};
    end
    if (tx_delivered != tx_expected) begin
      failure = {failure, $sformatf(", %0d of %0d headers written after the release reached lk_tx", tx_delivered,
                                    tx_expected)};
    end
    if (order_errors != order_before || port_errors != port_before) begin
      failure = {failure, ", a transfer out of order or a port open in reset"};
    end
    watching = 0;
    rx_checked += rx_expected;
    tx_checked += tx_expected;
    cases++;
    if (!pair) begin
      single_cases++;
    end
    if (failure != "") begin
      failed_cases++;
      if (failed_cases <= 10) begin
        $display("%s: FAILED%s", name, failure.substr(1, failure.len() - 1));
      end
    end

    @(negedge link_clk);
    rx_offer = 1;
    @(negedge core_clk);
    tx_offer = 1;
  endtask

  initial begin
    domain_t first;
    domain_t second;
    string summary;
    #0;

    // first reset of both domains, then traffic
    #(20.0);
    core_rst_n = 1;
    link_rst_n = 1;
    rx_offer = 1;
    tx_offer = 1;

    // single resets
    for (int domain = 0; domain < 2; domain++) begin
      first = domain_t'(domain);
      for (int index = 0; index < offsets; index++) begin
        real offset;
        offset = (index + 0.5) * step;
        run_case($sformatf("%s reset alone, offset %0.3f ns", name_of(first), offset), first, 0, first, 0.0, 0.0,
                 offset);
      end
    end

    // pairs: link then link, core then link, link then core, core then core
    for (int order = 0; order < 4; order++) begin
      first = firsts[order];
      second = seconds[order];
      foreach (gaps[gap_index]) begin
        for (int index = 0; index < offsets; index++) begin
          real offset;
          offset = (index + 0.5) * step;
          run_case($sformatf("%s then %s reset, gap %0.1f ns, offset %0.3f ns", name_of(first), name_of(second),
                             gaps[gap_index], offset), first, 1, second, width_of(second), gaps[gap_index], offset);
        end
      end
    end

    // pairs that end in a short link reset
    for (int order = 0; order < 2; order++) begin
      first = firsts[order];
      foreach (short_widths[width_index]) begin
        foreach (gaps[gap_index]) begin
          for (int index = 0; index < offsets; index++) begin
            real offset;
            offset = (index + 0.5) * step;
            run_case($sformatf("%s then %0.2f ns link reset, gap %0.1f ns, offset %0.3f ns", name_of(first),
                               short_widths[width_index], gaps[gap_index], offset), first, 1, LINK,
                     short_widths[width_index], gaps[gap_index], offset);
            short_cases++;
          end
        end
      end
    end

    summary = {$sformatf("reset pairs: %0d cases (%0d single resets, %0d pairs, %0d of them ending in a short link reset), ",
                         cases, single_cases, cases - single_cases, short_cases),
               $sformatf("%0d failed, %0d completions and %0d headers taken after a release, ", failed_cases, rx_checked,
                         tx_checked),
               $sformatf("latest entry into RUN %0.1f ns after the last release (%s), at most %0d per case", latest_start,
                         latest_case, most_starts)};
    if (failed_cases != 0) begin
      $fatal(1, "%s", summary);
    end
    $display("%s", summary);
    $finish;
  end

endmodule
