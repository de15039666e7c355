module ntb_link_rx
  import ntb_pkg::*;
(
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_rst_next,
  input  logic scan_en,

  // link receive port
  // Only the header fields of the summary and DW0 of the first beat are read.
  input  logic lk_rx_valid,
  output logic lk_rx_ready,
  input  logic lk_rx_sop,
  input  logic lk_rx_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] lk_rx_hdr,
  input  logic [255:0] lk_rx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // completion FIFO write side
  output logic write_push,
  output logic write_is_cpl,
  output logic [15:0] write_requester,
  output logic [TAG_BITS-1:0] write_tag,
  output logic [2:0] write_status,
  output logic [31:0] write_dw0,
  input  logic write_run,
  input  logic [3:0] write_free
);

  logic ready;
  logic write_valid;
  logic write_is_msg;
  logic accept;
  logic in_tlp;
  logic starts;
  logic framing_error;
  logic decoded_cpl;
  logic decoded_msg;
  logic summary_clk;

  // header fields
  logic [2:0] format;
  logic [4:0] kind;

  assign format = lk_rx_hdr[31:29];
  assign kind = lk_rx_hdr[28:24];
  assign decoded_cpl = kind == 5'b01010 && (format == 3'b000 || format == 3'b010);
  assign decoded_msg = kind[4:3] == 2'b10 && (format == 3'b001 || format == 3'b011);

  // a beat outside a TLP opens one; without sop, or with sop inside a TLP, that TLP is malformed
  assign accept = lk_rx_valid && lk_rx_ready;
  assign starts = accept && (lk_rx_sop || !in_tlp);
  assign framing_error = !lk_rx_sop || in_tlp;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      in_tlp <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (accept) begin
        in_tlp <= !lk_rx_eop;
      end
      write_valid <= accept && lk_rx_eop;
    end
  end

  // ready leaves room for a summary being written, one being decoded and one more beat with eop
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= write_run && write_free >= 4'd3 && link_rst_next;
    end
  end

  // ready already falls with the reset of the next cycle, so no beat is taken in the first cycle of a reset
  assign lk_rx_ready = ready;

  ntb_clock_gate u_summary_gate (
    .clk(link_clk),
    .enable(starts),
    .scan_en(scan_en),
    .gated_clk(summary_clk)
  );

  always_ff @(posedge summary_clk) begin
    write_is_cpl <= decoded_cpl && !framing_error;
    write_is_msg <= decoded_msg && !framing_error;
    write_requester <= lk_rx_hdr[95:80];
    write_tag <= {lk_rx_hdr[23], lk_rx_hdr[19], lk_rx_hdr[79:72]};
    write_status <= lk_rx_hdr[47:45];
    write_dw0 <= lk_rx_data[31:0];
  end

  // a well-framed message leaves no entry
  assign write_push = write_valid && !write_is_msg;

endmodule
