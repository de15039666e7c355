`timescale 1ns / 1ps

module idle_power_tb;

  localparam int DESCRIPTORS = 4;
  localparam int LINES = 2;
  localparam real DRIVE_SKEW = 0.1;
  localparam real IDLE_NS = 2000.0;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_FLUSH_ADDR_LO = 12'h00C;
  localparam logic [11:0] REG_FLUSH_ADDR_HI = 12'h010;
  localparam logic [11:0] REG_REQUESTER_ID = 12'h014;
  localparam logic [11:0] REG_CPL_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h020;
  localparam logic [11:0] REG_TABLE_DATA_LO = 12'h024;
  localparam logic [11:0] REG_TABLE_DATA_HI = 12'h028;
  localparam logic [11:0] REG_TABLE_CMD = 12'h02C;

  localparam logic [15:0] REQUESTER_ID = 16'h2A01;
  localparam logic [47:0] FLUSH_ADDRESS = 48'h0000_7F00_0040;
  localparam logic [47:0] WINDOW_BASE = 48'h0012_3400_0000;
  localparam logic [47:0] LOCAL_BASE = 48'h0000_0000_0200;

  // Fmt and Type of each request: the 3-DW format for an address below 4 GB, the 4-DW format above (PCIe Base
  // Specification, Transaction Layer, address-based routing). The flush address lies below 4 GB, the window above.
  localparam logic [7:0] FLUSH_READ_TYPE = FLUSH_ADDRESS[47:32] == 16'h0 ? 8'h00 : 8'h20;
  localparam logic [7:0] WRITE_TYPE = WINDOW_BASE[47:32] == 16'h0 ? 8'h40 : 8'h60;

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

  pascoite_ntb dut (.*);

  // The window is the span of the activity dump, which ends with the run. This bit marks it in the dump.
  logic idle_window = 0;

  // clocks at the signed-off periods, each half period in whole picoseconds
  int core_period_ps = 833;
  int link_period_ps = 1000;
  int apb_period_ps = 10000;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    forever begin
      #((core_period_ps / 2) * 1ps) core_clk = 1;
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #((link_period_ps / 2) * 1ps) link_clk = 1;
      #((link_period_ps - link_period_ps / 2) * 1ps) link_clk = 0;
    end
  end

  initial begin
    #1.1;
    forever begin
      #((apb_period_ps / 2) * 1ps) apb_clk = 1;
      #((apb_period_ps - apb_period_ps / 2) * 1ps) apb_clk = 0;
    end
  end

  int failures;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %0t: %s", $time, text);
  endfunction

  // register writes
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    int waited;
    @(posedge apb_clk);
    #(DRIVE_SKEW);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #(DRIVE_SKEW);
    apb_penable = 1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("register write to %h ends with pready %b pslverr %b", address, apb_pready, apb_pslverr));
    #(DRIVE_SKEW);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // partner: every flush read gets a successful completion 40 ns after it is taken
  typedef struct {
    logic [9:0] tag;
    realtime due;
  } flush_t;

  flush_t flushes[$];
  int writes_seen;
  int flushes_seen;
  int completions_sent;

  always @(posedge link_clk)
    if (lk_tx_valid === 1'b1 && lk_tx_ready && lk_tx_sop === 1'b1) begin
      if (lk_tx_hdr[31:24] === FLUSH_READ_TYPE) begin
        flush_t flush;
        flush.tag = {lk_tx_hdr[23], lk_tx_hdr[19], lk_tx_hdr[47:40]};
        flush.due = $realtime + 40.0;
        flushes.push_back(flush);
        flushes_seen++;
      end else if (lk_tx_hdr[31:24] === WRITE_TYPE)
        writes_seen++;
      else
        fail($sformatf("unexpected TLP header %h", lk_tx_hdr));
    end

  function automatic logic [127:0] completion_header(logic [9:0] tag);
    logic [31:0] dw0;
    logic [31:0] dw1;
    logic [31:0] dw2;
    dw0 = 32'h4A00_0001;
    dw0[23] = tag[9];
    dw0[19] = tag[8];
    dw1 = {16'h0100, 3'b000, 1'b0, 12'd4};
    dw2 = {REQUESTER_ID, tag[7:0], 8'h00};
    return {32'h0, dw2, dw1, dw0};
  endfunction

  initial begin
    forever begin
      @(posedge link_clk);
      if (flushes.size() > 0 && $realtime >= flushes[0].due) begin
        flush_t flush;
        flush = flushes.pop_front();
        #(DRIVE_SKEW);
        lk_rx_valid = 1;
        lk_rx_sop = 1;
        lk_rx_eop = 1;
        lk_rx_hdr = completion_header(flush.tag);
        lk_rx_data = {224'h0, 22'h0, flush.tag};
        do
          @(posedge link_clk);
        while (lk_rx_ready !== 1'b1);
        #(DRIVE_SKEW);
        lk_rx_valid = 0;
        lk_rx_sop = 0;
        lk_rx_eop = 0;
        completions_sent++;
      end
    end
  end

  // descriptor reports, in ID order and all successful
  int reports;
  realtime last_report;

  always @(posedge core_clk)
    if (dd_valid === 1'b1) begin
      if (dd_id !== 8'(reports) || dd_status !== 4'h0)
        fail($sformatf("report %0d gives ID %h status %h", reports, dd_id, dd_status));
      reports++;
      last_report = $realtime;
    end else if (dd_valid !== 1'b0 && core_rst_n && reports > 0)
      fail("dd_valid is unknown");

  // cache write port, one beat offered until taken
  task automatic send_beat(logic [47:0] address, logic [7:0] id, bit eod, logic [255:0] data);
    #(DRIVE_SKEW);
    cw_valid = 1;
    cw_addr = address;
    cw_id = id;
    cw_eod = eod;
    cw_be = '1;
    cw_data = data;
    do
      @(posedge core_clk);
    while (cw_ready !== 1'b1);
    #(DRIVE_SKEW);
    cw_valid = 0;
    cw_eod = 0;
  endtask

  initial begin
    int index;
    string vcd_file;
    realtime window_start;

    // resets with every clock running
    #120.0;
    core_rst_n = 1;
    link_rst_n = 1;
    apb_rst_n = 1;
    repeat (8)
      @(posedge apb_clk);
    lk_up = 1;
    lk_tx_ready = 1;

    // A short completion time-out keeps the quiet time after reset short. The partner answers in 40 ns.
    reg_write(REG_FLUSH_ADDR_LO, FLUSH_ADDRESS[31:0]);
    reg_write(REG_FLUSH_ADDR_HI, 32'(FLUSH_ADDRESS[47:32]));
    reg_write(REG_REQUESTER_ID, 32'(REQUESTER_ID));
    reg_write(REG_CPL_TIMEOUT, 32);
    reg_write(REG_TABLE_INDEX, 0);
    reg_write(REG_TABLE_DATA_LO, WINDOW_BASE[31:0]);
    reg_write(REG_TABLE_DATA_HI, {1'b1, 15'd0, WINDOW_BASE[47:32]});
    reg_write(REG_TABLE_CMD, 1);
    reg_write(REG_CTRL, 1);

    // descriptors of whole lines in window 0
    wait (cw_ready === 1'b1);
    @(posedge core_clk);
    for (int d = 0; d < DESCRIPTORS; d++)
      for (int line = 0; line < LINES; line++)
        for (int beat = 0; beat < 2; beat++) begin
          index = (d * LINES + line) * 2 + beat;
          send_beat(LOCAL_BASE + 48'(index * 32), 8'(d), line == LINES - 1 && beat == 1,
                    {8{32'h9E37_79B9 * 32'(index + 1)}});
        end
    cw_data = 0;
    cw_addr = 0;
    cw_be = 0;
    cw_id = 0;

    // every descriptor reported
    fork
      wait (reports == DESCRIPTORS);
      #(20us);
    join_any
    disable fork;
    if (reports != DESCRIPTORS)
      fail($sformatf("%0d of %0d descriptors reported", reports, DESCRIPTORS));
    @(posedge core_clk);

    // idle window, dumped from its first edge to its last
    window_start = $realtime;
    idle_window = 1;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars(0, dut, idle_window);
    end
    $display("IDLE WINDOW START %0.3f ns, last report at %0.3f ns", window_start, last_report);
    #(IDLE_NS * 1ns);
    idle_window = 0;
    $display("IDLE WINDOW END %0.3f ns", window_start + IDLE_NS);

    // The dump must end with the window, so these are judged from the bench's own counts.
    if (writes_seen < DESCRIPTORS || flushes_seen < DESCRIPTORS || completions_sent != flushes_seen)
      fail($sformatf("%0d writes, %0d flush reads, %0d completions", writes_seen, flushes_seen, completions_sent));
    if (reports != DESCRIPTORS)
      fail($sformatf("%0d reports after the window", reports));
    $display("idle power bench: %0d descriptors, %0d writes, %0d flush reads answered", reports, writes_seen,
             flushes_seen);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

  // the window must hold no traffic
  always @(posedge core_clk)
    if (idle_window && (cw_valid || dd_valid !== 1'b0))
      fail("traffic on the west port inside the idle window");

  always @(posedge link_clk)
    if (idle_window && (lk_tx_valid !== 1'b0 || lk_rx_valid))
      fail("traffic on the link inside the idle window");

  initial begin
    #(60us);
    fail("watchdog");
    $finish;
  end

endmodule
