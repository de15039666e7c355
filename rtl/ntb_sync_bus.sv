module ntb_sync_bus #(
  parameter int WIDTH = 2
) (
  input  logic clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  // only for codes that change one bit at a time
  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  always_ff @(posedge clk) begin
    capture <= async_in;
    settled <= capture;
  end

  assign sync_out = settled;

endmodule
