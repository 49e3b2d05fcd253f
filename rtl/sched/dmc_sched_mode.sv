// Scheduler overrun monitor and degraded-mode controller

module dmc_sched_mode
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // software requests and the overrun of each HI port
  input  logic                          degraded_req,
  input  logic                          normal_req,
  input  logic [NUM_PORTS-1:0]          port_overrun,

  // port policy
  input  logic [NUM_PORTS-1:0]          port_drop,
  input  logic [NUM_PORTS-1:0][7:0]     throttle_limit,

  // drain state
  input  logic [NUM_PORTS-1:0]          stop_ack,
  input  logic [NUM_PORTS-1:0]          port_empty,
  input  logic                          joined_queued,
  input  logic                          stopping_rows_open,

  // frame boundaries of this and the next selection cycle
  input  logic                          cur_boundary,
  input  logic                          next_boundary,

  // command register
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_code,
  input  logic [PORT_W-1:0]             cmd_port,
  input  logic                          cmd_from_queue,

  // mode of the next cycle
  output logic                          order_degraded_next,
  output logic                          changing_next,
  output logic [NUM_PORTS-1:0]          throttle_left_next,

  // outputs
  output logic [1:0]                    mode,
  output logic [NUM_PORTS-1:0]          stop,
  output logic [NUM_PORTS-1:0]          overrun
);

  logic [1:0]                 mode_next;
  logic                       return_q;
  logic                       return_next;
  logic [NUM_PORTS-1:0]       stop_next;
  logic                       overrun_any;
  logic                       drain_complete;
  logic                       degraded_only;
  logic                       drop_queued;
  logic [NUM_PORTS-1:0][7:0]  used_q;
  logic [NUM_PORTS-1:0][7:0]  used_next;
  logic                       cmd_column;

  assign overrun_any = |port_overrun;
  assign degraded_only = degraded_req && !normal_req;

  // A port dropped in degraded order with requests queued starts the change
  // again, or a HI request behind one of them would wait for ever.
  assign drop_queued = |(port_drop & ~port_empty);

  // drain: stops seen, nothing of a dropped port or of the drain queued, no
  // row of a dropped or throttled port open
  assign drain_complete = (&(stop_ack | ~port_drop)) && (&(port_empty | ~port_drop)) && !joined_queued && !stopping_rows_open;

  always_comb begin
    mode_next = mode;
    return_next = return_q;
    case (mode)
      MODE_NORMAL: begin
        if (degraded_req || overrun_any) begin
          mode_next = MODE_CHANGING;
        end
      end
      MODE_CHANGING: begin
        if (normal_req) begin
          return_next = 1'b1;
        end
        if (next_boundary && drain_complete) begin
          mode_next = MODE_DEGRADED;
        end
      end
      MODE_DEGRADED: begin
        if (drop_queued) begin
          mode_next = MODE_CHANGING;
          return_next = return_q || normal_req;
        end else if (return_q || normal_req) begin
          mode_next = MODE_RETURNING;
          return_next = 1'b0;
        end
      end
      default: begin
        if (degraded_only || overrun_any) begin
          mode_next = MODE_DEGRADED;
        end else if (drop_queued) begin
          mode_next = MODE_CHANGING;
          return_next = 1'b1;
        end else if (next_boundary) begin
          mode_next = MODE_NORMAL;
        end
      end
    endcase
    // dropped ports, a THROTTLE limit of 0 among them, stay stopped until
    // normal mode, and follow the THROTTLE register while they are
    stop_next = (mode_next == MODE_NORMAL) ? '0 : port_drop;
  end

  assign order_degraded_next = (mode_next == MODE_DEGRADED) || (mode_next == MODE_RETURNING);
  assign changing_next = (mode_next == MODE_CHANGING);

  // throttle budget: column commands of the frame, counted in degraded order;
  // the command of the previous frame's last cycle is not counted
  assign cmd_column = cmd_valid && cmd_from_queue && ((cmd_code == CMD_RD) || (cmd_code == CMD_WR));

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      used_next[p] = used_q[p];
      if (cmd_column && (cmd_port == PORT_W'(p)) && !cur_boundary && (used_q[p] != 8'hFF)) begin
        used_next[p] = used_q[p] + 8'd1;
      end
      if (next_boundary) begin
        used_next[p] = '0;
      end
      throttle_left_next[p] = (used_next[p] < throttle_limit[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_NORMAL;
      return_q <= 1'b0;
      stop <= '0;
      used_q <= '0;
      overrun <= '0;
    end else begin
      mode <= mode_next;
      return_q <= return_next;
      stop <= stop_next;
      used_q <= used_next;
      overrun <= port_overrun;
    end
  end

endmodule
