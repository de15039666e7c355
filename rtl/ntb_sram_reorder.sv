module ntb_sram_reorder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic macro_clk;

  // the macro sees an edge only in a cycle with ce_in set
  ntb_clock_gate u_gate (
    .clk      (clk),
    .enable   (ce_in),
    .scan_en  (scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
