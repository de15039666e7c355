module ntb_reorder
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n_sync,
  input  logic                    reset_seen,

  input  logic                    rec_valid,
  input  logic [DESC_ID_BITS-1:0] rec_id,
  input  logic [63:0]             rec_data,

  input  logic                    prove_desc_valid,
  input  logic [DESC_ID_BITS-1:0] prove_desc,
  input  logic                    prove_cpl_error,

  input  logic                    replay_mark_valid,
  input  logic [DESC_ID_BITS-1:0] replay_mark_first,
  input  logic [DESC_ID_BITS-1:0] replay_mark_last,

  output logic [DESC_ID_BITS-1:0] proven_frontier,

  output logic                    dd_valid,
  output logic [DESC_ID_BITS-1:0] dd_id,
  output logic [3:0]              dd_status,
  output logic [59:0]             dd_info,

  output logic                    ev_done
);

  localparam int IDS = 1 << DESC_ID_BITS;
  localparam int HALF_BITS = DESC_ID_BITS / 2;
  localparam int HALVES = 1 << HALF_BITS;

  typedef logic [IDS-1:0] id_mask_t;

  id_mask_t                done_q;
  id_mask_t                cpl_error_q;
  id_mask_t                replayed_q;
  logic [DESC_ID_BITS-1:0] head_q;
  logic [DESC_ID_BITS-1:0] head_next_q;
  logic                    head_done_q;
  logic                    head_proven;
  logic                    next_proven;
  logic [DESC_ID_BITS-1:0] frontier_q;

  id_mask_t                prove_mask;
  id_mask_t                mark_mask;
  id_mask_t                retire_mask;

  // replay mark by halves of the id
  logic                    mark_pending_q;
  logic                    mark_wrap_q;
  logic [HALVES-1:0]       mark_upper_from_q;
  logic [HALVES-1:0]       mark_lower_from_q;
  logic [HALVES-1:0]       mark_upper_to_q;
  logic [HALVES-1:0]       mark_lower_to_q;
  logic [HALVES-1:0]       mark_upper_above_first;
  logic [HALVES-1:0]       mark_upper_below_last;
  id_mask_t                mark_from_first;
  id_mask_t                mark_to_last;
  logic                    retire;

  logic                    retire_q;
  logic [DESC_ID_BITS-1:0] retire_id_q;
  logic                    retire_cpl_error_q;
  logic                    retire_replayed_q;
  logic [63:0]             record;

  // inclusive range of ids, wrapping modulo 256
  function automatic id_mask_t id_range(input logic [DESC_ID_BITS-1:0] first,
                                        input logic [DESC_ID_BITS-1:0] last);
    id_mask_t from_first;
    id_mask_t to_last;
    for (int i = 0; i < IDS; i++) begin
      from_first[i] = (DESC_ID_BITS'(i) >= first);
      to_last[i] = (DESC_ID_BITS'(i) <= last);
    end
    return (first <= last) ? (from_first & to_last) : (from_first | to_last);
  endfunction

  // proven range
  // Every id from the proven frontier up to prove_desc becomes done in the same cycle.
  assign prove_mask = prove_desc_valid ? id_range(frontier_q, prove_desc) : '0;

  // replay marks
  // A mark covers replay_mark_first to replay_mark_last inclusive, modulo 256, and only ids not yet done. It is
  // applied a cycle after it arrives, from the compares of each half of the id against the same half of first
  // and last, so that the 256 compares stay out of that cycle. No proof can come between the replay's start
  // and the mark, because the replay has not sent a flush read yet.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mark_pending_q <= 1'b0;
    end else begin
      mark_pending_q <= replay_mark_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_mark_valid) begin
      mark_wrap_q <= (replay_mark_first > replay_mark_last);
      for (int n = 0; n < HALVES; n++) begin
        mark_upper_from_q[n] <= (HALF_BITS'(n) >= replay_mark_first[DESC_ID_BITS-1:HALF_BITS]);
        mark_lower_from_q[n] <= (HALF_BITS'(n) >= replay_mark_first[HALF_BITS-1:0]);
        mark_upper_to_q[n] <= (HALF_BITS'(n) <= replay_mark_last[DESC_ID_BITS-1:HALF_BITS]);
        mark_lower_to_q[n] <= (HALF_BITS'(n) <= replay_mark_last[HALF_BITS-1:0]);
      end
    end
  end

  // An id lies at or above first when its upper half is above first's, or equal with its lower half at or
  // above, and likewise at or below last.
  assign mark_upper_above_first = {mark_upper_from_q[HALVES-2:0], 1'b0};
  assign mark_upper_below_last = {1'b0, mark_upper_to_q[HALVES-1:1]};

  always_comb begin
    for (int i = 0; i < IDS; i++) begin
      mark_from_first[i] = mark_upper_above_first[i / HALVES]
                         | (mark_upper_from_q[i / HALVES] & mark_lower_from_q[i % HALVES]);
      mark_to_last[i] = mark_upper_below_last[i / HALVES]
                      | (mark_upper_to_q[i / HALVES] & mark_lower_to_q[i % HALVES]);
    end
  end

  assign mark_mask = !mark_pending_q ? '0
                   : mark_wrap_q ? (mark_from_first | mark_to_last)
                   : (mark_from_first & mark_to_last);

  // retire loop
  // A record write takes the single port, so the head does not move in that cycle. The head's done bit is
  // held in head_done_q, and the done bit of the id after the head is selected from head_next_q, so the 256:1
  // select lies outside the loop. Both take the proof of the same cycle.
  function automatic logic id_in_range(input logic [DESC_ID_BITS-1:0] first,
                                       input logic [DESC_ID_BITS-1:0] last,
                                       input logic [DESC_ID_BITS-1:0] id);
    return (first <= last) ? ((id >= first) && (id <= last)) : ((id >= first) || (id <= last));
  endfunction

  assign head_proven = prove_desc_valid & id_in_range(frontier_q, prove_desc, head_q);
  assign next_proven = prove_desc_valid & id_in_range(frontier_q, prove_desc, head_next_q);
  assign retire = head_done_q & !rec_valid;

  always_comb begin
    retire_mask = '0;
    retire_mask[head_q] = retire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      done_q <= '0;
      cpl_error_q <= '0;
      replayed_q <= '0;
      head_q <= '0;
      head_next_q <= DESC_ID_BITS'(1);
      head_done_q <= 1'b0;
      frontier_q <= '0;
    end else begin
      done_q <= (done_q | prove_mask) & ~retire_mask;
      cpl_error_q <= (cpl_error_q | (prove_cpl_error ? prove_mask : '0)) & ~retire_mask;
      replayed_q <= (replayed_q | (mark_mask & ~done_q)) & ~retire_mask;
      if (retire) begin
        head_q <= head_next_q;
        head_next_q <= head_next_q + 1'b1;
        head_done_q <= done_q[head_next_q] | next_proven;
      end else begin
        head_done_q <= head_done_q | head_proven;
      end
      if (prove_desc_valid) begin
        frontier_q <= prove_desc + 1'b1;
      end
    end
  end

  assign proven_frontier = frontier_q;

  ntb_sram_reorder u_records (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (rec_valid | head_done_q),
    .we_in   (rec_valid),
    .addr_in (rec_valid ? rec_id : head_q),
    .wd_in   (rec_data),
    .rd_out  (record)
  );

  // done report
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      retire_q <= 1'b0;
      dd_valid <= 1'b0;
    end else begin
      retire_q <= retire;
      dd_valid <= retire_q;
    end
  end

  always_ff @(posedge clk) begin
    retire_id_q <= head_q;
    retire_cpl_error_q <= cpl_error_q[head_q];
    retire_replayed_q <= replayed_q[head_q];
    if (retire_q) begin
      dd_id <= retire_id_q;
      dd_status <= record[63:60] | {retire_replayed_q, retire_cpl_error_q, 2'b00};
      dd_info <= record[59:0];
    end
  end

  assign ev_done = dd_valid;

  // assertions
  write_blocks_retire : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(retire && rec_valid));

  head_done_matches : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    (head_done_q == done_q[head_q]) && (head_next_q == head_q + 1'b1));

  head_moves_by_one : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !$past(retire) || (head_q == $past(head_q) + 1'b1));

  reports_in_order : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(dd_valid && $past(dd_valid)) || (dd_id == $past(dd_id) + 1'b1));

  prove_not_behind_frontier : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !prove_desc_valid || ((prove_desc - head_q) >= (frontier_q - head_q)));

endmodule
