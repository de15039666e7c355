module ntb_counter (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic reset_seen,
  input  logic count,
  output logic [31:0] value
);

  localparam int SEGMENTS = 8;
  localparam int SEGMENT_BITS = 4;
  localparam logic [SEGMENT_BITS-1:0] SEGMENT_SHORT = {{(SEGMENT_BITS-1){1'b1}}, 1'b0};

  logic [SEGMENTS-1:0] step;
  logic low_full;

  // Eight 4-bit segments, so that no carry runs through more than four bits. Segment 0 steps on every count and
  // the others on the carry out of segment 0, gated by a flag for each that says the segments between are all
  // ones. The carry into a segment is thus the count and registered flags alone, and the value is exact in every
  // cycle.
  assign step[0] = count;
  assign step[1] = count && low_full;

  // The upper flags are registered a cycle late. One is stale only in the cycle after segment 0 has wrapped,
  // and low_full is clear in that cycle, so no segment steps on a stale flag.
  for (genvar part = 2; part < SEGMENTS; part++) begin : g_upper
    logic upper_full;

    assign step[part] = count && low_full && upper_full;

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        upper_full <= 1'b0;
      end else begin
        upper_full <= &value[SEGMENT_BITS*part-1:SEGMENT_BITS];
      end
    end

    upper_full_exact : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
      !low_full || upper_full == &value[SEGMENT_BITS*part-1:SEGMENT_BITS]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      value <= '0;
      low_full <= 1'b0;
    end else begin
      for (int part = 0; part < SEGMENTS; part++) begin
        if (step[part]) begin
          value[SEGMENT_BITS*part +: SEGMENT_BITS] <= value[SEGMENT_BITS*part +: SEGMENT_BITS] + 1'b1;
        end
      end
      if (count) begin
        low_full <= value[SEGMENT_BITS-1:0] == SEGMENT_SHORT;
      end
    end
  end

  low_full_exact : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    low_full == &value[SEGMENT_BITS-1:0]);

endmodule
