module ntb_gated_pin_check (
  input logic clk,
  input logic enable,
  input logic pin,
  input logic scan_en,
  input logic reset_seen
);

  int unsigned pin_edges = 0;
  int unsigned edges_before = 0;
  int unsigned checked_cycles = 0;
  logic access = 1'b0;
  logic access_checked = 1'b0;
  logic window_open = 1'b0;
  logic checking;

  assign checking = (scan_en === 1'b0) && (reset_seen === 1'b1);

  // The gated edge comes in the same time step as the ungated one, before or after it. Pin edges are therefore
  // counted as they come and judged at the next falling edge of the ungated clock.
  always @(posedge pin)
    pin_edges++;

  // enable as the gate latches it, before this edge's updates
  always @(posedge clk) begin
    access <= enable;
    access_checked <= checking;
    if (checking && $isunknown(enable))
      $error("SRAM clock gate %m: access enable unknown at the clock edge");
  end

  always @(negedge clk) begin
    if (window_open && access_checked && checking) begin
      checked_cycles++;
      if (access !== 1'b1 && pin_edges != edges_before)
        $error("SRAM clock gate %m: edge at the macro pin in a cycle without access");
      if (access === 1'b1 && pin_edges == edges_before)
        $error("SRAM clock gate %m: access without an edge at the macro pin");
      if (access === 1'b1 && pin_edges - edges_before > 1)
        $error("SRAM clock gate %m: %0d edges at the macro pin in one access cycle", pin_edges - edges_before);
    end
    edges_before = pin_edges;
    window_open = checking;
  end

  // a run in which the domain's reset never acted would leave these checks silent
  final begin
    if (checked_cycles == 0)
      $error("SRAM clock gate %m: no cycle checked, reset never seen or scan_en held");
  end

endmodule

// window table
bind ntb_sram_window ntb_gated_pin_check u_clock_check (
  .clk(clk),
  .enable(u_macro.ce_in),
  .pin(u_macro.clk),
  .scan_en(scan_en),
  .reset_seen(ntb_window.reset_seen)
);

// replay store, all four macros
bind ntb_sram_store ntb_gated_pin_check u_clock_check (
  .clk(clk),
  .enable(u_macro.ce_in),
  .pin(u_macro.clk),
  .scan_en(scan_en),
  .reset_seen(ntb_store.reset_seen)
);

// reorder buffer
bind ntb_sram_reorder ntb_gated_pin_check u_clock_check (
  .clk(clk),
  .enable(u_macro.ce_in),
  .pin(u_macro.clk),
  .scan_en(scan_en),
  .reset_seen(ntb_reorder.reset_seen)
);

// outbound FIFO lanes, write port on core_clk and read port on link_clk
bind ntb_sram_fifo ntb_gated_pin_check u_write_clock_check (
  .clk(write_clk),
  .enable(u_macro.wen_in),
  .pin(u_macro.wclk),
  .scan_en(scan_en),
  .reset_seen(ntb_outbound.core_reset_seen)
);

bind ntb_sram_fifo ntb_gated_pin_check u_read_clock_check (
  .clk(read_clk),
  .enable(u_macro.ren_in),
  .pin(u_macro.rclk),
  .scan_en(scan_en),
  .reset_seen(ntb_outbound.link_reset_seen)
);
