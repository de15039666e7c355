module ntb_cpl_fifo
  import ntb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_reset_seen,
  input  logic scan_en,

  // link write side
  input  logic write_valid,
  input  logic write_is_cpl,
  input  logic [15:0] write_requester,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [2:0] write_status,
  input  logic [31:0] write_dw0,
  output logic write_run,
  output logic [3:0] write_free,

  // core read side
  output logic cq_valid,
  input  logic cq_ready,
  output logic cq_is_cpl,
  output logic [15:0] cq_req_id,
  output logic [TAG_BITS-1:0] cq_tag,
  output logic [2:0] cq_status,
  output logic [31:0] cq_dw0
);

  localparam int INDEX_BITS = $clog2(CPL_FIFO_DEPTH);
  localparam int PTR_BITS = INDEX_BITS + 1;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] binary;
    binary[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossing registers
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray;

  // entries, written on link_clk and read on core_clk
  logic entry_is_cpl [CPL_FIFO_DEPTH];
  logic [15:0] entry_requester [CPL_FIFO_DEPTH];
  logic [TAG_BITS-1:0] entry_tag [CPL_FIFO_DEPTH];
  logic [2:0] entry_status [CPL_FIFO_DEPTH];
  logic [31:0] entry_dw0 [CPL_FIFO_DEPTH];

  // reset handshake
  logic clear_pointers;
  logic core_running;
  logic link_clear;

  ntb_crossing_reset #(
    .LINK_FINISH(1'b0)
  ) u_crossing_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .clear_req(1'b0),
    .clear_pointers(clear_pointers),
    .core_running(core_running),
    .core_running_next(),
    .core_hold_next(),
    .link_idle(1'b1),
    .link_clear(link_clear),
    .link_running(write_run),
    .link_reading(),
    .link_starting()
  );

  // link side
  logic push;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] read_gray_link;

  ntb_sync_bus #(
    .WIDTH(PTR_BITS)
  ) u_read_sync (
    .clk(link_clk),
    .async_in(read_gray),
    .sync_out(read_gray_link)
  );

  assign push = write_valid && write_run;
  assign write_ptr_next = link_clear ? '0 : write_ptr + PTR_BITS'(push);

  always_ff @(posedge link_clk) begin
    write_ptr <= write_ptr_next;
    write_gray <= to_gray(write_ptr_next);
  end

  assign write_free = 4'(CPL_FIFO_DEPTH) - 4'(write_ptr - to_binary(read_gray_link));

  for (genvar entry = 0; entry < CPL_FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic is_cpl;
    logic [15:0] requester;
    logic [TAG_BITS-1:0] tag;
    logic [2:0] status;
    logic [31:0] dw0;

    ntb_clock_gate u_gate (
      .clk(link_clk),
      .enable(push && write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      is_cpl <= write_is_cpl;
      requester <= write_requester;
      tag <= write_tag;
      status <= write_status;
      dw0 <= write_dw0;
    end

    assign entry_is_cpl[entry] = is_cpl;
    assign entry_requester[entry] = requester;
    assign entry_tag[entry] = tag;
    assign entry_status[entry] = status;
    assign entry_dw0[entry] = dw0;
  end

  // core side
  logic [PTR_BITS-1:0] write_gray_core;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic head_valid;
  logic load;

  ntb_sync_bus #(
    .WIDTH(PTR_BITS)
  ) u_write_sync (
    .clk(core_clk),
    .async_in(write_gray),
    .sync_out(write_gray_core)
  );

  // output register
  assign head_valid = core_running && read_gray != write_gray_core;
  assign load = head_valid && (!cq_valid || cq_ready);
  assign read_ptr_next = clear_pointers ? '0 : read_ptr + PTR_BITS'(load);

  always_ff @(posedge core_clk) begin
    read_ptr <= read_ptr_next;
    read_gray <= to_gray(read_ptr_next);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !core_running) begin
      cq_valid <= 1'b0;
    end else if (load) begin
      cq_valid <= 1'b1;
    end else if (cq_ready) begin
      cq_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      cq_is_cpl <= entry_is_cpl[read_ptr[INDEX_BITS-1:0]];
      cq_req_id <= entry_requester[read_ptr[INDEX_BITS-1:0]];
      cq_tag <= entry_tag[read_ptr[INDEX_BITS-1:0]];
      cq_status <= entry_status[read_ptr[INDEX_BITS-1:0]];
      cq_dw0 <= entry_dw0[read_ptr[INDEX_BITS-1:0]];
    end
  end

  assert property (@(posedge link_clk) disable iff (!link_reset_seen || link_rst_n !== 1'b1)
    !push || write_free != '0);

endmodule
