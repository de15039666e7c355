module ntb_epoch
  import ntb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  reset_seen,

  input  logic [15:0]           cfg_cpl_timeout,
  input  logic                  cfg_enable,

  input  logic                  lk_up,
  input  logic                  link_side_ready,
  input  logic                  timeout_drop,
  input  logic                  replay_busy,
  input  logic                  fifo_clear_ack,
  output logic                  fifo_clear_req,

  output logic [EPOCH_BITS-1:0] epoch,
  output logic                  link_drop,
  output logic                  replay_start,
  output logic                  ingress_hold,
  output logic                  quiet,
  output logic                  link_up_core,
  output logic                  age_tick,

  output logic                  st_replay,
  output logic                  ev_link_drop
);

  localparam int EPOCHS = 1 << EPOCH_BITS;

  // the quiet time lasts 17 ticks with the block enabled and the outbound FIFOs run, more than one time-out
  localparam int QUIET_BITS = 5;
  localparam logic [QUIET_BITS-1:0] QUIET_TICKS = 5'd17;

  // an epoch value stays retired for 17 ticks after the outbound FIFOs are cleared, more than one time-out
  localparam int RETIRE_BITS = 5;
  localparam logic [RETIRE_BITS-1:0] RETIRE_LIMIT = 5'd17;

  typedef enum logic [1:0] {
    STATE_DOWN,
    STATE_START,
    STATE_REPLAY,
    STATE_UP
  } state_t;

  state_t                state_q;
  logic                  lk_up_sync;
  logic                  drop;
  logic                  clear_done;
  logic [15:0]           tick_count_q;
  logic [QUIET_BITS-1:0] quiet_count_q;
  logic                  outbound_ran_q;
  logic [EPOCHS-1:0]     retired_q;
  logic [RETIRE_BITS-1:0]  retired_count_q [EPOCHS];

  // link state seen by the core
  // link_side_ready is already a core register of the outbound crossing, so only lk_up is synchronized.
  ntb_sync_bit u_sync_lk_up (
    .clk      (clk),
    .async_in (lk_up),
    .sync_out (lk_up_sync)
  );

  assign link_up_core = lk_up_sync & link_side_ready;

  // time-out ticks, one every CPL_TIMEOUT cycles, sixteen per time-out
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tick_count_q <= 16'd0;
      age_tick <= 1'b0;
    end else begin
      if ({1'b0, tick_count_q} + 17'd1 >= {1'b0, cfg_cpl_timeout}) begin
        tick_count_q <= 16'd0;
        age_tick <= 1'b1;
      end else begin
        tick_count_q <= tick_count_q + 16'd1;
        age_tick <= 1'b0;
      end
    end
  end

  // quiet time after core reset
  // The count starts once the outbound FIFOs run after the reset, because the link side first finishes the TLP
  // that it was presenting, and a flush read of the previous run held on lk_tx leaves only then. Ticks are
  // counted only while CTRL.ENABLE is set, because CPL_TIMEOUT returns to its reset value with the core and is
  // programmed again for the partner before the block is enabled.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      quiet <= 1'b1;
      quiet_count_q <= '0;
      outbound_ran_q <= 1'b0;
    end else begin
      if (link_side_ready) begin
        outbound_ran_q <= 1'b1;
      end
      if (quiet && outbound_ran_q && cfg_enable && age_tick) begin
        quiet_count_q <= quiet_count_q + 1'b1;
        if (quiet_count_q == QUIET_TICKS - 1'b1) begin
          quiet <= 1'b0;
        end
      end
    end
  end

  // drop and replay sequence
  // A drop advances the epoch at once, so that every outbound entry of the old epoch is discarded. Tags of
  // the new epoch are issued only by the replay, which waits until that value has been out of use for one
  // time-out.
  assign drop = (state_q != STATE_DOWN) & (!link_up_core | timeout_drop);
  assign clear_done = !fifo_clear_req & !fifo_clear_ack;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      state_q <= STATE_DOWN;
      epoch <= '0;
      link_drop <= 1'b0;
      replay_start <= 1'b0;
      fifo_clear_req <= 1'b0;
      ev_link_drop <= 1'b0;
    end else begin
      link_drop <= drop;
      ev_link_drop <= drop & !link_up_core;
      replay_start <= 1'b0;

      if (drop) begin
        state_q <= STATE_DOWN;
        epoch <= epoch + 1'b1;
      end else begin
        case (state_q)
          STATE_DOWN: begin
            if (link_up_core && clear_done && !retired_q[epoch]) begin
              state_q <= STATE_START;
              replay_start <= 1'b1;
            end
          end
          STATE_START: begin
            state_q <= STATE_REPLAY;
          end
          STATE_REPLAY: begin
            if (!replay_busy) begin
              state_q <= STATE_UP;
            end
          end
          default: begin
          end
        endcase
      end

      // four-phase clear of the outbound fifos
      if (drop) begin
        fifo_clear_req <= 1'b1;
      end else if (fifo_clear_ack) begin
        fifo_clear_req <= 1'b0;
      end
    end
  end

  // retired epoch values
  // The retire time is counted once the clear behind the drop has ended, because a flush read held on lk_tx at
  // the drop leaves with the old epoch only when the link side has finished it, before it stops.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      retired_q <= '0;
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        if (drop && (epoch == EPOCH_BITS'(e))) begin
          retired_q[e] <= 1'b1;
        end else if (age_tick && clear_done && (retired_count_q[e] == RETIRE_LIMIT - 1'b1)) begin
          retired_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < EPOCHS; e++) begin
      if (!rst_n_sync || (drop && (epoch == EPOCH_BITS'(e)))) begin
        retired_count_q[e] <= '0;
      end else if (age_tick && retired_q[e] && clear_done) begin
        retired_count_q[e] <= retired_count_q[e] + 1'b1;
      end
    end
  end

  assign ingress_hold = quiet | (state_q != STATE_UP);
  assign st_replay = (state_q == STATE_START) | (state_q == STATE_REPLAY);

  // assertions
  one_drop_per_event : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(link_drop && drop));

  quiet_ends_after_outbound_run : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    quiet || outbound_ran_q);

  replay_only_after_retire_time : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !replay_start || !retired_q[epoch]);

endmodule
