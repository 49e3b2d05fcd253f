// Register port target in the core domain

module dmc_top_csr_access
  import dmc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  // crossing from the register port front end
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [15:0] cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,
  output logic        core_err,

  // access to the register bank
  output logic        access_write,
  output logic        access_read,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] bank_rdata,
  input  logic        bank_err,
  input  logic        bank_counter,
  input  logic        bank_commit,
  input  logic        commit_done,
  input  logic        commit_refused
);

  localparam int WAIT_W = $clog2(COUNTER_WAIT_CYCLES + 1);

  typedef enum logic [2:0] {
    TARGET_IDLE,
    TARGET_DECODE,
    TARGET_COUNTER,
    TARGET_COMMIT,
    TARGET_ACK
  } target_state_t;

  target_state_t     state;
  logic              req_sync;
  logic              we;
  logic [WAIT_W-1:0] wait_count;
  logic              start;
  logic              respond_now;
  logic              counter_ready;
  logic              commit_answer;
  logic              finish;
  logic              dropped;
  logic              abandon;

  // synchronise the request
  dmc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // decode the steps
  assign start = (state == TARGET_IDLE) & req_sync;
  assign respond_now = (state == TARGET_DECODE) & ~(bank_counter & ~we) & ~(bank_commit & we);
  assign counter_ready = (state == TARGET_COUNTER) & (wait_count == '0);
  assign commit_answer = (state == TARGET_COMMIT) & (commit_done | commit_refused);
  assign finish = respond_now | counter_ready | commit_answer;
  assign abandon = dropped | ~req_sync;

  // A request that falls before its answer was cut by a register port reset.
  // Finish the access without an acknowledge, so that a new request is never
  // answered with the old response.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else if (start) begin
      dropped <= 1'b0;
    end else if (!req_sync) begin
      dropped <= 1'b1;
    end
  end

  // step the access
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= TARGET_IDLE;
    end else begin
      unique case (state)
        TARGET_IDLE: if (start) state <= TARGET_DECODE;
        TARGET_DECODE, TARGET_COUNTER, TARGET_COMMIT: begin
          if (finish && abandon) begin
            state <= TARGET_IDLE;
          end else if (finish) begin
            state <= TARGET_ACK;
          end else if (state == TARGET_DECODE && we) begin
            state <= TARGET_COMMIT;
          end else if (state == TARGET_DECODE) begin
            state <= TARGET_COUNTER;
          end
        end
        TARGET_ACK: if (!req_sync) state <= TARGET_IDLE;
        default: state <= TARGET_IDLE;
      endcase
    end
  end

  // count the wait for a port counter
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state == TARGET_DECODE) begin
      wait_count <= WAIT_W'(COUNTER_WAIT_CYCLES);
    end else if (wait_count != '0) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // capture the held transfer once the request is seen
  always_ff @(posedge core_clk) begin
    if (start) begin
      we <= cross_we;
      access_addr <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  assign access_write = (state == TARGET_DECODE) & we;
  assign access_read = (state == TARGET_DECODE) & ~we;

  // Load the response before the acknowledge rises and hold it to the next
  // transfer. No reset, so that a core reset never changes it while the front
  // end may be sampling it.
  always_ff @(posedge core_clk) begin
    if (respond_now) begin
      core_rdata <= we ? '0 : bank_rdata;
      core_err <= bank_err;
    end else if (counter_ready) begin
      core_rdata <= bank_rdata;
      core_err <= 1'b0;
    end else if (commit_answer) begin
      core_rdata <= '0;
      core_err <= commit_refused;
    end
  end

  // raise the acknowledge until the request falls
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else if (finish) begin
      core_ack <= ~abandon;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

endmodule
