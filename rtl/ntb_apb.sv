module ntb_apb (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_rst_next,

  // register port
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  // request to the register file, address and data held while reg_req is high
  output logic reg_req,
  output logic reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic reg_error,
  input  logic reg_alive,
  input  logic reg_irq
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT_FREE,
    APB_WAIT_ACK,
    APB_RESPOND
  } apb_state_t;

  apb_state_t state;
  logic ready;
  logic ack_apb;
  logic alive_apb;
  logic irq_apb;

  ntb_sync_bit u_ack_sync (
    .clk(apb_clk),
    .async_in(reg_ack),
    .sync_out(ack_apb)
  );

  ntb_sync_bit u_alive_sync (
    .clk(apb_clk),
    .async_in(reg_alive),
    .sync_out(alive_apb)
  );

  ntb_sync_bit u_irq_sync (
    .clk(apb_clk),
    .async_in(reg_irq),
    .sync_out(irq_apb)
  );

  // held address and data
  always_ff @(posedge apb_clk) begin
    if (state == APB_IDLE && apb_psel && !apb_penable) begin
      reg_write <= apb_pwrite;
      reg_address <= apb_paddr;
      reg_wdata <= apb_pwdata;
    end
  end

  // four-phase request
  // An access while the core domain is in reset ends with an error, and so does an access phase whose
  // setup phase came before an APB reset.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= APB_IDLE;
      reg_req <= 1'b0;
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (state)
        APB_IDLE: begin
          if (apb_psel) begin
            if (!alive_apb || apb_penable) begin
              state <= APB_RESPOND;
              ready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (ack_apb) begin
              state <= APB_WAIT_FREE;
            end else begin
              state <= APB_WAIT_ACK;
              reg_req <= 1'b1;
            end
          end
        end
        APB_WAIT_FREE: begin
          if (!alive_apb) begin
            state <= APB_RESPOND;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (!ack_apb) begin
            state <= APB_WAIT_ACK;
            reg_req <= 1'b1;
          end
        end
        APB_WAIT_ACK: begin
          if (ack_apb) begin
            state <= APB_RESPOND;
            reg_req <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= reg_error;
            apb_prdata <= reg_rdata;
          end else if (!alive_apb) begin
            state <= APB_RESPOND;
            reg_req <= 1'b0;
            ready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end
        end
        default: begin
          state <= APB_IDLE;
          ready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase
      if (!apb_rst_next) begin
        ready <= 1'b0;
      end
    end
  end

  // ready clears with the reset of the next cycle, so no access completes in the first cycle of a reset
  assign apb_pready = ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_apb;
    end
  end

endmodule
