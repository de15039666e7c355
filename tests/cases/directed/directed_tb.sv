`timescale 1ns / 1ps

module directed_tb;

  // register map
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

  // ERROR_STATUS.UNEXPECTED
  localparam int ERR_UNEXPECTED = 5;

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

  // run settings
  string case_name = "";
  real core_period = 0.833;
  real link_period = 1.0;
  real apb_period = 10.0;
  real skew = 0.1;
  real limit_us = 40.0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", core_period));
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
    #(290ps);
    forever begin
      #(link_period / 2.0) link_clk = 1;
      #(link_period / 2.0) link_clk = 0;
    end
  end

  initial begin : apb_clock
    #(1730ps);
    forever begin
      #(apb_period / 2.0) apb_clk = 1;
      #(apb_period / 2.0) apb_clk = 0;
    end
  end

  // results
  int failures;

  function automatic void fail(string reason);
    failures++;
    $display("DIRECTED FAIL %s: %s", case_name, reason);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_case();
    if (failures == 0)
      $display("DIRECTED PASS %s", case_name);
    $finish;
  endtask

  initial begin : watchdog
    #(limit_us * 1000.0);
    fail($sformatf("not finished after %0.1f us", limit_us));
    finish_case();
  end

  // descriptors as the bench gives them
  class descriptor;
    int id;
    int generation;
    logic [47:0] local_address;
    logic [63:0] partner_address;
    logic [3:0] status_expected;
    realtime report_time = -1;
    logic [3:0] status;
    logic [59:0] info;
  endclass

  descriptor descriptors[$];
  int generation;

  // TLPs taken on lk_tx, and the completion that answers each read
  class tlp;
    logic [127:0] hdr;
    bit is_write;
    logic [63:0] address;
    int tag;
    realtime presented;
    realtime taken;
    int session;
    logic [255:0] data[$];
    logic [7:0] dwen[$];
    bit manual;
    realtime cpl_due = -1;
    realtime cpl_taken = -1;
    logic [31:0] cpl_dw0;
  endclass

  tlp tlps[$];

  function automatic logic [63:0] tlp_address(logic [127:0] hdr);
    if (hdr[29])
      return {hdr[95:64], hdr[127:98], 2'b00};
    return {32'h0, hdr[95:66], 2'b00};
  endfunction

  // cache write driver
  typedef struct {
    logic [255:0] data;
    logic [31:0] be;
    logic [47:0] addr;
    logic [7:0] id;
    bit eod;
  } beat_t;

  beat_t cw_queue[$];

  always @(posedge core_clk) begin
    if (cw_valid && cw_ready)
      void'(cw_queue.pop_front());
    #(skew);
    cw_valid = cw_queue.size() > 0 && core_rst_n;
    if (cw_queue.size() > 0) begin
      cw_data = cw_queue[0].data;
      cw_be = cw_queue[0].be;
      cw_addr = cw_queue[0].addr;
      cw_id = cw_queue[0].id;
      cw_eod = cw_queue[0].eod;
    end
  end

  function automatic logic [255:0] line_data(logic [47:0] address, int beat);
    logic [255:0] data;
    for (int dw = 0; dw < 8; dw++)
      data[dw * 32 +: 32] = address[31:0] ^ {8'hA5, 8'(beat), 16'(dw)};
    return data;
  endfunction

  // windows and flush address as programmed
  int window_log2 = 16;
  logic [47:0] window_base = 48'h0042_1000_0000;
  logic [47:0] flush_address = 48'h0042_7F00_0040;
  logic [15:0] requester_id = 16'h2A01;

  // one descriptor of one full line
  function automatic descriptor offer_descriptor(int id, logic [47:0] local_address, logic [3:0] status_expected);
    descriptor d;
    d = new();
    d.id = id;
    d.generation = generation;
    d.local_address = local_address;
    d.partner_address = 64'(window_base + (local_address & ((48'd1 << window_log2) - 1)));
    d.status_expected = status_expected;
    descriptors.push_back(d);
    for (int beat = 0; beat < 2; beat++) begin
      beat_t b;
      b.addr = local_address | 48'(beat << 5);
      b.data = line_data(b.addr, beat);
      b.be = '1;
      b.id = 8'(id);
      b.eod = beat == 1;
      cw_queue.push_back(b);
    end
    return d;
  endfunction

  // done reports, judged once the power-up reset has reached the core domain
  bit reports_judged;

  always @(posedge core_clk)
    if (dd_valid && reports_judged)
      check_report(dd_id, dd_status, dd_info);

  function automatic void check_report(logic [7:0] id, logic [3:0] status, logic [59:0] info);
    descriptor d;
    tlp write;
    tlp proof;
    tlp next_read;
    foreach (descriptors[i])
      if (descriptors[i].generation == generation && descriptors[i].report_time < 0) begin
        d = descriptors[i];
        break;
      end
    note($sformatf("dd reports ID %0d, status %b", id, status));
    if (d == null || d.id != id) begin
      fail($sformatf("ID %0d reported, %s expected", id, d == null ? "no report" : $sformatf("ID %0d", d.id)));
      return;
    end
    d.report_time = $realtime;
    d.status = status;
    d.info = info;
    if (status != d.status_expected)
      fail($sformatf("ID %0d reported with status %b, %b expected", id, status, d.status_expected));
    if (info[47:0] != d.local_address || info[59:48] != 1)
      fail($sformatf("ID %0d reported with info %h, address %h and one line expected", id, info, d.local_address));

    // The newest write of the line, then a read after it in the same session whose completion is in. An errored
    // line sends no write, so only its order and status are judged.
    if (d.status_expected[1:0] != 0)
      return;
    foreach (tlps[i])
      if (tlps[i].is_write && tlps[i].address == d.partner_address)
        write = tlps[i];
    if (write == null) begin
      fail($sformatf("ID %0d reported at %0.3f ns before its write was taken on lk_tx", id, $realtime));
      return;
    end
    foreach (tlps[i])
      if (!tlps[i].is_write && tlps[i].taken > write.taken && tlps[i].session == write.session) begin
        if (next_read == null)
          next_read = tlps[i];
        if (tlps[i].cpl_taken >= 0 && proof == null)
          proof = tlps[i];
      end
    if (proof == null)
      fail($sformatf("ID %0d reported at %0.3f ns before the completion of a flush read sent after its write (write taken at %0.3f ns, next read %s)",
                     id, $realtime, write.taken,
                     next_read == null ? "not taken yet"
                                       : $sformatf("taken at %0.3f ns, answered %s", next_read.taken,
                                                   next_read.cpl_due < 0 ? "not yet"
                                                                         : $sformatf("at %0.3f ns", next_read.cpl_due))));
  endfunction

  task automatic wait_report(descriptor d, real limit_ns);
    realtime start;
    start = $realtime;
    while (d.report_time < 0 && $realtime - start < limit_ns)
      @(posedge core_clk);
    if (d.report_time < 0)
      fail($sformatf("ID %0d not reported within %0.0f ns", d.id, limit_ns));
  endtask

  // partner: transmit side
  typedef enum {READY_LOW, READY_HIGH, READY_UNTIL_WRITE} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  real answer_delay = 150.0;
  bit hold_next_read;
  tlp held_read;
  int session;
  tlp tx_open;
  bit tx_waiting;
  realtime tx_offer_time;
  logic [31:0] next_dw0 = 32'hC0DE_0001;

  always @(posedge link_clk) begin
    if (lk_tx_valid && lk_tx_sop && !tx_waiting)
      tx_offer_time = $realtime;
    tx_waiting = link_rst_n && lk_tx_valid && lk_tx_sop && !lk_tx_ready;
    if (link_rst_n && lk_tx_valid && lk_tx_ready) begin
      if (lk_tx_sop) begin
        if (tx_open != null)
          fail("lk_tx_sop inside a TLP");
        tx_open = new();
        tx_open.hdr = lk_tx_hdr;
        tx_open.is_write = lk_tx_hdr[30];
        tx_open.address = tlp_address(lk_tx_hdr);
        tx_open.tag = {lk_tx_hdr[23], lk_tx_hdr[19], lk_tx_hdr[47:40]};
        tx_open.presented = tx_offer_time;
        tx_open.taken = $realtime;
        tx_open.session = session;
      end
      if (tx_open == null)
        fail("lk_tx beat outside a TLP");
      else begin
        tx_open.data.push_back(lk_tx_data);
        tx_open.dwen.push_back(lk_tx_dwen);
        if (lk_tx_eop) begin
          tlp_taken(tx_open);
          tx_open = null;
        end
      end
    end
    #(skew);
    lk_tx_ready = ready_mode != READY_LOW;
  end

  function automatic void tlp_taken(tlp t);
    tlps.push_back(t);
    if (t.is_write) begin
      note($sformatf("lk_tx write to %h, %0d beats, header %h", t.address, t.data.size(), t.hdr));
      if (ready_mode == READY_UNTIL_WRITE)
        ready_mode = READY_LOW;
      return;
    end
    note($sformatf("lk_tx read of %h, tag epoch %0d index %0d, presented at %0.3f ns, header %h", t.address,
                   t.tag >> 7, t.tag % 128, t.presented, t.hdr));
    if (hold_next_read) begin
      hold_next_read = 0;
      t.manual = 1;
      held_read = t;
    end
    else
      answer(t, $realtime + answer_delay);
  endfunction

  // partner: completions on the receive side
  tlp answers[$];
  tlp rx_current;

  function automatic void answer(tlp t, realtime due);
    int i;
    t.cpl_due = due;
    t.cpl_dw0 = next_dw0;
    next_dw0 = next_dw0 + 32'h0001_0001;
    i = answers.size();
    while (i > 0 && answers[i - 1].cpl_due > due)
      i--;
    answers.insert(i, t);
  endfunction

  function automatic logic [127:0] completion_header(int tag);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = 32'h4A00_0001;
    dw0[23] = tag[9];
    dw0[19] = tag[8];
    dw1 = {16'h0100, 3'b000, 1'b0, 12'd4};
    dw2 = {requester_id, 8'(tag), 8'h00};
    return {32'h0, dw2, dw1, dw0};
  endfunction

  always @(posedge link_clk) begin
    if (rx_current != null && lk_rx_valid && lk_rx_ready && link_rst_n) begin
      rx_current.cpl_taken = $realtime;
      note($sformatf("lk_rx completion taken for tag epoch %0d index %0d (read taken at %0.3f ns), DW0 %h",
                     rx_current.tag >> 7, rx_current.tag % 128, rx_current.taken, rx_current.cpl_dw0));
      rx_current = null;
    end
    #(skew);
    if (rx_current == null && answers.size() > 0 && answers[0].cpl_due <= $realtime && lk_up && link_rst_n)
      rx_current = answers.pop_front();
    lk_rx_valid = rx_current != null;
    lk_rx_sop = rx_current != null;
    lk_rx_eop = rx_current != null;
    lk_rx_hdr = rx_current != null ? completion_header(rx_current.tag) : 128'h0;
    lk_rx_data = rx_current != null ? {224'h0, rx_current.cpl_dw0} : 256'h0;
  end

  // A completion that the partner has not sent when the link goes down is lost with it. Only a read answered by
  // hand survives, because the held-read cases deliver it late on purpose.
  task automatic set_link(bit up);
    if (up == lk_up)
      return;
    note(up ? "lk_up rises" : "lk_up falls");
    lk_up <= up;
    if (!up) begin
      session++;
      for (int i = answers.size() - 1; i >= 0; i--)
        if (!answers[i].manual)
          answers.delete(i);
    end
  endtask

  // register port
  bit apb_busy;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    while (apb_busy)
      @(posedge apb_clk);
    apb_busy = 1;
    @(posedge apb_clk);
    #(skew);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_clk);
    #(skew);
    apb_penable = 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!apb_pready && waited < 1000);
    if (!apb_pready)
      fail($sformatf("APB access to %h never completes", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    #(skew);
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, data, rdata, error);
    if (error)
      fail($sformatf("APB write to %h ends with pslverr", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, 0, data, error);
    if (error)
      fail($sformatf("APB read of %h ends with pslverr", address));
  endtask

  task automatic table_write(int index, logic [63:0] entry);
    reg_write(REG_TABLE_INDEX, index);
    reg_write(REG_TABLE_DATA_LO, entry[31:0]);
    reg_write(REG_TABLE_DATA_HI, entry[63:32]);
    reg_write(REG_TABLE_CMD, 1);
  endtask

  // Registers as software sets them up after a reset. CPL_TIMEOUT is written last before CTRL.ENABLE, as the
  // quiet time after a core reset is counted in its units.
  task automatic program_block(int cpl_timeout, logic [31:0] ctrl = 32'h1);
    reg_write(REG_WINDOW_SIZE, window_log2);
    reg_write(REG_FLUSH_ADDR_LO, flush_address[31:0]);
    reg_write(REG_FLUSH_ADDR_HI, flush_address[47:32]);
    reg_write(REG_REQUESTER_ID, requester_id);
    table_write(0, {1'b1, 15'd0, window_base});
    reg_write(REG_CPL_TIMEOUT, cpl_timeout);
    reg_write(REG_CTRL, ctrl);
    note($sformatf("CTRL written with %h, CPL_TIMEOUT %0d", ctrl, cpl_timeout));
  endtask

  task automatic expect_register(logic [11:0] address, string name, logic [31:0] expected, string when);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h %s, %h expected", name, data, when, expected));
  endtask

  // resets
  task automatic power_up();
    core_rst_n = 0;
    link_rst_n = 0;
    apb_rst_n = 0;
    repeat (8) @(posedge apb_clk);
    reports_judged = 1;
    #(0.37);
    link_rst_n = 1;
    #(1.11);
    core_rst_n = 1;
    #(2.9);
    apb_rst_n = 1;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic core_reset(int cycles);
    note($sformatf("core_rst_n asserted for %0d core_clk cycles", cycles));
    @(posedge core_clk);
    #(skew);
    core_rst_n = 0;
    cw_queue.delete();
    repeat (cycles) @(posedge core_clk);
    #(skew);
    core_rst_n = 1;
    generation++;
    note("core_rst_n released");

    // no access is in flight at these resets, so the first one started after two apb_clk edges is served
    repeat (2) @(posedge apb_clk);
  endtask

  task automatic wait_read_presented(real limit_ns);
    realtime start;
    start = $realtime;
    do
      @(posedge link_clk);
    while (!(lk_tx_valid && lk_tx_sop && !lk_tx_hdr[30]) && $realtime - start < limit_ns);
    if (!(lk_tx_valid && lk_tx_sop && !lk_tx_hdr[30]))
      fail($sformatf("no flush read presented on lk_tx within %0.0f ns", limit_ns));
    else
      note($sformatf("flush read presented on lk_tx with tag epoch %0d index %0d", {lk_tx_hdr[23], lk_tx_hdr[19],
                     lk_tx_hdr[47]}, lk_tx_hdr[46:40]));
  endtask

  task automatic wait_cw_ready(bit level, real limit_ns);
    realtime start;
    start = $realtime;
    do
      @(posedge core_clk);
    while (cw_ready !== level && $realtime - start < limit_ns);
    if (cw_ready !== level)
      fail($sformatf("cw_ready not %0d within %0.0f ns", level, limit_ns));
  endtask

  function automatic logic [47:0] line_address(int line);
    return 48'h0000_0000_1000 + 48'(line) * 48'h40;
  endfunction

  // a flush read held on lk_tx across a core reset, alone or behind a link drop
  task automatic held_read_reset(bit link_down);
    descriptor old_descriptor;
    descriptor new_descriptor;
    realtime enable_time;
    realtime reset_time;
    tlp old_read;
    tlp new_write;
    tlp new_read;
    logic [31:0] value;
    int first_new;

    lk_up = 1;
    power_up();
    ready_mode = READY_UNTIL_WRITE;
    program_block(16);
    old_descriptor = offer_descriptor(0, line_address(0), 4'b0000);
    wait_read_presented(6000.0);
    if (link_down) begin
      repeat (3) @(posedge link_clk);
      set_link(0);
      repeat (50) @(posedge link_clk);
    end
    else
      repeat (20) @(posedge link_clk);
    reset_time = $realtime;
    core_reset(6);
    first_new = tlps.size();

    program_block(16);
    enable_time = $realtime;
    new_descriptor = offer_descriptor(0, line_address(1), 4'b0000);
    if (link_down) begin
      #(reset_time + 3000.0 - $realtime);
      @(posedge link_clk);
      set_link(1);
    end
    else begin
      #(enable_time + 3000.0 - $realtime);
      @(posedge link_clk);
    end
    note("lk_tx_ready returns");
    ready_mode = READY_HIGH;
    wait_report(new_descriptor, 3000.0);
    #(500.0);

    // the first TLP after the return is the read held from before the reset
    if (tlps.size() > first_new)
      old_read = tlps[first_new];
    if (old_read == null || old_read.is_write || old_read.taken < reset_time)
      fail("the flush read held across the core reset was not the first TLP taken after lk_tx_ready returned");
    foreach (tlps[i])
      if (i > first_new && tlps[i].is_write && new_write == null)
        new_write = tlps[i];
    foreach (tlps[i])
      if (new_write != null && tlps[i].taken > new_write.taken && !tlps[i].is_write && new_read == null)
        new_read = tlps[i];
    if (new_read == null || new_read.cpl_taken < 0)
      fail("the new descriptor's flush read was not taken and answered");
    if (old_read != null && old_read.cpl_taken < 0)
      fail("the completion of the held read was not taken on lk_rx");
    reg_read(REG_STALE, value);
    if (value != 1)
      fail($sformatf("STALE reads %0d, 1 expected for the completion of the read held across the core reset", value));
    reg_read(REG_ERROR_STATUS, value);
    if (value[ERR_UNEXPECTED])
      fail($sformatf("ERROR_STATUS reads %h, UNEXPECTED set", value));
    if (new_read != null) begin
      reg_read(REG_FLUSH_DATA, value);
      if (value != new_read.cpl_dw0)
        fail($sformatf("FLUSH_DATA reads %h, %h of the new read's completion expected", value, new_read.cpl_dw0));
    end
  endtask

  // The partner answers the held read once a read has left in epoch 0 again, and at the latest at the deadline,
  // which lies within its longest completion time.
  realtime epoch_zero_time = -1;

  task automatic answer_late(tlp late, realtime deadline);
    bit read_out;
    while (!read_out && $realtime < deadline) begin
      @(posedge link_clk);
      foreach (tlps[i])
        if (epoch_zero_time >= 0 && !tlps[i].is_write && tlps[i].taken > epoch_zero_time)
          read_out = 1;
    end
    if (read_out)
      note("a read is out in epoch 0 again, the held read is answered now");
    else
      note("the held read is answered at 0.9 of the time-out, before any new read in epoch 0");
    answer(late, $realtime);
  endtask

  // A flush read held on lk_tx over a link drop and for longer than an epoch's retirement, then answered late
  // after the epoch value has come round to the held read's own.
  task automatic held_read_epochs();
    int timeout_units;
    real tick;
    real timeout;
    descriptor first;
    descriptor second;
    tlp late;
    logic [31:0] status;
    logic [31:0] value;
    int drops;

    timeout_units = 192;
    tick = timeout_units * core_period;
    timeout = 16.0 * tick;
    lk_up = 1;
    power_up();
    ready_mode = READY_UNTIL_WRITE;
    program_block(timeout_units);
    first = offer_descriptor(0, line_address(0), 4'b1000);
    wait_read_presented(6000.0);
    repeat (3) @(posedge link_clk);
    set_link(0);
    #(100.0);
    set_link(1);
    #(17.0 * tick + 200.0);

    // the held read leaves, and the replay of the first descriptor proves it in the next epoch
    hold_next_read = 1;
    ready_mode = READY_HIGH;
    note("lk_tx_ready returns");
    while (held_read == null)
      @(posedge link_clk);
    late = held_read;
    if (late.tag >> 7 != 0)
      fail($sformatf("the held read carries epoch %0d, 0 expected", late.tag >> 7));
    fork
      answer_late(late, late.taken + 0.9 * timeout);
    join_none
    wait_report(first, 2000.0);

    // quick drops, each after the previous replay has been queued (cw_ready back to 1)
    reg_read(REG_STATUS, status);
    drops = 0;
    while (status[10:8] != 0 && drops < 16) begin
      set_link(0);
      wait_cw_ready(0, 100.0);
      #(10.0);
      set_link(1);
      wait_cw_ready(1, 2.0 * timeout + 1000.0);
      reg_read(REG_STATUS, status);
      drops++;
      note($sformatf("STATUS.EPOCH %0d after drop %0d", status[10:8], drops));
    end
    if (status[10:8] != 0) begin
      fail($sformatf("STATUS.EPOCH still %0d after %0d drops", status[10:8], drops));
      return;
    end
    epoch_zero_time = $realtime;
    second = offer_descriptor(1, line_address(1), 4'b0000);
    wait_report(second, 3000.0);
    #(500.0);

    if (late.cpl_taken < 0)
      fail("the late completion of the held read was not taken on lk_rx");
    else if (late.cpl_taken - late.taken > timeout)
      fail($sformatf("bench: the held read was answered %0.1f ns after it was taken, beyond the time-out of %0.1f ns",
                     late.cpl_taken - late.taken, timeout));
    reg_read(REG_STALE, value);
    if (value != 1)
      fail($sformatf("STALE reads %0d, 1 expected for the held read's late completion", value));
    reg_read(REG_ERROR_STATUS, value);
    if (value[ERR_UNEXPECTED])
      fail($sformatf("ERROR_STATUS reads %h, UNEXPECTED set", value));
    reg_read(REG_TIMEOUTS, value);
    if (value != 0)
      fail($sformatf("TIMEOUTS reads %0d, 0 expected", value));
  endtask

  // header fields of a request, both formats
  task automatic check_request(tlp t, string name, logic [2:0] fmt, int length, logic [3:0] first_be,
                               logic [3:0] last_be, logic [63:0] address);
    logic [127:0] h;
    h = t.hdr;
    if (h[31:29] != fmt)
      fail($sformatf("%s to %h has Fmt 3'b%b, 3'b%b expected (header %h)", name, address, h[31:29], fmt, h));
    if (h[28:24] != 0 || h[9:0] != length || h[39:36] != last_be || h[35:32] != first_be || h[63:48] != requester_id)
      fail($sformatf("%s to %h has Type %b, Length %0d, BE %h/%h, requester %h (header %h)", name, address, h[28:24],
                     h[9:0], h[39:36], h[35:32], h[63:48], h));
    if (fmt[0]) begin
      if (h[95:64] != address[63:32] || h[127:98] != address[31:2] || h[97:96] != 0)
        fail($sformatf("%s to %h has DW2 %h and DW3 %h, %h and %h expected", name, address, h[95:64], h[127:96],
                       address[63:32], {address[31:2], 2'b00}));
    end
    else if (h[95:66] != address[31:2] || h[65:64] != 0 || h[127:96] != 0)
      fail($sformatf("%s to %h has DW2 %h and DW3 %h, %h and 0 expected", name, address, h[95:64], h[127:96],
                     {address[31:2], 2'b00}));
  endtask

  task automatic check_line_requests(descriptor d, int first_tlp);
    tlp write;
    tlp read;
    for (int i = first_tlp; i < tlps.size(); i++) begin
      if (tlps[i].is_write && write == null)
        write = tlps[i];
      if (!tlps[i].is_write && read == null)
        read = tlps[i];
    end
    if (write == null || read == null) begin
      fail($sformatf("ID %0d: write or flush read missing on lk_tx", d.id));
      return;
    end
    check_request(write, "memory write", d.partner_address[63:32] == 0 ? 3'b010 : 3'b011, 16, 4'hF, 4'hF,
                  d.partner_address);
    check_request(read, "flush read", flush_address[47:32] == 0 ? 3'b000 : 3'b001, 1, 4'hF, 4'h0,
                  64'(flush_address));
    if (write.address == d.partner_address && (write.data.size() != 2 || write.dwen[0] != 8'hFF
        || write.dwen[1] != 8'hFF || write.data[0] != line_data(d.local_address, 0)
        || write.data[1] != line_data(d.local_address | 48'h20, 1)))
      fail($sformatf("memory write to %h carries other payload than the line", d.partner_address));
    if (read.dwen[0] != 0 || read.data.size() != 1)
      fail("flush read is not one beat without lanes");
  endtask

  // 3-DW requests below 4 GB, 4-DW above
  task automatic request_format();
    descriptor d;
    int first_tlp;

    lk_up = 1;
    power_up();
    window_log2 = 12;
    window_base = 48'h0000_1234_5000;
    flush_address = 48'h0000_00AB_C000;
    program_block(16);
    first_tlp = tlps.size();
    d = offer_descriptor(0, 48'h0000_0000_08C0, 4'b0000);
    if (d.partner_address != 64'h0000_0000_1234_58C0)
      fail($sformatf("bench: partner address %h", d.partner_address));
    wait_report(d, 3000.0);
    check_line_requests(d, first_tlp);

    window_base = 48'h0001_2345_6000;
    flush_address = 48'h0001_00AB_C000;
    table_write(0, {1'b1, 15'd0, window_base});
    reg_write(REG_FLUSH_ADDR_HI, flush_address[47:32]);
    first_tlp = tlps.size();
    d = offer_descriptor(1, 48'h0000_0000_08C0, 4'b0000);
    wait_report(d, 3000.0);
    check_line_requests(d, first_tlp);
  endtask

  // every register at its reset value, after power-up from random contents and after a core reset alone
  task automatic check_reset_values(string when);
    logic [31:0] status;
    expect_register(REG_CTRL, "CTRL", 32'h0, when);
    // STATUS: LINK_UP as lk_up, QUIET and IDLE set, no replay, TC 0, epoch 0, store empty
    expect_register(REG_STATUS, "STATUS", {16'h0, 8'h00, 1'b0, 3'b000, 1'b1, 1'b1, 1'b0, lk_up}, when);
    expect_register(REG_WINDOW_SIZE, "WINDOW_SIZE", 32'd12, when);
    expect_register(REG_FLUSH_ADDR_LO, "FLUSH_ADDR_LO", 32'h0, when);
    expect_register(REG_FLUSH_ADDR_HI, "FLUSH_ADDR_HI", 32'h0, when);
    expect_register(REG_REQUESTER_ID, "REQUESTER_ID", 32'h0, when);
    expect_register(REG_CPL_TIMEOUT, "CPL_TIMEOUT", 32'd256, when);
    expect_register(REG_TABLE_INDEX, "TABLE_INDEX", 32'h0, when);
    expect_register(REG_TABLE_DATA_LO, "TABLE_DATA_LO", 32'h0, when);
    expect_register(REG_TABLE_DATA_HI, "TABLE_DATA_HI", 32'h0, when);
    expect_register(REG_TABLE_CMD, "TABLE_CMD", 32'h0, when);
    expect_register(REG_ERROR_STATUS, "ERROR_STATUS", 32'h0, when);
    expect_register(REG_IRQ_MASK, "IRQ_MASK", 32'h0, when);
    expect_register(REG_FLUSH_DATA, "FLUSH_DATA", 32'h0, when);
    expect_register(REG_LINES, "LINES", 32'h0, when);
    expect_register(REG_WRITES, "WRITES", 32'h0, when);
    expect_register(REG_FLUSHES, "FLUSHES", 32'h0, when);
    expect_register(REG_DONE, "DONE", 32'h0, when);
    expect_register(REG_STALE, "STALE", 32'h0, when);
    expect_register(REG_TIMEOUTS, "TIMEOUTS", 32'h0, when);
    expect_register(REG_LINK_DROPS, "LINK_DROPS", 32'h0, when);
    if (apb_irq !== 0)
      fail($sformatf("apb_irq is %b %s", apb_irq, when));
  endtask

  task automatic register_reset();
    descriptor good;
    descriptor missed;
    logic [31:0] value;
    tlp last;

    lk_up = 1;
    power_up();
    #(200.0);
    check_reset_values("after power-up");

    // traffic: one line sent and proven, one line that misses every window, one link drop
    program_block(64, 32'h0000_003F);
    reg_write(REG_IRQ_MASK, 32'h0000_00FF);
    table_write(1, {1'b0, 15'd3, 48'h0000_7654_3000});
    good = offer_descriptor(0, line_address(0), 4'b0000);
    missed = offer_descriptor(1, 48'h0000_0001_0000, 4'b0001);
    wait_report(good, 3000.0);
    wait_report(missed, 3000.0);
    #(300.0);
    set_link(0);
    #(100.0);
    set_link(1);
    #(500.0);
    foreach (tlps[i])
      if (!tlps[i].is_write && tlps[i].cpl_taken >= 0)
        last = tlps[i];
    reg_read(REG_FLUSH_DATA, value);
    if (last == null || value != last.cpl_dw0)
      fail($sformatf("FLUSH_DATA reads %h after traffic, %h of the last completion expected", value,
                     last == null ? 32'h0 : last.cpl_dw0));
    reg_read(REG_LINK_DROPS, value);
    if (value != 1)
      fail($sformatf("LINK_DROPS reads %0d after traffic, 1 expected", value));
    reg_read(REG_DONE, value);
    if (value != 2)
      fail($sformatf("DONE reads %0d after traffic, 2 expected", value));

    core_reset(6);
    #(100.0);
    check_reset_values("after a core reset");
  endtask

  initial begin
    #1;
    note($sformatf("case %s, core_clk %0.3f ns", case_name, core_period));
    case (case_name)
      "held_read_reset": held_read_reset(0);
      "held_read_link_down": held_read_reset(1);
      "held_read_epochs": held_read_epochs();
      "request_format": request_format();
      "register_reset": register_reset();
      default: fail("unknown case, give +case=NAME");
    endcase
    finish_case();
  end

endmodule
