module ntb_outbound
  import ntb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_reset_seen,
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_reset_seen,
  input  logic scan_en,

  // core write side
  input  logic dw_valid,
  input  logic [255:0] dw_data,
  input  logic [7:0] dw_dwen,
  input  logic [EPOCH_BITS-1:0] dw_epoch,
  input  logic hw_valid,
  input  logic [127:0] hw_hdr,
  input  logic [3:0] hw_beats,
  input  logic [EPOCH_BITS-1:0] hw_epoch,
  output logic dw_room,
  output logic dw_replay_room,
  output logic hw_room,
  output logic hw_replay_room,
  output logic link_busy,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic fifo_clear_req,
  output logic fifo_clear_ack,
  output logic link_side_ready,

  // link read side
  output logic tx_run,
  input  logic tx_idle,
  output logic [EPOCH_BITS-1:0] tx_epoch,
  output logic hr_valid,
  output logic [127:0] hr_hdr,
  output logic [3:0] hr_beats,
  output logic [EPOCH_BITS-1:0] hr_epoch,
  input  logic hr_pop,
  output logic dr_valid,
  output logic [255:0] dr_data,
  output logic [7:0] dr_dwen,
  output logic [EPOCH_BITS-1:0] dr_epoch,
  output logic [6:0] dr_count,
  input  logic dr_pop
);

  localparam int DATA_INDEX_BITS = $clog2(DATA_FIFO_DEPTH);
  localparam int DATA_PTR_BITS = DATA_INDEX_BITS + 1;
  localparam int HEADER_INDEX_BITS = $clog2(HEADER_FIFO_DEPTH);
  localparam int HEADER_PTR_BITS = HEADER_INDEX_BITS + 1;
  localparam int BUFFER_SLOTS = 3;

  // A push reaches the room flags two cycles after the store decides it, so the store pushes only while four
  // entries are free, two of them to spare. Replay reads are issued with three more, one for each read in flight.
  localparam int PUSH_ROOM = 4;
  localparam int READ_ROOM = PUSH_ROOM + 3;

  function automatic logic [DATA_PTR_BITS-1:0] data_to_gray(input logic [DATA_PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DATA_PTR_BITS-1:0] data_to_binary(input logic [DATA_PTR_BITS-1:0] gray);
    logic [DATA_PTR_BITS-1:0] binary;
    binary[DATA_PTR_BITS-1] = gray[DATA_PTR_BITS-1];
    for (int i = DATA_PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [HEADER_PTR_BITS-1:0] header_to_gray(input logic [HEADER_PTR_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [HEADER_PTR_BITS-1:0] header_to_binary(input logic [HEADER_PTR_BITS-1:0] gray);
    logic [HEADER_PTR_BITS-1:0] binary;
    binary[HEADER_PTR_BITS-1] = gray[HEADER_PTR_BITS-1];
    for (int i = HEADER_PTR_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossing registers
  logic [EPOCH_BITS-1:0] session_epoch;
  logic [DATA_PTR_BITS-1:0] data_write_gray;
  logic [HEADER_PTR_BITS-1:0] header_write_gray;
  logic [DATA_PTR_BITS-1:0] data_read_gray;
  logic [HEADER_PTR_BITS-1:0] header_read_gray;

  // entry storage, written on core_clk and read on link_clk
  logic [EPOCH_BITS-1:0] side_epoch [DATA_FIFO_DEPTH];
  logic [7:0] side_dwen [DATA_FIFO_DEPTH];
  logic [127:0] header_hdr [HEADER_FIFO_DEPTH];
  logic [3:0] header_beats [HEADER_FIFO_DEPTH];
  logic [EPOCH_BITS-1:0] header_epoch [HEADER_FIFO_DEPTH];

  // core side state
  logic clear_pointers;
  logic core_running;
  logic core_hold_next;
  logic data_write;
  logic header_write;
  logic [DATA_PTR_BITS-1:0] data_write_ptr;
  logic [DATA_PTR_BITS-1:0] data_write_ptr_next;
  logic [DATA_PTR_BITS-1:0] data_read_gray_core;
  logic [DATA_PTR_BITS-1:0] data_read_ptr_core;
  logic [DATA_PTR_BITS-1:0] data_used;
  logic [HEADER_PTR_BITS-1:0] header_write_ptr;
  logic [HEADER_PTR_BITS-1:0] header_write_ptr_next;
  logic [HEADER_PTR_BITS-1:0] header_read_gray_core;
  logic [HEADER_PTR_BITS-1:0] header_read_ptr_core;
  logic [HEADER_PTR_BITS-1:0] header_used_next;
  logic [HEADER_PTR_BITS-1:0] header_used;
  logic run_next;

  // link side
  logic link_clear;
  logic link_starting;
  logic reading;
  logic [DATA_PTR_BITS-1:0] data_write_gray_link;
  logic [DATA_PTR_BITS-1:0] data_write_ptr_link;
  logic [HEADER_PTR_BITS-1:0] header_write_gray_link;
  logic [HEADER_PTR_BITS-1:0] header_read_ptr;
  logic [HEADER_PTR_BITS-1:0] header_read_ptr_next;
  logic [DATA_PTR_BITS-1:0] data_issue_ptr;
  logic [DATA_PTR_BITS-1:0] data_issue_ptr_next;
  logic [DATA_PTR_BITS-1:0] data_consume_ptr;
  logic [DATA_PTR_BITS-1:0] data_consume_ptr_next;
  logic issue;
  logic [255:0] sram_read_data;
  logic pending;
  logic [EPOCH_BITS-1:0] pending_epoch;
  logic [7:0] pending_dwen;
  logic [1:0] buffer_count;
  logic [1:0] buffer_write_slot;
  logic [1:0] buffer_read_slot;
  logic [255:0] buffer_data [BUFFER_SLOTS];
  logic [7:0] buffer_dwen [BUFFER_SLOTS];
  logic [EPOCH_BITS-1:0] buffer_epoch [BUFFER_SLOTS];

  ntb_sync_bus #(
    .WIDTH(DATA_PTR_BITS)
  ) u_data_read_sync (
    .clk(core_clk),
    .async_in(data_read_gray),
    .sync_out(data_read_gray_core)
  );

  ntb_sync_bus #(
    .WIDTH(HEADER_PTR_BITS)
  ) u_header_read_sync (
    .clk(core_clk),
    .async_in(header_read_gray),
    .sync_out(header_read_gray_core)
  );

  // reset handshake, with the link side finishing a started TLP before it stops
  ntb_crossing_reset #(
    .LINK_FINISH(1'b1)
  ) u_crossing_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .clear_req(fifo_clear_req),
    .clear_pointers(clear_pointers),
    .core_running(core_running),
    .core_running_next(run_next),
    .core_hold_next(core_hold_next),
    .link_idle(tx_idle),
    .link_clear(link_clear),
    .link_running(tx_run),
    .link_reading(reading),
    .link_starting(link_starting)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_clear_ack <= 1'b0;
      link_side_ready <= 1'b0;
    end else begin
      fifo_clear_ack <= core_hold_next && fifo_clear_req;
      link_side_ready <= run_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (clear_pointers) begin
      session_epoch <= epoch;
    end
  end

  // write pointers, cleared only through the handshake so a core reset alone leaves them in step
  assign data_write = dw_valid && core_running;
  assign header_write = hw_valid && core_running;
  assign data_write_ptr_next = clear_pointers ? '0 : data_write_ptr + DATA_PTR_BITS'(data_write);
  assign header_write_ptr_next = clear_pointers ? '0 : header_write_ptr + HEADER_PTR_BITS'(header_write);

  always_ff @(posedge core_clk) begin
    data_write_ptr <= data_write_ptr_next;
    data_write_gray <= data_to_gray(data_write_ptr_next);
    header_write_ptr <= header_write_ptr_next;
    header_write_gray <= header_to_gray(header_write_ptr_next);
    data_read_ptr_core <= data_to_binary(data_read_gray_core);
    header_read_ptr_core <= header_to_binary(header_read_gray_core);
  end

  // occupancy, exact for writes and late for reads
  // The space flags are registered, so that no compare of a free count reaches the store's accept logic. Each
  // compare is made on the registered pointers, and this cycle's write selects between two bounds.
  assign header_used_next = header_write_ptr_next - header_read_ptr_core;
  assign data_used = data_write_ptr - data_read_ptr_core;
  assign header_used = header_write_ptr - header_read_ptr_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dw_room <= 1'b0;
      dw_replay_room <= 1'b0;
      hw_room <= 1'b0;
      hw_replay_room <= 1'b0;
      link_busy <= 1'b0;
    end else if (run_next) begin
      dw_room <= data_write ? (data_used < DATA_PTR_BITS'(DATA_FIFO_DEPTH - PUSH_ROOM))
                            : (data_used <= DATA_PTR_BITS'(DATA_FIFO_DEPTH - PUSH_ROOM));
      dw_replay_room <= data_write ? (data_used < DATA_PTR_BITS'(DATA_FIFO_DEPTH - READ_ROOM))
                                   : (data_used <= DATA_PTR_BITS'(DATA_FIFO_DEPTH - READ_ROOM));
      hw_room <= header_write ? (header_used < HEADER_PTR_BITS'(HEADER_FIFO_DEPTH - PUSH_ROOM))
                              : (header_used <= HEADER_PTR_BITS'(HEADER_FIFO_DEPTH - PUSH_ROOM));
      hw_replay_room <= header_write ? (header_used < HEADER_PTR_BITS'(HEADER_FIFO_DEPTH - READ_ROOM))
                                     : (header_used <= HEADER_PTR_BITS'(HEADER_FIFO_DEPTH - READ_ROOM));
      link_busy <= header_used_next != '0;
    end else begin
      dw_room <= 1'b0;
      dw_replay_room <= 1'b0;
      hw_room <= 1'b0;
      hw_replay_room <= 1'b0;
      link_busy <= 1'b0;
    end
  end

  // data entries
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] lane_read_data;

    ntb_sram_fifo u_sram (
      .write_clk(core_clk),
      .write_enable(data_write),
      .write_address(data_write_ptr[DATA_INDEX_BITS-1:0]),
      .write_data(dw_data[64*lane +: 64]),
      .read_clk(link_clk),
      .read_enable(issue),
      .read_address(data_issue_ptr[DATA_INDEX_BITS-1:0]),
      .read_data(lane_read_data),
      .scan_en(scan_en)
    );

    assign sram_read_data[64*lane +: 64] = lane_read_data;
  end

  for (genvar entry = 0; entry < DATA_FIFO_DEPTH; entry++) begin : g_side
    logic entry_clk;
    logic [EPOCH_BITS-1:0] entry_epoch;
    logic [7:0] entry_dwen;

    ntb_clock_gate u_gate (
      .clk(core_clk),
      .enable(data_write && data_write_ptr[DATA_INDEX_BITS-1:0] == DATA_INDEX_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_epoch <= dw_epoch;
      entry_dwen <= dw_dwen;
    end

    assign side_epoch[entry] = entry_epoch;
    assign side_dwen[entry] = entry_dwen;
  end

  // header entries
  for (genvar entry = 0; entry < HEADER_FIFO_DEPTH; entry++) begin : g_header
    logic entry_clk;
    logic [127:0] entry_hdr;
    logic [3:0] entry_beats;
    logic [EPOCH_BITS-1:0] entry_epoch;

    ntb_clock_gate u_gate (
      .clk(core_clk),
      .enable(header_write && header_write_ptr[HEADER_INDEX_BITS-1:0] == HEADER_INDEX_BITS'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_hdr <= hw_hdr;
      entry_beats <= hw_beats;
      entry_epoch <= hw_epoch;
    end

    assign header_hdr[entry] = entry_hdr;
    assign header_beats[entry] = entry_beats;
    assign header_epoch[entry] = entry_epoch;
  end

  ntb_sync_bus #(
    .WIDTH(DATA_PTR_BITS)
  ) u_data_write_sync (
    .clk(link_clk),
    .async_in(data_write_gray),
    .sync_out(data_write_gray_link)
  );

  ntb_sync_bus #(
    .WIDTH(HEADER_PTR_BITS)
  ) u_header_write_sync (
    .clk(link_clk),
    .async_in(header_write_gray),
    .sync_out(header_write_gray_link)
  );

  // the session epoch is held by the core side while core_run is high
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      tx_epoch <= '0;
    end else if (link_starting) begin
      tx_epoch <= session_epoch;
    end
  end

  // header read
  assign hr_valid = tx_run && header_read_gray != header_write_gray_link;
  assign hr_hdr = header_hdr[header_read_ptr[HEADER_INDEX_BITS-1:0]];
  assign hr_beats = header_beats[header_read_ptr[HEADER_INDEX_BITS-1:0]];
  assign hr_epoch = header_epoch[header_read_ptr[HEADER_INDEX_BITS-1:0]];
  assign header_read_ptr_next = link_clear ? '0 : header_read_ptr + HEADER_PTR_BITS'(hr_pop);

  // an entry is released to the core side when its read is issued
  assign issue = reading && data_issue_ptr != data_write_ptr_link && 3'(buffer_count) + 3'(pending) < 3'(BUFFER_SLOTS);
  assign data_issue_ptr_next = link_clear ? '0 : data_issue_ptr + DATA_PTR_BITS'(issue);
  assign data_consume_ptr_next = link_clear ? '0 : data_consume_ptr + DATA_PTR_BITS'(dr_pop);

  always_ff @(posedge link_clk) begin
    header_read_ptr <= header_read_ptr_next;
    header_read_gray <= header_to_gray(header_read_ptr_next);
    data_issue_ptr <= data_issue_ptr_next;
    data_read_gray <= data_to_gray(data_issue_ptr_next);
    data_consume_ptr <= data_consume_ptr_next;
    data_write_ptr_link <= data_to_binary(data_write_gray_link);
    // a cycle behind the read issue, so every entry counted here has had its read issued
    dr_count <= data_write_ptr_link - data_consume_ptr_next;
  end

  always_ff @(posedge link_clk) begin
    if (issue) begin
      pending_epoch <= side_epoch[data_issue_ptr[DATA_INDEX_BITS-1:0]];
      pending_dwen <= side_dwen[data_issue_ptr[DATA_INDEX_BITS-1:0]];
    end
  end

  // three slots let reads be issued from registered state alone at one beat per cycle
  always_ff @(posedge link_clk) begin
    if (!link_rst_n || link_clear) begin
      pending <= 1'b0;
      buffer_count <= '0;
      buffer_write_slot <= '0;
      buffer_read_slot <= '0;
    end else begin
      pending <= issue;
      buffer_count <= buffer_count + 2'(pending) - 2'(dr_pop);
      if (pending) begin
        buffer_write_slot <= buffer_write_slot == 2'(BUFFER_SLOTS - 1) ? '0 : buffer_write_slot + 2'd1;
      end
      if (dr_pop) begin
        buffer_read_slot <= buffer_read_slot == 2'(BUFFER_SLOTS - 1) ? '0 : buffer_read_slot + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_SLOTS; slot++) begin : g_buffer
    logic slot_clk;
    logic [255:0] slot_data;
    logic [7:0] slot_dwen;
    logic [EPOCH_BITS-1:0] slot_epoch;

    ntb_clock_gate u_gate (
      .clk(link_clk),
      .enable(pending && buffer_write_slot == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= sram_read_data;
      slot_dwen <= pending_dwen;
      slot_epoch <= pending_epoch;
    end

    assign buffer_data[slot] = slot_data;
    assign buffer_dwen[slot] = slot_dwen;
    assign buffer_epoch[slot] = slot_epoch;
  end

  always_comb begin
    case (buffer_read_slot)
      2'd1: begin
        dr_data = buffer_data[1];
        dr_dwen = buffer_dwen[1];
        dr_epoch = buffer_epoch[1];
      end
      2'd2: begin
        dr_data = buffer_data[2];
        dr_dwen = buffer_dwen[2];
        dr_epoch = buffer_epoch[2];
      end
      default: begin
        dr_data = buffer_data[0];
        dr_dwen = buffer_dwen[0];
        dr_epoch = buffer_epoch[0];
      end
    endcase
  end

  assign dr_valid = buffer_count != '0;

  // overflow and underflow
  // A write offered while the FIFO is stopped is dropped by design, so only a write into a full FIFO fails.
  assert property (@(posedge core_clk) disable iff (!core_reset_seen || core_rst_n !== 1'b1)
    !data_write || data_write_ptr - data_read_ptr_core < DATA_PTR_BITS'(DATA_FIFO_DEPTH));
  assert property (@(posedge core_clk) disable iff (!core_reset_seen || core_rst_n !== 1'b1)
    !header_write || header_write_ptr - header_read_ptr_core < HEADER_PTR_BITS'(HEADER_FIFO_DEPTH));
  assert property (@(posedge link_clk) disable iff (!link_reset_seen || link_rst_n !== 1'b1) !hr_pop || hr_valid);
  assert property (@(posedge link_clk) disable iff (!link_reset_seen || link_rst_n !== 1'b1) !dr_pop || dr_valid);
  assert property (@(posedge link_clk) disable iff (!link_reset_seen || link_rst_n !== 1'b1)
    3'(buffer_count) + 3'(pending) <= 3'(BUFFER_SLOTS));

endmodule
