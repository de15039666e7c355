module ntb_window
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,

  input  logic [5:0]              cfg_window_log2,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [255:0]            in_data,
  input  logic [31:0]             in_be,
  input  logic [ADDR_BITS-1:0]    in_addr,
  input  logic [DESC_ID_BITS-1:0] in_id,
  input  logic                    in_eod,
  input  logic                    in_second,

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

  localparam int LOG2_MIN = 12;
  localparam int LOG2_MAX = 40;
  localparam int LOG2_VALUES = LOG2_MAX - LOG2_MIN + 1;
  localparam int BEAT_BITS = 256 + 32 + ADDR_BITS + DESC_ID_BITS + 2;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_RELEASE
  } table_state_t;

  logic [LOG2_VALUES-1:0]  window_select_q;
  logic [ADDR_BITS-1:6]    offset_mask_q;
  logic [6:0]              window_index;
  logic [ADDR_BITS-1:6]    line_offset;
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
  logic [ADDR_BITS-1:6]    lookup_offset_q;
  logic                    lookup_offset_small_q;
  logic [6:0]              lookup_index_q;
  logic                    fresh_entry_valid;
  logic                    lookup_move;

  logic [255:0]            lookup_data;
  logic [31:0]             lookup_be;
  logic [ADDR_BITS-1:0]    lookup_addr;
  logic [DESC_ID_BITS-1:0] lookup_id;
  logic                    lookup_eod;
  logic                    lookup_second;

  logic [ADDR_BITS-1:6]    fresh_partner;
  logic                    fresh_limit_ok;
  logic [ADDR_BITS-1:6]    line_partner_q;
  logic                    line_miss_q;
  logic                    line_limit_q;
  logic [ADDR_BITS-1:6]    partner;
  logic                    miss;
  logic                    limit;

  // window size decode
  // cfg_window_log2 is quasi-static, so the shift by it is replaced by a registered one-hot select and mask.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOG2_VALUES; k++) begin
      window_select_q[k] <= (cfg_window_log2 == 6'(LOG2_MIN + k));
    end
    for (int b = 6; b < ADDR_BITS; b++) begin
      offset_mask_q[b] <= (6'(b) < cfg_window_log2);
    end
  end

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      window_index[j] = |(window_select_q & in_addr[LOG2_MIN + j +: LOG2_VALUES]);
    end
  end

  assign line_offset = in_addr[ADDR_BITS-1:6] & offset_mask_q;

  // table port
  // The table is read for every first beat on offer, whether or not it moves on, so that no ready reaches the
  // macro pins. A register access takes a cycle without a first beat on offer, or a stalled one after one cycle
  // of waiting, and holds the first beat back in that cycle.
  assign lookup_request = in_valid & !in_second;
  assign table_fire = (table_state_q == TABLE_IDLE) & tbl_req & (!lookup_request | table_waited_q);
  assign lookup_fire = lookup_request & in_ready;

  ntb_sram_window u_table (
    .clk     (clk),
    .ce_in   (lookup_request | table_fire),
    .we_in   (table_fire & tbl_write),
    .addr_in (table_fire ? tbl_index : window_index),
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
  assign lookup_move = lookup_valid_q & (!tr_valid | tr_ready);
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
      lookup_offset_small_q <= (line_offset[ADDR_BITS-1:27] == '0);
      lookup_index_q <= window_index;
    end
  end

  assign {lookup_data, lookup_be, lookup_addr, lookup_id, lookup_eod, lookup_second} = lookup_beat_q;

  // c3 base add and limit check
  // The table data is valid only in the cycle after the read, so the result is kept for the second beat
  // and for a first beat that has to wait. No table write can fall between the read and this cycle, so the
  // valid bit read here belongs to the same entry.
  assign fresh_entry_valid = entry_valid_q[lookup_index_q];
  assign fresh_partner = table_entry[ADDR_BITS-1:6] + lookup_offset_q;
  assign fresh_limit_ok = (table_entry[62:48] == '0)
                        | (lookup_offset_small_q & (lookup_offset_q[26:12] < table_entry[62:48]));

  always_ff @(posedge clk) begin
    if (lookup_fresh_q) begin
      line_partner_q <= fresh_partner;
      line_miss_q <= !fresh_entry_valid;
      line_limit_q <= fresh_entry_valid & !fresh_limit_ok;
    end
  end

  assign partner = lookup_fresh_q ? fresh_partner : line_partner_q;
  assign miss = lookup_fresh_q ? !fresh_entry_valid : line_miss_q;
  assign limit = lookup_fresh_q ? (fresh_entry_valid & !fresh_limit_ok) : line_limit_q;

  // translated beat
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tr_valid <= 1'b0;
    end else if (lookup_move) begin
      tr_valid <= 1'b1;
    end else if (tr_ready) begin
      tr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_move) begin
      tr_data <= lookup_data;
      tr_be <= lookup_be;
      tr_local_addr <= lookup_addr;
      tr_addr <= {partner, lookup_addr[5:0]};
      tr_id <= lookup_id;
      tr_eod <= lookup_eod;
      tr_second <= lookup_second;
      tr_miss <= miss;
      tr_limit <= limit;
    end
  end

  // assertions
  lookup_wins_table : assert property (@(posedge clk) disable iff (rst_n_sync !== 1'b1)
    !(lookup_fire && table_fire));

endmodule
