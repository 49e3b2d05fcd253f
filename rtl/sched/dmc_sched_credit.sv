// Scheduler queue credits

module dmc_sched_credit
  import dmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // arrivals and the command register
  input  logic [NUM_PORTS-1:0]               req_valid,
  input  logic                               cmd_valid,
  input  logic [2:0]                         cmd_code,
  input  logic [PORT_W-1:0]                  cmd_port,
  input  logic                               cmd_from_queue,

  // stop and its acknowledge
  input  logic [NUM_PORTS-1:0]               stop,
  input  logic [NUM_PORTS-1:0]               stop_ack,

  output logic [NUM_PORTS-1:0]               credit,
  output logic [NUM_PORTS-1:0]               port_empty,
  output logic [NUM_PORTS-1:0]               credit_overdrawn
);

  // a port's entries are its own, so a credit needs only a free entry of the
  // port and room under CREDIT_MAX
  localparam int LIMIT = (CREDIT_MAX < SCHED_PORT_ENTRIES) ? CREDIT_MAX : SCHED_PORT_ENTRIES;
  localparam int COUNT_W = SCHED_COUNT_W;

  logic [NUM_PORTS-1:0][COUNT_W-1:0]  queued_q;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0] held_q;
  logic [NUM_PORTS-1:0][COUNT_W-1:0]  outstanding;
  logic [NUM_PORTS-1:0]               grant;
  logic                               cmd_column;

  assign cmd_column = cmd_valid && cmd_from_queue && ((cmd_code == CMD_RD) || (cmd_code == CMD_WR));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign outstanding[p] = queued_q[p] + COUNT_W'(held_q[p]);
    assign grant[p] = !stop[p] && !stop_ack[p] && (outstanding[p] < COUNT_W'(LIMIT));
    assign port_empty[p] = (queued_q[p] == '0);
    assign credit_overdrawn[p] = req_valid[p] && (held_q[p] == '0);
  end

  // a grant is held until its request arrives or the port acknowledges stop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_q <= '0;
      held_q <= '0;
      credit <= '0;
    end else begin
      credit <= grant;
      for (int p = 0; p < NUM_PORTS; p++) begin
        queued_q[p] <= queued_q[p] + COUNT_W'(req_valid[p]) - COUNT_W'(cmd_column && (cmd_port == PORT_W'(p)));
        if (stop_ack[p]) begin
          held_q[p] <= '0;
        end else begin
          held_q[p] <= held_q[p] + CREDIT_W'(grant[p]) - CREDIT_W'(req_valid[p]);
        end
      end
    end
  end

endmodule
