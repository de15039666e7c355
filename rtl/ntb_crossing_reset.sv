module ntb_crossing_reset #(
  parameter bit LINK_FINISH = 1'b0
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic link_clk,
  input  logic link_rst_n,

  // core side
  input  logic clear_req,
  output logic clear_pointers,
  output logic core_running,
  output logic core_running_next,
  output logic core_hold_next,

  // link side
  input  logic link_idle,
  output logic link_clear,
  output logic link_running,
  output logic link_reading,
  output logic link_starting
);

  // Link side state, read by the core side through a synchronizer. The sequence is 00 01 11 10 00 where the link
  // side finishes its transfer before it stops (LINK_FINISH), else 00 01 11 01, so one bit changes at a time.
  // A link reset goes from 11 to 00 at once. Read for a cycle as 01 or 10, that step still ends in STOP, as 00 does,
  // at most two cycles after the settle wait, and a pass through CLEAR there moves no entry.
  localparam logic [1:0] LINK_IDLE = 2'b00;
  localparam logic [1:0] LINK_STOPPED = 2'b01;
  localparam logic [1:0] LINK_RUN = 2'b11;
  localparam logic [1:0] LINK_STOPPING = 2'b10;

  typedef enum logic [2:0] {
    CORE_STOP,
    CORE_CLEAR,
    CORE_HOLD,
    CORE_START,
    CORE_RUN
  } core_state_t;

  // Each level of core_run is held for SETTLE_CYCLES, unless a core reset drops it, and the core side acts on the
  // link state only after that. A link state older than the link side's answer to the last change would otherwise
  // start or stop the core side on a level that the link side has already left. The answer takes at most four
  // link_clk and three core_clk cycles (6.5 ns at 1.2 GHz).
  localparam int SETTLE_CYCLES = 12;

  // crossing registers
  logic core_run;
  logic [1:0] link_state;

  // core side
  core_state_t core_state;
  core_state_t core_state_next;
  logic [1:0] link_state_core;
  logic run_change;
  logic [3:0] settle_count;
  logic settled;

  ntb_sync_bus #(
    .WIDTH(2)
  ) u_link_state_sync (
    .clk(core_clk),
    .async_in(link_state),
    .sync_out(link_state_core)
  );

  // core_run follows the state a cycle later
  assign run_change = core_run != (core_state == CORE_START || core_state == CORE_RUN);
  assign settled = settle_count == '0 && !run_change;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_STOP: begin
        if (settled && link_state_core == LINK_STOPPED) begin
          core_state_next = CORE_CLEAR;
        end
      end
      CORE_CLEAR: begin
        core_state_next = CORE_HOLD;
      end
      CORE_HOLD: begin
        if (link_state_core != LINK_STOPPED) begin
          core_state_next = CORE_STOP;
        end else if (!clear_req) begin
          core_state_next = CORE_START;
        end
      end
      CORE_START: begin
        if (!settled) begin
          core_state_next = CORE_START;
        end else if (link_state_core == LINK_RUN) begin
          core_state_next = CORE_RUN;
        end else if (link_state_core != LINK_STOPPED) begin
          core_state_next = CORE_STOP;
        end
      end
      CORE_RUN: begin
        if (clear_req || link_state_core != LINK_RUN) begin
          core_state_next = CORE_STOP;
        end
      end
      default: begin
        core_state_next = CORE_STOP;
      end
    endcase
  end

  // core_run rises a cycle after START, so the cleared core side pointers reach the link side first
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_STOP;
      core_run <= 1'b0;
      settle_count <= 4'(SETTLE_CYCLES);
    end else begin
      core_state <= core_state_next;
      core_run <= core_state == CORE_START || core_state == CORE_RUN;
      if (run_change) begin
        settle_count <= 4'(SETTLE_CYCLES);
      end else if (settle_count != '0) begin
        settle_count <= settle_count - 1'b1;
      end
    end
  end

  // The core side's pointers also clear while the link side is idle, which moves no entry and clears its own
  // pointers there, so both are known before the first reset ends.
  assign clear_pointers = core_state == CORE_STOP && (link_state_core == LINK_STOPPED || link_state_core == LINK_IDLE);
  assign core_running = core_state == CORE_RUN;
  assign core_running_next = core_state_next == CORE_RUN;
  assign core_hold_next = core_state_next == CORE_HOLD;

  // link side
  logic core_run_link;

  ntb_sync_bit u_core_run_sync (
    .clk(link_clk),
    .async_in(core_run),
    .sync_out(core_run_link)
  );

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      link_state <= LINK_IDLE;
    end else begin
      case (link_state)
        LINK_STOPPED: begin
          if (core_run_link) begin
            link_state <= LINK_RUN;
          end
        end
        LINK_RUN: begin
          if (!core_run_link) begin
            link_state <= LINK_FINISH ? LINK_STOPPING : LINK_STOPPED;
          end
        end
        LINK_STOPPING: begin
          if (link_idle) begin
            link_state <= LINK_IDLE;
          end
        end
        default: begin
          if (!core_run_link) begin
            link_state <= LINK_STOPPED;
          end
        end
      endcase
    end
  end

  // a side that finishes its transfer clears its pointers only once it is idle again
  assign link_clear = !core_run_link && (link_state == LINK_IDLE || (!LINK_FINISH && link_state == LINK_RUN));
  assign link_running = link_state == LINK_RUN;
  assign link_reading = link_state == LINK_RUN || link_state == LINK_STOPPING;
  assign link_starting = link_state == LINK_STOPPED && core_run_link;

endmodule
