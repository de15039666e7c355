module ntb_regs
  import ntb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reset_seen,

  // request from the APB interface, address and data held while reg_req is high
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,
  output logic reg_alive,
  output logic reg_irq,

  // events
  input  logic ev_line,
  input  logic ev_write,
  input  logic ev_flush,
  input  logic ev_done,
  input  logic ev_stale,
  input  logic ev_timeout,
  input  logic ev_link_drop,
  input  logic ev_window_miss,
  input  logic ev_limit,
  input  logic ev_cpl_error,
  input  logic ev_unexpected,
  input  logic ev_malformed,
  input  logic ev_id_sequence,

  // status
  input  logic st_link_up,
  input  logic st_replay,
  input  logic st_quiet,
  input  logic st_idle,
  input  logic [EPOCH_BITS-1:0] st_epoch,
  input  logic [STORE_POS_BITS-1:0] st_store_count,
  input  logic [31:0] st_flush_data,
  input  logic store_empty,

  // configuration
  output logic cfg_enable,
  output logic [5:0] cfg_window_log2,
  output logic [ADDR_BITS-1:2] cfg_flush_addr,
  output logic [15:0] cfg_requester_id,
  output logic [15:0] cfg_cpl_timeout,
  output logic cfg_no_snoop,
  output logic cfg_join_off,
  output logic [2:0] cfg_tc_in_use,

  // window table access
  output logic tbl_req,
  output logic tbl_write,
  output logic [6:0] tbl_index,
  output logic [63:0] tbl_wdata,
  input  logic tbl_done,
  input  logic [63:0] tbl_rdata
);

  // register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WINDOW_SIZE = 12'h008;
  localparam logic [11:0] ADDR_FLUSH_ADDR_LO = 12'h00C;
  localparam logic [11:0] ADDR_FLUSH_ADDR_HI = 12'h010;
  localparam logic [11:0] ADDR_REQUESTER_ID = 12'h014;
  localparam logic [11:0] ADDR_CPL_TIMEOUT = 12'h018;
  localparam logic [11:0] ADDR_TABLE_INDEX = 12'h020;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h024;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h028;
  localparam logic [11:0] ADDR_TABLE_CMD = 12'h02C;
  localparam logic [11:0] ADDR_ERROR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h034;
  localparam logic [11:0] ADDR_FLUSH_DATA = 12'h038;
  localparam logic [11:0] ADDR_LINES = 12'h040;
  localparam logic [11:0] ADDR_WRITES = 12'h044;
  localparam logic [11:0] ADDR_FLUSHES = 12'h048;
  localparam logic [11:0] ADDR_DONE = 12'h04C;
  localparam logic [11:0] ADDR_STALE = 12'h050;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h054;
  localparam logic [11:0] ADDR_LINK_DROPS = 12'h058;

  localparam int COUNTERS = 7;
  localparam logic [5:0] LOG2_MIN = 6'd12;
  localparam logic [5:0] LOG2_MAX = 6'd40;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TABLE,
    ACCESS_DONE
  } access_state_t;

  access_state_t state;
  logic req_core;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic write_strobe;
  logic read_strobe;
  logic mapped;
  logic [31:0] read_value;

  // registers
  logic ctrl_enable;
  logic ctrl_irq_enable;
  logic ctrl_no_snoop;
  logic ctrl_join_off;
  logic [2:0] ctrl_traffic_class;
  logic [2:0] tc_in_use;
  logic [5:0] window_log2;
  logic [31:2] flush_addr_low;
  logic [15:0] flush_addr_high;
  logic [15:0] requester_id;
  logic [15:0] cpl_timeout;
  logic [6:0] table_index;
  logic [31:0] table_data_low;
  logic [31:0] table_data_high;
  logic [7:0] error_status;
  logic [7:0] irq_mask;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic [7:0] error_event;

  ntb_sync_bit u_req_sync (
    .clk(core_clk),
    .async_in(reg_req),
    .sync_out(req_core)
  );

  // a request still high from before a core reset is not served; reg_alive rises once it is low
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_alive <= 1'b0;
    end else if (!req_core) begin
      reg_alive <= 1'b1;
    end
  end

  // access sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= ACCESS_IDLE;
      reg_ack <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (reg_alive && req_core) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (write_strobe && access_address == ADDR_TABLE_CMD
              && (access_wdata == 32'd1 || access_wdata == 32'd2)) begin
            state <= ACCESS_TABLE;
            tbl_req <= 1'b1;
          end else begin
            state <= ACCESS_DONE;
            reg_ack <= 1'b1;
          end
        end
        ACCESS_TABLE: begin
          if (tbl_done) begin
            state <= ACCESS_DONE;
            tbl_req <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        default: begin
          if (!req_core) begin
            state <= ACCESS_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // held request fields are stable while req_core is high
  always_ff @(posedge core_clk) begin
    if (state == ACCESS_IDLE) begin
      access_write <= reg_write;
      access_address <= reg_address;
      access_wdata <= reg_wdata;
    end
  end

  assign write_strobe = state == ACCESS_DECODE && access_write;
  assign read_strobe = state == ACCESS_DECODE && !access_write;

  always_ff @(posedge core_clk) begin
    if (state == ACCESS_DECODE) begin
      reg_error <= !mapped;
      reg_rdata <= read_strobe && mapped ? read_value : '0;
    end
  end

  // table access
  always_ff @(posedge core_clk) begin
    if (write_strobe && access_address == ADDR_TABLE_CMD) begin
      tbl_write <= access_wdata == 32'd1;
      tbl_index <= table_index;
      tbl_wdata <= {table_data_high, table_data_low};
    end
  end

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_irq_enable <= 1'b0;
      ctrl_no_snoop <= 1'b0;
      ctrl_join_off <= 1'b0;
      ctrl_traffic_class <= 3'd0;
      window_log2 <= LOG2_MIN;
      flush_addr_low <= '0;
      flush_addr_high <= '0;
      requester_id <= '0;
      cpl_timeout <= CPL_TIMEOUT_RESET;
      table_index <= '0;
      table_data_low <= '0;
      table_data_high <= '0;
      irq_mask <= '0;
    end else if (state == ACCESS_TABLE && tbl_done && !tbl_write) begin
      table_data_low <= tbl_rdata[31:0];
      table_data_high <= tbl_rdata[63:32];
    end else if (write_strobe) begin
      case (access_address)
        ADDR_CTRL: begin
          ctrl_enable <= access_wdata[0];
          ctrl_irq_enable <= access_wdata[1];
          ctrl_no_snoop <= access_wdata[2];
          ctrl_join_off <= access_wdata[3];
          ctrl_traffic_class <= access_wdata[6:4];
        end
        ADDR_WINDOW_SIZE: begin
          if (access_wdata[5:0] < LOG2_MIN) begin
            window_log2 <= LOG2_MIN;
          end else if (access_wdata[5:0] > LOG2_MAX) begin
            window_log2 <= LOG2_MAX;
          end else begin
            window_log2 <= access_wdata[5:0];
          end
        end
        ADDR_FLUSH_ADDR_LO: begin
          flush_addr_low <= access_wdata[31:2];
        end
        ADDR_FLUSH_ADDR_HI: begin
          flush_addr_high <= access_wdata[15:0];
        end
        ADDR_REQUESTER_ID: begin
          requester_id <= access_wdata[15:0];
        end
        ADDR_CPL_TIMEOUT: begin
          cpl_timeout <= access_wdata[15:0];
        end
        ADDR_TABLE_INDEX: begin
          table_index <= access_wdata[6:0];
        end
        ADDR_TABLE_DATA_LO: begin
          table_data_low <= access_wdata;
        end
        ADDR_TABLE_DATA_HI: begin
          table_data_high <= access_wdata;
        end
        ADDR_IRQ_MASK: begin
          irq_mask <= access_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // traffic class in use, taken over only while the store is empty
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tc_in_use <= 3'd0;
    end else if (store_empty) begin
      tc_in_use <= ctrl_traffic_class;
    end
  end

  // error status, an event in the cycle of its clear stays set
  assign error_event = {ev_id_sequence, ev_malformed, ev_unexpected, ev_stale,
                        ev_timeout, ev_cpl_error, ev_limit, ev_window_miss};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_status <= '0;
    end else if (write_strobe && access_address == ADDR_ERROR_STATUS) begin
      error_status <= (error_status & ~access_wdata[7:0]) | error_event;
    end else begin
      error_status <= error_status | error_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= ctrl_irq_enable && (error_status & irq_mask) != '0;
    end
  end

  // counters, in register order from LINES
  assign counter_event = {ev_link_drop, ev_timeout, ev_stale, ev_done, ev_flush, ev_write, ev_line};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    ntb_counter u_counter (
      .clk(core_clk),
      .rst_n_sync(core_rst_n),
      .reset_seen(reset_seen),
      .count(counter_event[index]),
      .value(counter[index])
    );
  end

  // read data
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (access_address)
      ADDR_CTRL: begin
        read_value = {25'd0, ctrl_traffic_class, ctrl_join_off, ctrl_no_snoop, ctrl_irq_enable, ctrl_enable};
      end
      ADDR_STATUS: begin
        read_value = {6'd0, st_store_count, 5'd0, st_epoch, 1'b0, tc_in_use, st_idle, st_quiet, st_replay, st_link_up};
      end
      ADDR_WINDOW_SIZE: begin
        read_value = {26'd0, window_log2};
      end
      ADDR_FLUSH_ADDR_LO: begin
        read_value = {flush_addr_low, 2'd0};
      end
      ADDR_FLUSH_ADDR_HI: begin
        read_value = {16'd0, flush_addr_high};
      end
      ADDR_REQUESTER_ID: begin
        read_value = {16'd0, requester_id};
      end
      ADDR_CPL_TIMEOUT: begin
        read_value = {16'd0, cpl_timeout};
      end
      ADDR_TABLE_INDEX: begin
        read_value = {25'd0, table_index};
      end
      ADDR_TABLE_DATA_LO: begin
        read_value = table_data_low;
      end
      ADDR_TABLE_DATA_HI: begin
        read_value = table_data_high;
      end
      ADDR_TABLE_CMD: begin
        read_value = '0;
      end
      ADDR_ERROR_STATUS: begin
        read_value = {24'd0, error_status};
      end
      ADDR_IRQ_MASK: begin
        read_value = {24'd0, irq_mask};
      end
      ADDR_FLUSH_DATA: begin
        read_value = st_flush_data;
      end
      ADDR_LINES: begin
        read_value = counter[0];
      end
      ADDR_WRITES: begin
        read_value = counter[1];
      end
      ADDR_FLUSHES: begin
        read_value = counter[2];
      end
      ADDR_DONE: begin
        read_value = counter[3];
      end
      ADDR_STALE: begin
        read_value = counter[4];
      end
      ADDR_TIMEOUTS: begin
        read_value = counter[5];
      end
      ADDR_LINK_DROPS: begin
        read_value = counter[6];
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // configuration outputs
  assign cfg_enable = ctrl_enable;
  assign cfg_window_log2 = window_log2;
  assign cfg_flush_addr = {flush_addr_high, flush_addr_low};
  assign cfg_requester_id = requester_id;
  assign cfg_cpl_timeout = cpl_timeout == '0 ? 16'd1 : cpl_timeout;
  assign cfg_no_snoop = ctrl_no_snoop;
  assign cfg_join_off = ctrl_join_off;
  assign cfg_tc_in_use = tc_in_use;

  // assertions
  tc_in_use_changes_when_empty : assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    (tc_in_use == $past(tc_in_use)) || $past(store_empty));

  tc_in_use_from_ctrl : assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    (tc_in_use == $past(tc_in_use)) || (tc_in_use == $past(ctrl_traffic_class)));

endmodule
