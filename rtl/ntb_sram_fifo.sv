module ntb_sram_fifo (
  input  logic write_clk,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic scan_en
);

  logic write_gated_clk;
  logic read_gated_clk;

  // each port's clock pin sees an edge only in a cycle with its enable set
  ntb_clock_gate u_write_gate (
    .clk(write_clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_gated_clk)
  );

  ntb_clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_gated_clk)
  );

  // whole words only, so the bit mask stays open
  fakeregfile_64x64 u_macro (
    .wclk(write_gated_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_gated_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
