module ntb_splitter
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    reset_seen,

  input  logic [15:0]             cfg_requester_id,
  input  logic                    cfg_no_snoop,
  input  logic                    cfg_join_off,
  input  logic                    link_busy,

  input  logic                    tr_valid,
  output logic                    tr_ready,
  input  logic [255:0]            tr_data,
  input  logic [31:0]             tr_be,
  input  logic [ADDR_BITS-1:0]    tr_local_addr,
  input  logic [ADDR_BITS-1:0]    tr_addr,
  input  logic [DESC_ID_BITS-1:0] tr_id,
  input  logic                    tr_eod,
  input  logic                    tr_second,
  input  logic                    tr_miss,
  input  logic                    tr_limit,

  output logic                    entry_valid,
  input  logic                    entry_ready,
  output entry_kind_t             entry_kind,
  output logic [255:0]            entry_data,
  output logic [7:0]              entry_dwen,
  output logic                    entry_first,
  output logic [127:0]            entry_hdr,
  output logic [3:0]              entry_beats,
  output logic                    entry_desc_end,
  output logic [DESC_ID_BITS-1:0] entry_desc_id,

  output logic                    rec_valid,
  output logic [DESC_ID_BITS-1:0] rec_id,
  output logic [63:0]             rec_data,

  output logic                    ev_write,
  output logic                    ev_window_miss,
  output logic                    ev_limit
);

  localparam logic [11:0] LINES_MAX = 12'hfff;

  typedef struct packed {
    entry_kind_t             kind;
    logic [255:0]            data;
    logic [7:0]              dwen;
    logic                    first;
    logic [3:0]              beats;
    logic                    desc_end;
    logic [DESC_ID_BITS-1:0] desc_id;
  } item_t;

  typedef struct packed {
    logic [7:0] dws;
    logic [7:0] through;
    logic [2:0] end_index;
    logic [3:0] end_be;
    logic       end_start;
    logic       single;
    logic       more_after;
  } segment_t;

  // open write
  logic                    write_open_q;
  logic [DESC_ID_BITS-1:0] write_id_q;
  logic [ADDR_BITS-1:8]    write_block_q;
  logic [2:0]              write_lane_q;
  logic [ADDR_BITS-1:2]    write_start_q;
  logic                    write_below_4gb_q;
  logic [2:0]              write_end_q;
  logic [6:0]              write_length;
  logic [3:0]              write_first_be_q;
  logic [3:0]              write_last_be_q;
  logic [3:0]              write_beats_q;
  logic                    write_single_q;
  logic                    write_last_start_q;
  logic                    write_at_end_q;
  logic                    write_line_end_q;

  // beat progress
  logic [7:0]              emitted_q;
  logic                    header_pending_q;
  logic                    header_desc_end_q;
  logic                    header_finishes_q;
  logic                    link_busy_q;
  logic                    join_off_q;

  // descriptor record
  logic                    desc_open_q;
  logic [1:0]              desc_status_q;
  logic [11:0]             desc_lines_q;
  logic [ADDR_BITS-1:0]    desc_first_addr_q;

  // output buffer
  logic                    skid_valid_q;
  item_t                   skid_q;
  item_t                   main_q;
  logic                    room;

  logic [7:0]              dw_enabled;
  logic [7:0]              dw_full;
  logic [7:0]              dw_may_start;
  logic [7:0]              dw_may_end;
  logic [7:0]              unsent;
  logic [7:0]              sendable;
  logic                    errored;
  logic                    continue_match;
  logic                    close_before;
  logic                    continuing;
  logic [7:0]              lowest_onehot;
  logic [2:0]              start_index;
  logic [3:0]              start_be;
  segment_t                segment_from [8];
  segment_t                new_segment;
  segment_t                continued_segment;
  segment_t                segment;
  logic                    reaches_end;
  logic                    single_after;
  logic                    closes_after;
  logic                    idle_close;
  logic                    close_desc_end;

  logic                    emit_pending_header;
  logic                    emit_idle_header;
  logic                    emit_close_header;
  logic                    emit_payload;
  logic                    emit_desc_end;
  logic                    item_valid;
  logic                    advance;
  logic                    header_advance;
  logic                    payload_advance;
  logic                    beat_finish;
  logic                    header_desc_end;
  item_t                   item;
  logic [127:0]            header;

  logic [11:0]             lines_next;
  logic [1:0]              status_next;

  // beat decode
  // A partial DW may start a write of two or more DWs only if its enables reach byte 3, and end one only if they
  // reach byte 0. Any other partial DW is sent alone, also where an aligned 2-DW write would allow it.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      dw_enabled[i] = |tr_be[4*i +: 4];
      dw_full[i] = &tr_be[4*i +: 4];
      dw_may_start[i] = tr_be[4*i +: 4] inside {4'b1000, 4'b1100, 4'b1110, 4'b1111};
      dw_may_end[i] = tr_be[4*i +: 4] inside {4'b0001, 4'b0011, 4'b0111, 4'b1111};
    end
  end

  // The segment logic ignores the line's error flags, because its results are only taken with a payload entry,
  // which an errored line never emits.
  assign errored = tr_miss | tr_limit;
  assign unsent = dw_enabled & ~emitted_q;
  assign sendable = errored ? 8'h00 : unsent;

  // With joining off, the splitter closes each write after its line's second beat, as with nothing queued. The
  // setting is registered here first, since the register file lies far from the join decision.
  always_ff @(posedge clk) begin
    join_off_q <= cfg_join_off;
    link_busy_q <= link_busy && !join_off_q;
  end

  // join or close the open write
  // A beat continues the open write only if it is the next beat of the same 256 B block, belongs to the same
  // descriptor, the write's last DW may be followed and DW 0 may end a write. With joining off, a write that ended
  // its line stays shut even where its header could not yet leave, for example behind a full output buffer.
  assign continue_match = write_open_q
                        & write_at_end_q
                        & !(join_off_q & write_line_end_q)
                        & (write_id_q == tr_id)
                        & (tr_addr[ADDR_BITS-1:8] == write_block_q)
                        & (tr_addr[7:5] == write_lane_q + 3'd1)
                        & dw_may_end[0]
                        & write_last_start_q;
  assign close_before = write_open_q & (emitted_q == 8'h00) & !(continue_match & !errored);
  assign continuing = continue_match & (emitted_q == 8'h00);
  assign close_desc_end = tr_eod & (sendable == 8'h00) & (write_id_q == tr_id);
  assign idle_close = write_open_q & write_line_end_q & !link_busy_q;

  // next segment
  // A segment is a run of DWs whose inner DWs are fully enabled, whose first DW may start a write and whose last
  // DW may end one. No DW above the lowest unsent one has been sent, so the segment from each start depends on
  // the byte enables alone and is formed beside the search for that DW, which then only selects. The segment
  // that continues the open write is formed too, and continuing picks one late because it waits on the address
  // compare.
  function automatic segment_t segment_at(input int          start,
                                          input logic        start_open,
                                          input logic [31:0] be,
                                          input logic [7:0]  enabled,
                                          input logic [7:0]  may_start,
                                          input logic [7:0]  may_end,
                                          input logic [7:0]  full);
    segment_t   result;
    logic       grows;
    logic [7:0] stop;
    result = '0;
    grows = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (k == start) begin
        result.dws[k] = 1'b1;
        grows = start_open;
      end else if (k > start) begin
        result.dws[k] = grows & may_end[k];
        grows = grows & full[k];
      end
    end
    stop = result.dws & ~{1'b0, result.dws[7:1]};
    for (int k = 0; k < 8; k++) begin
      result.through[k] = (k <= start) | result.dws[k];
      result.end_index = result.end_index | ({3{stop[k]}} & 3'(k));
      result.end_be = result.end_be | ({4{stop[k]}} & be[4*k +: 4]);
      result.end_start = result.end_start | (stop[k] & may_start[k]);
    end
    result.single = (stop == result.dws);
    result.more_after = |(enabled & ~result.through);
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      segment_from[i] = segment_at(i, dw_may_start[i], tr_be, dw_enabled, dw_may_start, dw_may_end, dw_full);
    end
    continued_segment = segment_at(0, dw_full[0], tr_be, dw_enabled, dw_may_start, dw_may_end, dw_full);
  end

  // lowest unsent DW
  always_comb begin
    logic [7:0] below;
    below = 8'h00;
    for (int i = 0; i < 8; i++) begin
      lowest_onehot[i] = unsent[i] & !below[i];
      if (i < 7) begin
        below[i+1] = below[i] | unsent[i];
      end
    end
  end

  // The selects are written as sums of products, because lowest_onehot is one-hot and reaches tr_ready.
  always_comb begin
    start_index = 3'd0;
    start_be = 4'h0;
    new_segment = '0;
    for (int i = 0; i < 8; i++) begin
      start_index = start_index | ({3{lowest_onehot[i]}} & 3'(i));
      start_be = start_be | ({4{lowest_onehot[i]}} & tr_be[4*i +: 4]);
      new_segment = new_segment | ({$bits(segment_t){lowest_onehot[i]}} & segment_from[i]);
    end
  end

  assign segment = continuing ? continued_segment : new_segment;
  assign reaches_end = segment.dws[7];

  assign single_after = !continuing & segment.single;

  // Once the segment reaches DW 7, that DW may be followed only if it is full or starts the write alone, which
  // is exactly its may-start class.
  assign closes_after = !reaches_end
                      | !dw_may_start[7]
                      | (tr_addr[7:5] == 3'b111)
                      | tr_eod
                      | (tr_second & !link_busy_q);

  // item select
  assign room = !skid_valid_q;
  assign emit_pending_header = header_pending_q;
  assign emit_idle_header = !header_pending_q & !tr_valid & idle_close;
  assign emit_close_header = !header_pending_q & tr_valid & close_before;
  assign emit_payload = !header_pending_q & tr_valid & !close_before & (sendable != 8'h00);
  assign emit_desc_end = !header_pending_q & tr_valid & !close_before & (sendable == 8'h00) & tr_eod;

  assign item_valid = emit_pending_header | emit_idle_header | emit_close_header | emit_payload | emit_desc_end;
  assign advance = item_valid & room;
  assign header_advance = (emit_pending_header | emit_idle_header | emit_close_header) & room;
  assign payload_advance = emit_payload & room;

  always_comb begin
    beat_finish = 1'b0;
    if (emit_pending_header) begin
      beat_finish = room & header_finishes_q;
    end else if (emit_close_header) begin
      beat_finish = room & (sendable == 8'h00) & (!tr_eod | close_desc_end);
    end else if (emit_payload) begin
      beat_finish = room & !closes_after;
    end else if (emit_desc_end) begin
      beat_finish = room;
    end else if (tr_valid && !close_before) begin
      beat_finish = 1'b1;
    end
  end

  assign tr_ready = beat_finish;

  // header of the open write
  // The length is taken from the first and last DW positions inside the 256 B block, so no adder follows the
  // segment search. PCIe requires the 3-DW format for an address below 4 GB.
  assign write_length = {1'b0, write_lane_q, write_end_q} - {1'b0, write_start_q[7:2]} + 7'd1;

  always_comb begin
    header = '0;
    header[31:29] = write_below_4gb_q ? 3'b010 : 3'b011;
    header[28:24] = 5'b00000;
    header[12] = cfg_no_snoop;
    header[9:0] = {3'b000, write_length};
    header[63:48] = cfg_requester_id;
    header[47:40] = 8'h00;
    header[39:36] = write_single_q ? 4'h0 : write_last_be_q;
    header[35:32] = write_first_be_q;
    if (write_below_4gb_q) begin
      header[95:64] = {write_start_q[31:2], 2'b00};
    end else begin
      header[95:64] = {16'h0000, write_start_q[ADDR_BITS-1:32]};
      header[127:96] = {write_start_q[31:2], 2'b00};
    end
  end

  assign header_desc_end = emit_pending_header ? header_desc_end_q : (emit_close_header & close_desc_end);

  always_comb begin
    item = '0;
    item.desc_id = write_id_q;
    if (emit_payload) begin
      item.kind = ENTRY_PAYLOAD;
      item.data = tr_data;
      item.dwen = segment.dws;
      item.first = !continuing;
      item.desc_id = tr_id;
    end else if (emit_desc_end) begin
      item.kind = ENTRY_DESC_END;
      item.desc_end = 1'b1;
      item.desc_id = tr_id;
    end else begin
      item.kind = ENTRY_HEADER;
      item.data[127:0] = header;
      item.beats = write_beats_q;
      item.desc_end = header_desc_end;
    end
  end

  // write and beat state
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_open_q <= 1'b0;
      header_pending_q <= 1'b0;
      emitted_q <= 8'h00;
    end else begin
      if (header_advance) begin
        write_open_q <= 1'b0;
        header_pending_q <= 1'b0;
      end
      if (payload_advance) begin
        write_open_q <= 1'b1;
        header_pending_q <= closes_after;
      end
      if (beat_finish) begin
        emitted_q <= 8'h00;
      end else if (payload_advance) begin
        emitted_q <= emitted_q | segment.through;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload_advance) begin
      header_desc_end_q <= tr_eod & !segment.more_after;
      header_finishes_q <= !segment.more_after;
      write_lane_q <= tr_addr[7:5];
      write_end_q <= segment.end_index;
      write_last_be_q <= segment.end_be;
      write_last_start_q <= segment.end_start;
      write_at_end_q <= segment.dws[7];
      write_line_end_q <= tr_second;
      if (continuing) begin
        write_beats_q <= write_beats_q + 4'd1;
        write_single_q <= 1'b0;
      end else begin
        write_id_q <= tr_id;
        write_block_q <= tr_addr[ADDR_BITS-1:8];
        write_start_q <= {tr_addr[ADDR_BITS-1:5], start_index};
        write_below_4gb_q <= tr_addr[ADDR_BITS-1:32] == '0;
        write_first_be_q <= start_be;
        write_beats_q <= 4'd1;
        write_single_q <= single_after;
      end
    end
  end

  // output buffer
  // The second register keeps room a registered signal, so entry_ready reaches no further than this buffer.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (!entry_valid || entry_ready) begin
        entry_valid <= skid_valid_q | advance;
        skid_valid_q <= 1'b0;
      end else if (advance) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid || entry_ready) begin
      main_q <= skid_valid_q ? skid_q : item;
    end else if (advance) begin
      skid_q <= item;
    end
  end

  assign entry_kind = main_q.kind;
  assign entry_data = main_q.data;
  assign entry_dwen = main_q.dwen;
  assign entry_first = main_q.first;
  assign entry_hdr = main_q.data[127:0];
  assign entry_beats = main_q.beats;
  assign entry_desc_end = main_q.desc_end;
  assign entry_desc_id = main_q.desc_id;

  // descriptor record
  assign lines_next = (desc_lines_q == LINES_MAX) ? LINES_MAX : desc_lines_q + 12'd1;
  assign status_next = desc_status_q | {tr_limit, tr_miss};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      desc_open_q <= 1'b0;
      desc_status_q <= 2'b00;
      desc_lines_q <= 12'd0;
      rec_valid <= 1'b0;
      ev_write <= 1'b0;
      ev_window_miss <= 1'b0;
      ev_limit <= 1'b0;
    end else begin
      rec_valid <= 1'b0;
      ev_write <= header_advance;
      ev_window_miss <= 1'b0;
      ev_limit <= 1'b0;
      if (tr_valid && tr_ready) begin
        if (!tr_second && !desc_open_q) begin
          desc_open_q <= 1'b1;
        end
        if (tr_second) begin
          ev_window_miss <= tr_miss;
          ev_limit <= tr_limit;
          desc_lines_q <= lines_next;
          desc_status_q <= status_next;
          if (tr_eod) begin
            rec_valid <= 1'b1;
            desc_open_q <= 1'b0;
            desc_lines_q <= 12'd0;
            desc_status_q <= 2'b00;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tr_valid && tr_ready && !tr_second && !desc_open_q) begin
      desc_first_addr_q <= tr_local_addr;
    end
    if (tr_valid && tr_ready && tr_second && tr_eod) begin
      rec_id <= tr_id;
      rec_data <= {2'b00, status_next, lines_next, desc_first_addr_q};
    end
  end

  // assertions
  output_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(advance && skid_valid_q));

  header_closes_open_write : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !header_advance || write_open_q);

  beat_aligned : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !tr_valid || (tr_addr[4:0] == 5'd0));

  open_write_ends_beat : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(emit_payload && !closes_after) || (segment.dws[7] && !segment.more_after));

  write_within_block : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(payload_advance && continuing) || (write_beats_q < 4'd8));

  emitted_from_dw_0 : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    (emitted_q & (emitted_q + 8'd1)) == 8'h00);

endmodule
