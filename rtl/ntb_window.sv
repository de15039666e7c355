module ntb_window
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n_sync,
  input  logic                    reset_seen,

  input  logic [5:0]              cfg_window_log2,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [255:0]            in_data,
  input  logic [31:0]             in_be,
  input  logic [ADDR_BITS-1:0]    in_addr,
  input  logic [DESC_ID_BITS-1:0] in_id,
  input  logic                    in_eod,
  input  logic                    in_second,
  input  logic [6:0]              in_index,

  output logic                    tr_valid,
  input  logic                    tr_ready,
  output logic [255:0]            tr_data,
  output logic [31:0]             tr_be,
  output logic [ADDR_BITS-1:0]    tr_local_addr,
  output logic [ADDR_BITS-1:0]    tr_addr,
  output logic [DESC_ID_BITS-1:0] tr_id,
  output logic                    tr_eod,
  output logic                    tr_second,
  output logic                    tr_miss,
  output logic                    tr_limit,

  input  logic                    tbl_req,
  input  logic                    tbl_write,
  input  logic [6:0]              tbl_index,
  input  logic [63:0]             tbl_wdata,
  output logic                    tbl_done,
  output logic [63:0]             tbl_rdata
);

  localparam int BEAT_BITS = 256 + 32 + ADDR_BITS + DESC_ID_BITS + 2;
  localparam int OFFSET_TOP = 40;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_RELEASE
  } table_state_t;

  logic [OFFSET_TOP-1:6]   offset_mask_q;
  logic [OFFSET_TOP-1:6]   line_offset;
  logic                    lookup_request;
  logic                    lookup_fire;
  logic                    table_fire;
  logic                    table_waited_q;
  table_state_t            table_state_q;
  logic                    table_read_q;
  logic [WINDOWS-1:0]      entry_valid_q;
  logic [63:0]             table_entry;

  logic                    lookup_valid_q;
  logic                    lookup_fresh_q;
  logic [BEAT_BITS-1:0]    lookup_beat_q;
  logic [OFFSET_TOP-1:6]   lookup_offset_q;
  logic                    lookup_offset_small_q;
  logic [6:0]              lookup_index_q;
  logic                    lookup_move;

  logic                    fresh_miss;
  logic [ADDR_BITS-1:6]    line_base_q;
  logic [14:0]             line_limit_q;
  logic                    line_miss_q;

  logic                    read_valid_q;
  logic [BEAT_BITS-1:0]    read_beat_q;
  logic [OFFSET_TOP-1:6]   read_offset_q;
  logic                    read_offset_small_q;
  logic [ADDR_BITS-1:6]    read_base_q;
  logic [14:0]             read_limit_q;
  logic                    read_miss_q;
  logic                    read_limit_ok;
  logic                    read_move;
  logic [ADDR_BITS-1:6]    read_partner;

  logic [255:0]            read_data;
  logic [31:0]             read_be;
  logic [ADDR_BITS-1:0]    read_addr;
  logic [DESC_ID_BITS-1:0] read_id;
  logic                    read_eod;
  logic                    read_second;

  // window offset mask
  // cfg_window_log2 is quasi-static, so the mask by it is registered. The ingress forms the window index. The
  // register file holds the window at 2^40 or below, so no offset bit lies above bit 39.
  always_ff @(posedge clk) begin
    for (int b = 6; b < OFFSET_TOP; b++) begin
      offset_mask_q[b] <= (6'(b) < cfg_window_log2);
    end
  end

  assign line_offset = in_addr[OFFSET_TOP-1:6] & offset_mask_q;

  // table port
  // The table is read for every first beat on offer, whether or not it moves on, so that no ready reaches the
  // macro pins. A register access takes a cycle without a first beat on offer, or a stalled one after one cycle
  // of waiting, and holds the first beat back in that cycle.
  assign lookup_request = in_valid & !in_second;
  assign table_fire = (table_state_q == TABLE_IDLE) & tbl_req & (!lookup_request | table_waited_q);
  assign lookup_fire = lookup_request & in_ready;

  ntb_sram_window u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (lookup_request | table_fire),
    .we_in   (table_fire & tbl_write),
    .addr_in (table_fire ? tbl_index : in_index),
    .wd_in   (tbl_wdata),
    .rd_out  (table_entry)
  );

  // register access sequence
  // tbl_req must be seen low once after tbl_done before the next access starts.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      table_state_q <= TABLE_IDLE;
      table_read_q <= 1'b0;
      table_waited_q <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= 1'b0;
      table_waited_q <= (table_state_q == TABLE_IDLE) & tbl_req & !table_fire;
      case (table_state_q)
        TABLE_IDLE: begin
          if (table_fire) begin
            table_state_q <= TABLE_ACCESS;
            table_read_q <= !tbl_write;
          end
        end
        TABLE_ACCESS: begin
          table_state_q <= TABLE_RELEASE;
          tbl_done <= 1'b1;
        end
        default: begin
          if (!tbl_req) begin
            table_state_q <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((table_state_q == TABLE_ACCESS) && table_read_q) begin
      tbl_rdata <= {entry_valid_q[tbl_index] & table_entry[63], table_entry[62:0]};
    end
  end

  // entry valid bits
  // The table keeps its contents over a core reset, so validity is held in flops that the reset clears.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid_q <= '0;
    end else if (table_fire && tbl_write) begin
      entry_valid_q[tbl_index] <= tbl_wdata[63];
    end
  end

  // c2 lookup stage
  assign lookup_move = lookup_valid_q & (!read_valid_q | read_move);
  assign in_ready = (!lookup_valid_q | lookup_move) & !(table_fire & lookup_request);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      lookup_valid_q <= 1'b0;
      lookup_fresh_q <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        lookup_valid_q <= 1'b1;
      end else if (lookup_move) begin
        lookup_valid_q <= 1'b0;
      end
      lookup_fresh_q <= lookup_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      lookup_beat_q <= {in_data, in_be, in_addr, in_id, in_eod, in_second};
    end
    if (lookup_fire) begin
      lookup_offset_q <= line_offset;
      lookup_offset_small_q <= (line_offset[OFFSET_TOP-1:27] == '0);
      lookup_index_q <= in_index;
    end
  end

  // c3a table data register
  // The table's read data goes straight into the read stage, so the access falls in a cycle of its own and the
  // add and the limit compare in the next. The data is valid only in the cycle after the read, so the line's
  // base, limit and miss flag are also kept for the second beat and for a first beat that has to wait. No
  // table write can fall between the read and this cycle, so the valid bit read here belongs to the same entry.
  assign fresh_miss = !entry_valid_q[lookup_index_q];

  always_ff @(posedge clk) begin
    if (lookup_fresh_q) begin
      line_base_q <= table_entry[ADDR_BITS-1:6];
      line_limit_q <= table_entry[62:48];
      line_miss_q <= fresh_miss;
    end
  end

  assign read_move = read_valid_q & (!tr_valid | tr_ready);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_valid_q <= 1'b0;
    end else if (lookup_move) begin
      read_valid_q <= 1'b1;
    end else if (read_move) begin
      read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_move) begin
      read_beat_q <= lookup_beat_q;
      read_offset_q <= lookup_offset_q;
      read_offset_small_q <= lookup_offset_small_q;
      read_base_q <= lookup_fresh_q ? table_entry[ADDR_BITS-1:6] : line_base_q;
      read_limit_q <= lookup_fresh_q ? table_entry[62:48] : line_limit_q;
      read_miss_q <= lookup_fresh_q ? fresh_miss : line_miss_q;
    end
  end

  assign {read_data, read_be, read_addr, read_id, read_eod, read_second} = read_beat_q;

  // c3b base add and limit compare into the translated beat
  // The register file holds the window at 2^40 or below, so the base's upper byte only takes the carry.
  assign read_partner = read_base_q + (ADDR_BITS - 6)'(read_offset_q);
  assign read_limit_ok = (read_limit_q == '0) | (read_offset_small_q & (read_offset_q[26:12] < read_limit_q));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tr_valid <= 1'b0;
    end else if (read_move) begin
      tr_valid <= 1'b1;
    end else if (tr_ready) begin
      tr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_move) begin
      tr_data <= read_data;
      tr_be <= read_be;
      tr_local_addr <= read_addr;
      tr_addr <= {read_partner, read_addr[5:0]};
      tr_id <= read_id;
      tr_eod <= read_eod;
      tr_second <= read_second;
      tr_miss <= read_miss_q;
      tr_limit <= !read_miss_q & !read_limit_ok;
    end
  end

  // assertions
  lookup_wins_table : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(lookup_fire && table_fire));

endmodule
