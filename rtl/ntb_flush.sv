module ntb_flush
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    reset_seen,

  input  logic [ADDR_BITS-1:2]    cfg_flush_addr,
  input  logic [15:0]             cfg_requester_id,

  input  logic                    entry_valid,
  input  logic                    entry_ready,
  input  entry_kind_t             entry_kind,
  input  logic                    entry_first,
  input  logic                    entry_desc_end,
  input  logic [DESC_ID_BITS-1:0] entry_desc_id,

  output logic                    flush_valid,
  input  logic                    flush_ready,
  output logic [127:0]            flush_hdr,
  output logic [DESC_ID_BITS:0]   flush_seq,

  output logic [DESC_ID_BITS:0]   stream_desc_seq
);

  localparam int SEQ_BITS = DESC_ID_BITS + 1;

  logic                entry_take;
  logic                flush_take;
  logic                item_payload;
  logic                item_header;
  logic                item_end;
  logic [7:0]          written_q;
  logic [7:0]          written_next;
  logic                final_due;
  logic                interval_due;
  logic [SEQ_BITS-1:0] desc_seq_q;
  logic [SEQ_BITS-1:0] desc_seq_next;
  logic [SEQ_BITS-1:0] final_seq_q;
  logic                flush_below_4gb;

  assign entry_take = entry_valid & entry_ready;
  assign flush_take = flush_valid & flush_ready;
  assign item_payload = (entry_kind == ENTRY_PAYLOAD);
  assign item_header = (entry_kind == ENTRY_HEADER);
  assign item_end = (entry_kind == ENTRY_DESC_END);

  // entries since the last flush
  // A first payload beat also reserves its header's entry, so it counts two.
  always_comb begin
    written_next = flush_take ? 8'd0 : written_q;
    if (entry_take && item_payload) begin
      written_next = written_next + (entry_first ? 8'd2 : 8'd1);
    end
  end

  // descriptor sequence
  // The ninth bit flips each time the id wraps, so a flush can tell a new descriptor from one 256 ids back.
  assign desc_seq_next = {desc_seq_q[DESC_ID_BITS] ^ (entry_desc_id < desc_seq_q[DESC_ID_BITS-1:0]), entry_desc_id};

  assign final_due = entry_take & ((item_header & entry_desc_end) | item_end);
  assign interval_due = entry_take & item_header & !entry_desc_end & (written_next >= 8'(FLUSH_INTERVAL));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      written_q <= 8'd0;
      flush_valid <= 1'b0;
      desc_seq_q <= {1'b1, {DESC_ID_BITS{1'b1}}};
      final_seq_q <= {1'b1, {DESC_ID_BITS{1'b1}}};
      flush_seq <= {1'b1, {DESC_ID_BITS{1'b1}}};
    end else begin
      written_q <= written_next;

      if (entry_take && (item_header || item_end)) begin
        desc_seq_q <= desc_seq_next;
      end

      // a flush carries the sequence of the last descriptor ended at or before it
      if (final_due) begin
        flush_valid <= 1'b1;
        final_seq_q <= desc_seq_next;
        flush_seq <= desc_seq_next;
      end else if (interval_due) begin
        flush_valid <= 1'b1;
        flush_seq <= final_seq_q;
      end else if (flush_take) begin
        flush_valid <= 1'b0;
      end
    end
  end

  assign stream_desc_seq = desc_seq_q;

  // flush read header, tag inserted by the store
  // PCIe requires the 3-DW format for an address below 4 GB.
  assign flush_below_4gb = cfg_flush_addr[ADDR_BITS-1:32] == '0;

  always_comb begin
    flush_hdr = '0;
    flush_hdr[31:29] = flush_below_4gb ? 3'b000 : 3'b001;
    flush_hdr[28:24] = 5'b00000;
    flush_hdr[9:0] = 10'd1;
    flush_hdr[63:48] = cfg_requester_id;
    flush_hdr[39:36] = 4'h0;
    flush_hdr[35:32] = 4'hf;
    if (flush_below_4gb) begin
      flush_hdr[95:64] = {cfg_flush_addr[31:2], 2'b00};
    end else begin
      flush_hdr[95:64] = {16'h0000, cfg_flush_addr[ADDR_BITS-1:32]};
      flush_hdr[127:96] = {cfg_flush_addr[31:2], 2'b00};
    end
  end

  // assertions
  flush_between_writes : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(flush_valid && entry_take) || (flush_take && !item_header));

  interval_bounded : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    written_q < 8'(FLUSH_INTERVAL + 16));

endmodule
