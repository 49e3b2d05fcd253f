// Scheduler queue entry allocation

module dmc_sched_alloc
  import dmc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // entries in use
  input  logic [QUEUE_DEPTH-1:0]                entry_valid,

  // arrivals this cycle
  input  logic [NUM_PORTS-1:0]                  arrive,

  // the free entry each port writes next, and the entries written now
  output logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0] pick,
  output logic [QUEUE_DEPTH-1:0]                allocate,
  output logic [NUM_PORTS-1:0]                  arrive_lost
);

  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0] pick_q;
  logic [NUM_PORTS-1:0]                  pick_valid_q;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0] part;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0] after_arrival;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0] without_arrival;

  // lowest set bit, from an OR prefix tree of the bits below each one
  function automatic logic [QUEUE_DEPTH-1:0] first_set(input logic [QUEUE_DEPTH-1:0] bits);
    logic [QUEUE_DEPTH-1:0] below;
    below = bits << 1;
    for (int span = 1; span < QUEUE_DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  assign pick = pick_q;

  // each port owns SCHED_PORT_ENTRIES consecutive entries
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      assign part[p][i] = (i >= p * SCHED_PORT_ENTRIES) && (i < (p + 1) * SCHED_PORT_ENTRIES);
    end

    assign arrive_lost[p] = arrive[p] && !pick_valid_q[p];
    assign after_arrival[p] = first_set(part[p] & ~entry_valid & ~pick_q[p]);
    assign without_arrival[p] = first_set(part[p] & ~entry_valid);
  end

  always_comb begin
    allocate = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (arrive[p]) begin
        allocate = allocate | pick_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q <= '0;
      pick_valid_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        pick_q[p] <= arrive[p] ? after_arrival[p] : without_arrival[p];
        pick_valid_q[p] <= arrive[p] ? (after_arrival[p] != '0) : (without_arrival[p] != '0);
      end
    end
  end

endmodule
