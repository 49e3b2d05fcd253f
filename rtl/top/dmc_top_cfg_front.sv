// Register port front end on cfg_clk

module dmc_top_cfg_front (
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        core_up,

  // register port pins
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        cfg_irq,

  // crossing to the core domain
  output logic        cross_req,
  output logic        cross_we,
  output logic [15:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_REQ,
    FRONT_CUT,
    FRONT_DONE
  } front_state_t;

  front_state_t state;
  logic         ack_sync;
  logic         start;
  logic         raise;
  logic         take;
  logic         cut;
  logic         finish_cut;

  // synchronise the core acknowledge
  // It is never reset, so that it shows the core side's true state as soon as
  // the register port reset ends.
  dmc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_ack),
    .q     (ack_sync)
  );

  // synchronise the interrupt
  dmc_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (cfg_irq)
  );

  // decode the handshake steps
  assign start = (state == FRONT_IDLE) & cfg_req;
  assign raise = (state == FRONT_WAIT) & core_up & ~ack_sync;
  assign take = (state == FRONT_REQ) & core_up & ack_sync;
  assign cut = (state == FRONT_REQ) & ~core_up;
  assign finish_cut = (state == FRONT_CUT) & core_up;

  // step the transfer
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      state <= FRONT_IDLE;
    end else begin
      unique case (state)
        FRONT_IDLE: if (start) state <= FRONT_WAIT;
        FRONT_WAIT: if (raise) state <= FRONT_REQ;
        FRONT_REQ: begin
          if (cut) begin
            state <= FRONT_CUT;
          end else if (take) begin
            state <= FRONT_DONE;
          end
        end
        FRONT_CUT: if (finish_cut) state <= FRONT_DONE;
        FRONT_DONE: state <= FRONT_IDLE;
        default: state <= FRONT_IDLE;
      endcase
    end
  end

  // hold the request towards the core
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
    end else if (raise) begin
      cross_req <= 1'b1;
    end else if (take || cut) begin
      cross_req <= 1'b0;
    end
  end

  // Capture the transfer at its start and hold it until the next one.
  // These registers have no reset, so that a register port reset never
  // changes a value that the core side may be sampling.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      cross_we <= cfg_we;
      cross_addr <= cfg_addr;
      cross_wdata <= cfg_wdata;
    end
  end

  // return the response
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= take | finish_cut;
      if (take) begin
        cfg_rdata <= core_rdata;
        cfg_err <= core_err;
      end else if (finish_cut) begin
        cfg_rdata <= '0;
        cfg_err <= 1'b1;
      end
    end
  end

endmodule
