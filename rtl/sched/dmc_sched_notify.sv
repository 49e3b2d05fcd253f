// Scheduler write fetch notification and idle status

module dmc_sched_notify
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [5:0]                    wrlat,

  // write selected this cycle (for WRLAT = 3)
  input  logic [NUM_PORTS-1:0]          select_write,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0] select_tag,

  // command register
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_code,
  input  logic [PORT_W-1:0]             cmd_port,
  input  logic [TAG_W-1:0]              cmd_tag,

  output logic [NUM_PORTS-1:0]          wr_fetch,
  output logic [NUM_PORTS-1:0][TAG_W-1:0] wr_tag,
  output logic                          idle
);

  localparam int ITEM_W = PORT_W + TAG_W;
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_W = $clog2(FIFO_DEPTH);

  // the delay line carries only a marker; the port and tag of each write wait
  // in order in a FIFO, since every fetch has the same delay (WR commands are
  // at least two cycles apart, so at most 30 are on the way)
  logic [SCHED_FETCH_DEPTH-1:0]         delay_q;
  logic [FIFO_DEPTH-1:0][ITEM_W-1:0]    fifo_q;
  logic [FIFO_W-1:0]                    head_q;
  logic [FIFO_W-1:0]                    tail_q;
  logic                                 cmd_write;
  logic                                 fetch_valid;
  logic [ITEM_W-1:0]                    fetch_item;
  logic                                 pop;
  logic [SCHED_FETCH_DEPTH-1:0]         delay_busy;
  logic [2:0]                           drain_q;

  assign cmd_write = cmd_valid && (cmd_code == CMD_WR);

  // the fetch register holds the fetch WRLAT - 3 cycles after the command
  // register holds the WR; for WRLAT 3 the selection drives it directly
  always_comb begin
    pop = 1'b0;
    if (wrlat <= 6'd3) begin
      fetch_valid = 1'b0;
      fetch_item = fifo_q[head_q];
    end else if (wrlat == 6'd4) begin
      fetch_valid = cmd_write;
      fetch_item = {cmd_port, cmd_tag};
    end else begin
      pop = delay_q[wrlat - 6'd5];
      fetch_valid = pop;
      fetch_item = fifo_q[head_q];
    end
  end

  // fetches still ahead in the delay line
  for (genvar k = 0; k < SCHED_FETCH_DEPTH; k++) begin : g_busy
    assign delay_busy[k] = delay_q[k] && (7'(k) + 7'd5 <= 7'(wrlat));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      wr_fetch <= '0;
      wr_tag <= '0;
      drain_q <= '0;
      idle <= 1'b0;
    end else begin
      delay_q <= {delay_q[SCHED_FETCH_DEPTH-2:0], cmd_write && (wrlat > 6'd4)};
      if (cmd_write && (wrlat > 6'd4)) begin
        tail_q <= tail_q + FIFO_W'(1);
      end
      if (pop) begin
        head_q <= head_q + FIFO_W'(1);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (wrlat <= 6'd3) begin
          wr_fetch[p] <= select_write[p];
          if (select_write[p]) begin
            wr_tag[p] <= select_tag[p];
          end
        end else begin
          wr_fetch[p] <= fetch_valid && (fetch_item[TAG_W +: PORT_W] == PORT_W'(p));
          if (fetch_valid && (fetch_item[TAG_W +: PORT_W] == PORT_W'(p))) begin
            wr_tag[p] <= fetch_item[TAG_W-1:0];
          end
        end
      end

      // write data leaves the port four cycles after its fetch
      if (|wr_fetch) begin
        drain_q <= 3'd5;
      end else if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end

      idle <= !cmd_valid && !(|delay_busy) && !(|wr_fetch) && (drain_q == 3'd0);
    end
  end

  // FIFO storage needs no reset: an entry is read only after it is written
  always_ff @(posedge clk) begin
    if (cmd_write && (wrlat > 6'd4)) begin
      fifo_q[tail_q] <= {cmd_port, cmd_tag};
    end
  end

endmodule
