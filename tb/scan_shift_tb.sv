`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;
  localparam int MIN_OVERLAP = 64;

  // shift mode controls
  logic core_clk = 0;
  logic link_clk = 0;
  logic apb_clk = 0;
  logic core_rst_n = 1;
  logic link_rst_n = 1;
  logic apb_rst_n = 1;
  logic scan_en = 1;
  logic scan_mode = 1;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // functional inputs held at 0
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

  always #5 core_clk = ~core_clk;
  always #5 link_clk = ~link_clk;
  always #5 apb_clk = ~apb_clk;

  int expected_length [CHAINS];
  int observed_length [CHAINS];
  bit observed_invert [CHAINS];
  bit in_bits [CHAINS][];
  logic out_bits [CHAINS][];
  int total_bits;

  function automatic int first_mismatch(int chain, int delay, bit invert);
    for (int bit_index = delay; bit_index < total_bits; bit_index++) begin
      if (out_bits[chain][bit_index] !== (in_bits[chain][bit_index - delay] ^ invert)) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    // expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]) || expected_length[chain] < 1) begin
        $display("BENCH FAIL chain %0d: no expected length given", chain);
        $finish;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    total_bits = longest + EXTRA_BITS;

    // PRBS15 pattern, seeded per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] state;
      in_bits[chain] = new[total_bits];
      out_bits[chain] = new[total_bits];
      state = 15'h1234 + 15'(chain * 977);
      for (int bit_index = 0; bit_index < total_bits; bit_index++) begin
        in_bits[chain][bit_index] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end

    // shift, sampling scan_out at the falling edge before the next bit is driven
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = in_bits[chain][0];
      out_bits[chain][0] = 1'bx;
    end
    for (int bit_index = 1; bit_index < total_bits; bit_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][bit_index] = scan_out[chain];
        scan_in[chain] = in_bits[chain][bit_index];
      end
    end

    // Every scan flop has only QN, so a chain of odd length returns its scan_in inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit invert;
      int mismatch;
      observed_length[chain] = -1;
      for (int delay = 0; delay <= total_bits - MIN_OVERLAP && observed_length[chain] < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && observed_length[chain] < 0; polarity++) begin
          if (first_mismatch(chain, delay, polarity[0]) < 0) begin
            observed_length[chain] = delay;
            observed_invert[chain] = polarity[0];
          end
        end
      end
      invert = expected_length[chain] % 2;
      mismatch = first_mismatch(chain, expected_length[chain], invert);
      if (observed_length[chain] < 0) begin
        $display("chain %0d: expected %0d flops, no delay of scan_in matches scan_out", chain, expected_length[chain]);
      end else begin
        $display("chain %0d: expected %0d flops, observed %0d, %s", chain, expected_length[chain],
                 observed_length[chain], observed_invert[chain] ? "inverting" : "not inverting");
      end
      if (mismatch >= 0) begin
        $display("BENCH FAIL chain %0d bit %0d: scan_out %b, expected %b (scan_in bit %0d)", chain, mismatch,
                 out_bits[chain][mismatch], in_bits[chain][mismatch - expected_length[chain]] ^ invert,
                 mismatch - expected_length[chain]);
        failures++;
      end else if (observed_length[chain] != expected_length[chain] || observed_invert[chain] != invert) begin
        $display("BENCH FAIL chain %0d: observed length %0d differs from %0d", chain, observed_length[chain],
                 expected_length[chain]);
        failures++;
      end
    end

    $display("%0d bits shifted through %0d chains, %0d failing", total_bits, CHAINS, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
