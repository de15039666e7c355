module ntb_store
  import ntb_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_n_sync,
  input  logic                      reset_seen,

  input  logic                      entry_valid,
  output logic                      entry_ready,
  input  entry_kind_t               entry_kind,
  input  logic [255:0]              entry_data,
  input  logic [7:0]                entry_dwen,
  input  logic                      entry_first,
  input  logic [127:0]              entry_hdr,
  input  logic [3:0]                entry_beats,

  input  logic                      flush_valid,
  output logic                      flush_ready,
  input  logic [127:0]              flush_hdr,
  input  logic [DESC_ID_BITS:0]     flush_seq,
  input  logic [2:0]                cfg_tc_in_use,

  input  logic [EPOCH_BITS-1:0]     epoch,
  input  logic                      link_drop,
  input  logic                      replay_start,
  output logic                      replay_busy,

  input  logic                      alloc_ready,
  input  logic [TAG_INDEX_BITS-1:0] alloc_index,
  output logic                      alloc_valid,
  output logic [STORE_POS_BITS-1:0] alloc_pos,
  output logic [DESC_ID_BITS:0]     alloc_seq,

  input  logic                      prove_valid,
  input  logic [STORE_POS_BITS-1:0] prove_pos,
  input  logic                      flush_outstanding,
  output logic [STORE_POS_BITS-1:0] store_head,
  output logic [STORE_POS_BITS-1:0] store_tail,

  output logic                      dw_valid,
  output logic [255:0]              dw_data,
  output logic [7:0]                dw_dwen,
  output logic [EPOCH_BITS-1:0]     dw_epoch,
  input  logic                      dw_room,
  input  logic                      dw_replay_room,
  output logic                      hw_valid,
  output logic [127:0]              hw_hdr,
  output logic [3:0]                hw_beats,
  output logic [EPOCH_BITS-1:0]     hw_epoch,
  input  logic                      hw_room,
  input  logic                      hw_replay_room,

  output logic                      st_idle,
  output logic [STORE_POS_BITS-1:0] st_store_count,
  output logic                      store_empty,
  output logic                      ev_flush
);

  localparam int SEQ_BITS = DESC_ID_BITS + 1;

  // upper half of a header or flush entry
  localparam int META_DWEN = 128;
  localparam int META_BEATS = 192;
  localparam int META_FLUSH = 196;
  localparam int META_SEQ = 197;

  typedef enum logic [1:0] {
    MODE_HALT,
    MODE_LIVE,
    MODE_REPLAY
  } mode_t;

  mode_t                     mode_q;
  logic [STORE_POS_BITS-1:0] head_q;
  logic [STORE_POS_BITS-1:0] tail_q;
  logic [STORE_POS_BITS-1:0] count;
  logic [STORE_POS_BITS-1:0] free;
  logic [3:1]                room_q;
  logic                      live;
  logic                      writable;

  // open write
  logic                      open_valid_q;
  logic [STORE_POS_BITS-1:0] open_pos_q;
  logic [3:0]                open_beats_q;
  logic [63:0]               open_dwen_q;

  // side buffer
  logic                      side_valid_q;
  logic [STORE_INDEX_BITS-1:0] side_pos_q;
  logic [255:0]              side_data_q;

  // item decode and acceptance
  logic                      item_payload;
  logic                      item_header;
  logic [1:0]                item_alloc;
  logic                      item_fits;
  logic                      item_fits_after_flush;
  logic                      item_room;
  logic                      flush_room;
  logic                      flush_ok;
  logic                      pair_after_flush;
  logic                      side_drain_after_flush;
  logic                      flush_direct_after_item;
  logic                      fits_with_flush;
  logic                      flush_take;
  logic                      item_take;

  // store writes
  logic                      payload_offered;
  logic [5:0]                placement_first;
  logic [5:0]                placement_next;
  logic [STORE_POS_BITS-1:0] head_after_flush;
  logic [STORE_POS_BITS-1:0] head_after_both;
  logic                      payload_write;
  logic [STORE_POS_BITS-1:0] payload_pos;
  logic                      new_candidate;
  logic                      new_write;
  logic [STORE_INDEX_BITS-1:0] new_pos;
  logic [255:0]              new_data;
  logic [255:0]              entry_form;
  logic [255:0]              flush_form;
  logic                      side_drain;
  logic                      new_direct;
  logic                      new_to_side;
  logic [STORE_POS_BITS-1:0] head_next;

  // macro inputs
  logic [1:0]                pair_payload;
  logic [1:0]                pair_side;
  logic [1:0]                pair_new;
  logic [1:0]                pair_read;
  logic [1:0]                pair_write;
  logic [1:0]                memory_enable_q;
  logic [1:0]                memory_write_q;
  logic [7:0]                memory_address_q [2];
  logic [255:0]              memory_data_q [2];
  logic [255:0]              memory_read [2];

  // replay reads
  logic [STORE_POS_BITS-1:0] send_q;
  logic                      issue_valid_q;
  logic [STORE_POS_BITS-1:0] issue_pos_q;
  logic                      access_valid_q;
  logic [STORE_POS_BITS-1:0] access_pos_q;
  logic                      read_valid_q;
  logic [STORE_POS_BITS-1:0] read_pos_q;
  logic [255:0]              read_data_q;
  logic                      read_at_open_q;
  logic                      replay_active;
  logic                      read_room;
  logic                      read_issue;
  logic                      read_open_header;
  logic                      read_payload;
  logic                      read_flush;
  logic                      read_header;
  logic                      read_ok;
  logic                      read_consume;
  logic                      read_stall;
  logic                      replay_done;

  // replay parse
  logic [3:0]                parse_remaining_q;
  logic [2:0]                parse_beat_q;
  logic [63:0]               parse_dwen_q;

  // pushes
  logic                      push_payload_live;
  logic                      push_header_live;
  logic                      push_flush_live;
  logic                      push_payload_replay;
  logic                      push_header_replay;
  logic                      push_flush_replay;
  logic [TAG_BITS-1:0]       tag;

  logic [STORE_POS_BITS-1:0] prove_offset;
  logic [STORE_POS_BITS-1:0] send_offset;

  function automatic logic [127:0] entry_meta(input logic [63:0] dwen_list,
                                              input logic [3:0] beats,
                                              input logic flush,
                                              input logic [SEQ_BITS-1:0] seq);
    return {{(128 - 64 - 4 - 1 - SEQ_BITS){1'b0}}, seq, flush, beats, dwen_list};
  endfunction

  // tag bits 9:8 go to DW0 bits 23 and 19, bits 7:0 to the tag field
  function automatic logic [127:0] with_tag(input logic [127:0] header, input logic [TAG_BITS-1:0] value);
    logic [127:0] result;
    result = header;
    result[47:40] = value[7:0];
    result[23] = value[9];
    result[19] = value[8];
    return result;
  endfunction

  // traffic class of a header or flush, taken as it enters the store
  function automatic logic [127:0] with_class(input logic [127:0] header, input logic [2:0] traffic_class);
    logic [127:0] result;
    result = header;
    result[22:20] = traffic_class;
    return result;
  endfunction

  // occupancy
  assign count = head_q - tail_q;
  assign free = STORE_POS_BITS'(STORE_ENTRIES) - count;

  // free entries for the next cycle
  // The flags come from the occupancy of the cycle before, less the three entries that this cycle can take,
  // so the pointer subtraction stays out of the accept logic. The store gives up three of its entries for this.
  // Each flag compares the occupancy with its bound, so only one subtraction lies before it.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      room_q <= 3'b000;
    end else begin
      for (int k = 1; k <= 3; k++) begin
        room_q[k] <= (count <= STORE_POS_BITS'(STORE_ENTRIES - k - 3));
      end
    end
  end
  assign live = (mode_q == MODE_LIVE) & !link_drop;
  assign writable = (mode_q != MODE_REPLAY);

  // item decode
  assign item_payload = (entry_kind == ENTRY_PAYLOAD);
  assign item_header = (entry_kind == ENTRY_HEADER);
  assign item_alloc = !item_payload ? 2'd0 : entry_first ? 2'd2 : 2'd1;

  assign item_room = !live | (item_payload ? dw_room : item_header ? hw_room : 1'b1);
  assign flush_room = !live | (hw_room & alloc_ready);
  assign flush_ok = writable & room_q[1] & flush_room;

  // fit with a pending flush
  // The flush takes the head and the item follows it. A first payload beat then lands in the flush's pair, so
  // the flush must go to the side buffer, which has to be free or draining in this cycle.
  assign pair_after_flush = head_q[0] ^ 1'b1 ^ entry_first;
  assign side_drain_after_flush = side_valid_q & !(item_payload & (pair_after_flush == side_pos_q[0]));
  assign flush_direct_after_item = !(item_payload & (pair_after_flush == head_q[0]))
                                 & !(side_drain_after_flush & (side_pos_q[0] == head_q[0]));
  assign fits_with_flush = flush_direct_after_item | !side_valid_q | side_drain_after_flush;

  // acceptance
  // A pending flush goes ahead of the next item. Without one, every item fits, because a header finds either
  // its pair or the side buffer after the buffer has drained.
  assign flush_ready = flush_ok;
  always_comb begin
    case (item_alloc)
      2'd1: begin
        item_fits = room_q[1];
        item_fits_after_flush = room_q[2];
      end
      2'd2: begin
        item_fits = room_q[2];
        item_fits_after_flush = room_q[3];
      end
      default: begin
        item_fits = 1'b1;
        item_fits_after_flush = 1'b1;
      end
    endcase
  end

  always_comb begin
    if (flush_valid) begin
      entry_ready = writable & item_room & flush_ok & !item_header & fits_with_flush & item_fits_after_flush;
    end else begin
      entry_ready = writable & item_room & item_fits;
    end
  end
  assign flush_take = flush_valid & flush_ready;
  assign item_take = entry_valid & entry_ready;

  // write placement
  // The pairs are assigned from registered state alone, as if every candidate were taken, so that the wide
  // address and data selects settle early. Acceptance only gates the write enables. A payload beat that
  // cannot go with the pending flush is no candidate, so the side buffer can always drain. entry_first comes
  // from the splitter's output register and sets the payload's pair, so the placement is formed for both of
  // its values and entry_first only picks one.
  function automatic logic [5:0] placement(input logic first,
                                           input logic head_parity,
                                           input logic flush,
                                           input logic payload,
                                           input logic side_valid,
                                           input logic side_parity,
                                           input logic other,
                                           input logic other_parity);
    logic after_flush_parity;
    logic drain_after_flush;
    logic direct_after_item;
    logic fits;
    logic candidate;
    logic parity;
    logic drain;
    logic direct;
    after_flush_parity = head_parity ^ 1'b1 ^ first;
    drain_after_flush = side_valid & (after_flush_parity != side_parity);
    direct_after_item = (after_flush_parity != head_parity) & !(drain_after_flush & (side_parity == head_parity));
    fits = direct_after_item | !side_valid | drain_after_flush;
    candidate = payload & (!flush | fits);
    parity = head_parity ^ flush ^ first;
    drain = side_valid & !(candidate & (parity == side_parity));
    direct = other & !(candidate & (parity == other_parity)) & !(drain & (side_parity == other_parity));
    return {direct & other_parity, direct & !other_parity,
            drain & side_parity, drain & !side_parity,
            candidate & parity, candidate & !parity};
  endfunction

  assign payload_offered = writable & entry_valid & item_payload;
  assign new_candidate = writable & (flush_valid | (entry_valid & item_header));
  assign new_pos = flush_valid ? head_q[STORE_INDEX_BITS-1:0] : open_pos_q[STORE_INDEX_BITS-1:0];
  assign new_data = flush_valid ? flush_form : entry_form;

  assign placement_first = placement(1'b1, head_q[0], flush_valid, payload_offered, side_valid_q, side_pos_q[0],
                                     new_candidate, new_pos[0]);
  assign placement_next = placement(1'b0, head_q[0], flush_valid, payload_offered, side_valid_q, side_pos_q[0],
                                    new_candidate, new_pos[0]);
  assign {pair_new, pair_side, pair_payload} = entry_first ? placement_first : placement_next;
  assign side_drain = |pair_side;
  assign new_direct = |pair_new;

  // head plus the flush and the reserved header ahead of the payload
  assign head_after_flush = flush_valid ? head_q + STORE_POS_BITS'(1) : head_q;
  assign head_after_both = flush_valid ? head_q + STORE_POS_BITS'(2) : head_q + STORE_POS_BITS'(1);
  assign payload_pos = entry_first ? head_after_both : head_after_flush;

  assign payload_write = item_take & item_payload;
  assign new_write = flush_take | (item_take & item_header);
  assign new_to_side = new_write & !new_direct;

  assign head_next = head_q + STORE_POS_BITS'(flush_take) + (item_take ? STORE_POS_BITS'(item_alloc) : '0);

  // pointers and mode
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mode_q <= MODE_HALT;
      head_q <= '0;
      tail_q <= '0;
      open_valid_q <= 1'b0;
      side_valid_q <= 1'b0;
    end else begin
      if (link_drop) begin
        mode_q <= MODE_HALT;
      end else if (replay_start) begin
        mode_q <= MODE_REPLAY;
      end else if ((mode_q == MODE_REPLAY) && replay_done) begin
        mode_q <= MODE_LIVE;
      end

      head_q <= head_next;
      if (prove_valid) begin
        tail_q <= prove_pos + 1'b1;
      end

      if (payload_write && entry_first) begin
        open_valid_q <= 1'b1;
      end else if (item_take && item_header) begin
        open_valid_q <= 1'b0;
      end

      if (new_to_side) begin
        side_valid_q <= 1'b1;
      end else if (side_drain) begin
        side_valid_q <= 1'b0;
      end
    end
  end

  // open write and side buffer contents
  always_ff @(posedge clk) begin
    if (payload_write) begin
      if (entry_first) begin
        open_pos_q <= head_after_flush;
        open_beats_q <= 4'd1;
        open_dwen_q <= {56'd0, entry_dwen};
      end else begin
        open_beats_q <= open_beats_q + 4'd1;

        // Each lane is written through a constant select. A variable part-select here becomes a partly
        // out-of-range select in the mutation tool's netlist, which Verilator evaluates wrongly.
        for (int beat = 0; beat < 8; beat++) begin
          if (open_beats_q[2:0] == 3'(beat)) begin
            open_dwen_q[8 * beat +: 8] <= entry_dwen;
          end
        end
      end
    end

    if (new_to_side) begin
      side_pos_q <= new_pos;
      side_data_q <= new_data;
    end
  end

  // macro pair selection, pair 0 holds even entries and pair 1 odd ones
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_read[k] = read_issue & (send_q[0] == 1'(k));
      pair_write[k] = (pair_payload[k] & payload_write) | pair_side[k] | (pair_new[k] & new_write);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      memory_enable_q <= 2'b00;
      memory_write_q <= 2'b00;
    end else begin
      memory_enable_q <= pair_write | pair_read;
      memory_write_q <= pair_write;
    end
  end

  // A pair that takes neither the side buffer nor a new header or flush, and has no replay read, is addressed
  // and loaded for the payload beat, and it is accessed only where the beat goes. The address and data
  // registers therefore load in every cycle, and no acceptance or hold reaches them. A header entry differs
  // from its data in the class and the upper half alone, so entry_data reaches the data through one select.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (pair_side[k]) begin
        memory_address_q[k] <= side_pos_q[STORE_INDEX_BITS-1:1];
      end else if (pair_new[k]) begin
        memory_address_q[k] <= new_pos[STORE_INDEX_BITS-1:1];
      end else if (pair_read[k]) begin
        memory_address_q[k] <= send_q[STORE_INDEX_BITS-1:1];
      end else begin
        memory_address_q[k] <= payload_pos[STORE_INDEX_BITS-1:1];
      end
    end
  end

  assign entry_form = item_header ? {entry_meta(open_dwen_q, entry_beats, 1'b0, '0),
                                     entry_data[127:23], cfg_tc_in_use, entry_data[19:0]}
                                  : entry_data;
  assign flush_form = {entry_meta(64'd0, 4'd0, 1'b1, flush_seq), with_class(flush_hdr, cfg_tc_in_use)};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (pair_side[k]) begin
        memory_data_q[k] <= side_data_q;
      end else if (pair_new[k] && flush_valid) begin
        memory_data_q[k] <= flush_form;
      end else begin
        memory_data_q[k] <= entry_form;
      end
    end
  end

  // store macros
  ntb_sram_store u_even_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable_q[0]),
    .we_in   (memory_write_q[0]),
    .addr_in (memory_address_q[0]),
    .wd_in   (memory_data_q[0][127:0]),
    .rd_out  (memory_read[0][127:0])
  );

  ntb_sram_store u_even_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable_q[0]),
    .we_in   (memory_write_q[0]),
    .addr_in (memory_address_q[0]),
    .wd_in   (memory_data_q[0][255:128]),
    .rd_out  (memory_read[0][255:128])
  );

  ntb_sram_store u_odd_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable_q[1]),
    .we_in   (memory_write_q[1]),
    .addr_in (memory_address_q[1]),
    .wd_in   (memory_data_q[1][127:0]),
    .rd_out  (memory_read[1][127:0])
  );

  ntb_sram_store u_odd_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (memory_enable_q[1]),
    .we_in   (memory_write_q[1]),
    .addr_in (memory_address_q[1]),
    .wd_in   (memory_data_q[1][255:128]),
    .rd_out  (memory_read[1][255:128])
  );

  // replay read issue
  // Reads run from the tail to the head in order. An entry that cannot be pushed when it arrives cancels the
  // reads behind it, and the send pointer goes back to it.
  assign replay_active = (mode_q == MODE_REPLAY) & !link_drop;
  assign read_room = dw_replay_room & hw_replay_room & alloc_ready;
  assign read_issue = replay_active & !side_valid_q & (send_q != head_q) & read_room & !read_stall;

  // replay read classification
  // The reserved header of a write still open has no contents yet. Its beats already in the store are sent
  // with the lane enables kept for the open write, and its header follows live.
  assign read_open_header = open_valid_q & read_at_open_q & (parse_remaining_q == 4'd0);
  assign read_payload = (parse_remaining_q != 4'd0);
  assign read_flush = !read_payload & !read_open_header & read_data_q[META_FLUSH];
  assign read_header = !read_payload & !read_open_header & !read_data_q[META_FLUSH];
  assign read_ok = read_open_header
                 | (read_payload & dw_room)
                 | (read_header & hw_room)
                 | (read_flush & hw_room & alloc_ready);
  assign read_consume = read_valid_q & replay_active & read_ok;
  assign read_stall = read_valid_q & replay_active & !read_ok;
  assign replay_done = (send_q == head_q) & !issue_valid_q & !access_valid_q & !read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      send_q <= '0;
      issue_valid_q <= 1'b0;
      access_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      parse_remaining_q <= 4'd0;
    end else begin
      if (replay_start) begin
        send_q <= tail_q;
      end else if (read_stall) begin
        send_q <= read_pos_q;
      end else if (read_issue) begin
        send_q <= send_q + 1'b1;
      end

      if (link_drop || replay_start || read_stall) begin
        issue_valid_q <= 1'b0;
        access_valid_q <= 1'b0;
        read_valid_q <= 1'b0;
      end else begin
        issue_valid_q <= read_issue;
        access_valid_q <= issue_valid_q;
        read_valid_q <= access_valid_q;
      end

      if (replay_start) begin
        parse_remaining_q <= 4'd0;
      end else if (read_consume) begin
        if (read_open_header) begin
          parse_remaining_q <= open_beats_q;
        end else if (read_header) begin
          parse_remaining_q <= read_data_q[META_BEATS +: 4];
        end else if (read_payload) begin
          parse_remaining_q <= parse_remaining_q - 4'd1;
        end
      end
    end
  end

  // read data register after the bank select
  always_ff @(posedge clk) begin
    issue_pos_q <= send_q;
    access_pos_q <= issue_pos_q;
    if (access_valid_q) begin
      read_pos_q <= access_pos_q;
      read_at_open_q <= (access_pos_q == open_pos_q);
      read_data_q <= access_pos_q[0] ? memory_read[1] : memory_read[0];
    end

    if (replay_active && read_valid_q) begin
      if (read_open_header) begin
        parse_dwen_q <= open_dwen_q;
      end else if (read_header) begin
        parse_dwen_q <= read_data_q[META_DWEN +: 64];
      end
    end

    if (read_consume) begin
      if (read_open_header || read_header) begin
        parse_beat_q <= 3'd0;
      end else if (read_payload) begin
        parse_beat_q <= parse_beat_q + 3'd1;
      end
    end
  end

  // outbound pushes
  assign push_payload_live = live & payload_write;
  assign push_header_live = live & item_take & item_header;
  assign push_flush_live = live & flush_take;
  assign push_payload_replay = read_consume & read_payload;
  assign push_header_replay = read_consume & read_header;
  assign push_flush_replay = read_consume & read_flush;
  assign tag = {epoch, alloc_index};

  assign alloc_valid = push_flush_live | push_flush_replay;
  assign alloc_pos = push_flush_live ? head_q : read_pos_q;
  assign alloc_seq = push_flush_live ? flush_seq : read_data_q[META_SEQ +: SEQ_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dw_valid <= 1'b0;
      hw_valid <= 1'b0;
      ev_flush <= 1'b0;
    end else begin
      dw_valid <= push_payload_live | push_payload_replay;
      hw_valid <= push_header_live | push_flush_live | push_header_replay | push_flush_replay;
      ev_flush <= alloc_valid;
    end
  end

  // The push registers load whatever could be pushed, and only the valid bits wait for acceptance.
  always_ff @(posedge clk) begin
    if (live && entry_valid && item_payload) begin
      dw_data <= entry_data;
      dw_dwen <= entry_dwen;
      dw_epoch <= epoch;
    end else if (replay_active && read_valid_q && read_payload) begin
      dw_data <= read_data_q;
      dw_dwen <= parse_dwen_q[8 * parse_beat_q +: 8];
      dw_epoch <= epoch;
    end

    // The header push register follows the read data while a replay read is in the read register and the
    // flush or entry otherwise, so no acceptance and no mode decode reach its select.
    if (read_valid_q) begin
      hw_hdr <= read_data_q[META_FLUSH] ? with_tag(read_data_q[127:0], tag) : read_data_q[127:0];
      hw_beats <= read_data_q[META_FLUSH] ? 4'd0 : read_data_q[META_BEATS +: 4];
    end else if (flush_valid) begin
      hw_hdr <= with_tag(with_class(flush_hdr, cfg_tc_in_use), tag);
      hw_beats <= 4'd0;
    end else begin
      hw_hdr <= with_class(entry_hdr, cfg_tc_in_use);
      hw_beats <= entry_beats;
    end
    hw_epoch <= epoch;
  end

  // pointers and status
  assign replay_busy = (mode_q == MODE_REPLAY);
  assign store_head = head_q;
  assign store_tail = tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      st_idle <= 1'b1;
      st_store_count <= '0;
    end else begin
      st_idle <= (count == '0);
      st_store_count <= count;
    end
  end

  // The traffic class in use may change only in a cycle in which the store and its side buffer hold nothing and
  // take nothing, so that every entry held carries the class in use.
  assign store_empty = (head_q == tail_q) & !side_valid_q & !payload_write & !new_write;

  // assertions
  assign prove_offset = prove_pos - tail_q;
  assign send_offset = send_q - tail_q;

  full_only_with_flush_outstanding : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    (mode_q != MODE_LIVE) || (free > STORE_POS_BITS'(3 + 3)) || flush_outstanding);

  tail_within_head : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !prove_valid || (prove_offset < count));

  count_within_store : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    count <= STORE_POS_BITS'(STORE_ENTRIES));

  side_buffer_never_overrun : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !new_to_side || !side_valid_q || side_drain);

  header_closes_open_write : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(item_take && item_header) || (open_valid_q && (entry_beats == open_beats_q)));

  class_held_with_entries : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    (cfg_tc_in_use == $past(cfg_tc_in_use)) || $past(head_q == tail_q));

  open_write_held : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !open_valid_q || (head_q != tail_q));

  replay_reads_only_held_entries : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !read_issue || (send_offset < count));

endmodule
