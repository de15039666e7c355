module ntb_ingress
  import ntb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    rst_n_next,
  input  logic                    reset_seen,

  input  logic                    cw_valid,
  output logic                    cw_ready,
  input  logic [255:0]            cw_data,
  input  logic [31:0]             cw_be,
  input  logic [ADDR_BITS-1:0]    cw_addr,
  input  logic [DESC_ID_BITS-1:0] cw_id,
  input  logic                    cw_eod,

  input  logic                    cfg_enable,
  input  logic                    ingress_hold,
  input  logic [5:0]              cfg_window_log2,

  output logic                    in_valid,
  input  logic                    in_ready,
  output logic [255:0]            in_data,
  output logic [31:0]             in_be,
  output logic [ADDR_BITS-1:0]    in_addr,
  output logic [DESC_ID_BITS-1:0] in_id,
  output logic                    in_eod,
  output logic                    in_second,
  output logic [6:0]              in_index,

  output logic                    ev_line,
  output logic                    ev_id_sequence
);

  localparam int BEAT_BITS = 256 + 32 + ADDR_BITS + DESC_ID_BITS + 1;
  localparam int LOG2_MIN = 12;
  localparam int LOG2_MAX = 40;
  localparam int LOG2_VALUES = LOG2_MAX - LOG2_MIN + 1;

  typedef logic [BEAT_BITS-1:0] beat_t;

  logic                    ready_q;
  logic                    taken_q;
  logic                    offered_q;
  beat_t                   port_q;
  logic                    port_valid;
  beat_t                   slot0_q;
  beat_t                   slot1_q;
  logic [1:0]              count_q;
  logic                    head_in_port_q;
  logic [1:0]              count_next;
  logic                    pop;
  logic                    push;
  logic                    ready_next;
  beat_t                   out_beat;
  logic [DESC_ID_BITS-1:0] expected_id_q;
  logic                    popped_q;
  logic [DESC_ID_BITS-1:0] popped_id_q;
  logic                    popped_eod_q;
  logic                    popped_second_q;
  logic [LOG2_VALUES-1:0]  window_select_q;
  logic [6:0]              port_index;
  logic [6:0]              slot_index;

  // port registers
  // Nothing but a register may follow a cw_ pin, so the beat and cw_valid are taken unqualified and the
  // handshake is formed from the registered copy of cw_ready one cycle later.
  always_ff @(posedge clk) begin
    offered_q <= cw_valid;
    port_q <= {cw_data, cw_be, cw_addr, cw_id, cw_eod};
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= cw_ready;
    end
  end

  assign port_valid = offered_q & taken_q;

  assign cw_ready = ready_q;

  // skid buffer
  // The port register is read directly while the buffer is empty, so two entries keep one beat per cycle
  // with a registered cw_ready.
  assign out_beat = (count_q == 2'd0) ? port_q : slot0_q;
  assign in_valid = (count_q != 2'd0) | port_valid;
  assign pop = in_valid & in_ready;
  assign push = port_valid & ((count_q != 2'd0) | !in_ready);

  always_comb begin
    count_next = count_q;
    if (push && !pop) begin
      count_next = count_q + 2'd1;
    end
    if (pop && !push && (count_q != 2'd0)) begin
      count_next = count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count_q <= 2'd0;
      head_in_port_q <= 1'b1;
    end else begin
      count_q <= count_next;
      head_in_port_q <= (count_next == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (count_q == 2'd0) begin
      slot0_q <= port_q;
    end else if (count_q == 2'd1) begin
      if (pop) begin
        slot0_q <= port_q;
      end
      slot1_q <= port_q;
    end else if (pop) begin
      slot0_q <= slot1_q;
      slot1_q <= port_q;
    end
  end

  // registered ready
  // rst_n_next is the reset of the next cycle, so cw_ready is already low in the first cycle of a reset.
  // A beat offered while cw_ready is 1 reaches the buffer two edges later, so cw_ready may stay up only while
  // the buffer holds at most one beat including the one that may be taken in this cycle.
  assign ready_next = ({1'b0, count_next} + {2'b00, cw_ready}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next & cfg_enable & !ingress_hold & rst_n_next;
    end
  end

  assign {in_data, in_be, in_addr, in_id, in_eod} = out_beat;
  assign in_second = in_addr[5];

  // window index
  // The index is formed from the port register and from the buffer head side by side and selected by a copy of
  // count_q = 0 of its own, because the count also selects the 350 bits of the beat and its buffer tree would
  // otherwise lie before the table's address pins. cfg_window_log2 is quasi-static, so the shift by it is
  // replaced by a registered one-hot select.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LOG2_VALUES; k++) begin
      window_select_q[k] <= (cfg_window_log2 == 6'(LOG2_MIN + k));
    end
  end

  function automatic logic [6:0] index_of(input beat_t beat, input logic [LOG2_VALUES-1:0] select);
    logic [ADDR_BITS-1:0] address;
    logic [6:0]           index;
    address = beat[DESC_ID_BITS + 1 +: ADDR_BITS];
    for (int j = 0; j < 7; j++) begin
      index[j] = |(select & address[LOG2_MIN + j +: LOG2_VALUES]);
    end
    return index;
  endfunction

  assign port_index = index_of(port_q, window_select_q);
  assign slot_index = index_of(slot0_q, window_select_q);
  assign in_index = head_in_port_q ? port_index : slot_index;

  // descriptor id sequence
  // The check runs a cycle behind the handshake, off registered copies, to keep it out of the ready path.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      popped_q <= 1'b0;
    end else begin
      popped_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    popped_id_q <= in_id;
    popped_eod_q <= in_eod;
    popped_second_q <= in_second;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      expected_id_q <= '0;
      ev_line <= 1'b0;
      ev_id_sequence <= 1'b0;
    end else begin
      if (popped_q && popped_eod_q) begin
        expected_id_q <= expected_id_q + 1'b1;
      end
      ev_line <= popped_q & popped_second_q;
      ev_id_sequence <= popped_q & (popped_id_q != expected_id_q);
    end
  end

  // assertions
  skid_no_overflow : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(push && !pop && (count_q == 2'd2)));

  index_select_follows_count : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    head_in_port_q == (count_q == 2'd0));

  eod_on_second_beat : assert property (@(posedge clk) disable iff (!reset_seen || rst_n_sync !== 1'b1)
    !(in_valid && in_eod) || in_second);

endmodule
