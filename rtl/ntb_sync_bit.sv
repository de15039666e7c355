module ntb_sync_bit (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic capture;
  logic settled;

  always_ff @(posedge clk) begin
    capture <= async_in;
    settled <= capture;
  end

  assign sync_out = settled;

endmodule
