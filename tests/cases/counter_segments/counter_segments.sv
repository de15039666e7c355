module counter_segments (
  input  logic clk,
  input  logic rst_n,
  input  logic count
);

  logic reset_seen = 1'b0;
  logic [31:0] value;
  logic [31:0] reference;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (count) begin
      reference <= reference + 1'b1;
    end
  end

  ntb_counter u_counter (
    .clk(clk),
    .rst_n_sync(rst_n),
    .reset_seen(reset_seen),
    .count(count),
    .value(value)
  );

  always_comb begin
    if (reset_seen) begin
      value_exact : assert (value == reference);
    end
  end

endmodule
