// Scheduler bank state and timers

module dmc_sched_bank
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // command register (selected in the previous cycle), decoded
  input  logic                          cmd_act,
  input  logic                          cmd_rd,
  input  logic                          cmd_wr,
  input  logic                          cmd_pre,
  input  logic                          cmd_ref,
  input  logic [BANKS-1:0]              cmd_bank_hot,
  input  logic [ROW_W-1:0]              cmd_row,
  input  logic [PORT_W-1:0]             cmd_port,
  input  logic                          cmd_from_queue,

  // timing registers
  input  logic [5:0]                    t_rcd,
  input  logic [5:0]                    t_rp,
  input  logic [5:0]                    t_ras,
  input  logic [5:0]                    t_rc,
  input  logic [5:0]                    t_wr,
  input  logic [5:0]                    t_rtp,
  input  logic [7:0]                    t_rfcpb,
  input  logic [7:0]                    idle_close,

  // bank view for the next cycle
  output logic [BANKS-1:0]              open_next,
  output logic [BANKS-1:0][ROW_W-1:0]   row_next,
  output logic [BANKS-1:0]              opener_valid_next,
  output logic [BANKS-1:0][PORT_W-1:0]  opener_next,
  output logic [BANKS-1:0]              act_ready_next,
  output logic [BANKS-1:0]              col_ready_next,
  output logic [BANKS-1:0]              pre_ready_next,
  output logic [BANKS-1:0]              idle_expired_next
);

  logic [BANKS-1:0]             open_q;
  logic [BANKS-1:0][ROW_W-1:0]  row_q;
  logic [BANKS-1:0]             opener_valid_q;
  logic [BANKS-1:0][PORT_W-1:0] opener_q;
  logic [BANKS-1:0][7:0]        act_wait_q;
  logic [BANKS-1:0][5:0]        col_wait_q;
  logic [BANKS-1:0][5:0]        pre_wait_q;
  logic [BANKS-1:0][7:0]        idle_q;

  logic [BANKS-1:0][7:0]        act_wait_next;
  logic [BANKS-1:0][5:0]        col_wait_next;
  logic [BANKS-1:0][5:0]        pre_wait_next;
  logic [BANKS-1:0][7:0]        idle_next;

  logic                         is_act;
  logic                         is_rd;
  logic                         is_wr;
  logic                         is_pre;
  logic                         is_ref;

  // load values: the command was selected a cycle before this update, so two
  // cycles of each interval have passed when the new value is first used
  logic [7:0]                   load_rc;
  logic [7:0]                   load_rp;
  logic [7:0]                   load_rfc;
  logic [5:0]                   load_rcd;
  logic [5:0]                   load_ras;
  logic [5:0]                   load_rtp;
  logic [5:0]                   load_wr;
  logic [5:0]                   load_column;

  function automatic logic [7:0] less_two8(input logic [7:0] value);
    return (value > 8'd2) ? value - 8'd2 : 8'd0;
  endfunction

  function automatic logic [5:0] less_two6(input logic [5:0] value);
    return (value > 6'd2) ? value - 6'd2 : 6'd0;
  endfunction

  function automatic logic [7:0] count_down8(input logic [7:0] value);
    return (value != 8'd0) ? value - 8'd1 : 8'd0;
  endfunction

  function automatic logic [5:0] count_down6(input logic [5:0] value);
    return (value != 6'd0) ? value - 6'd1 : 6'd0;
  endfunction

  assign is_act = cmd_act;
  assign is_rd = cmd_rd;
  assign is_wr = cmd_wr;
  assign is_pre = cmd_pre;
  assign is_ref = cmd_ref;

  assign load_rc = less_two8({2'b00, t_rc});
  assign load_rp = less_two8({2'b00, t_rp});
  assign load_rfc = less_two8(t_rfcpb);
  assign load_rcd = less_two6(t_rcd);
  assign load_ras = less_two6(t_ras);
  assign load_rtp = less_two6(t_rtp);
  assign load_wr = less_two6(t_wr);

  // RD and WR never come together, so one compare a bank serves tRTP and tWR
  assign load_column = is_wr ? load_wr : load_rtp;

  // next state of each bank; an ACT or REFpb finds its bank's timers run
  // out, so only PRE, RD and WR keep the later of two limits
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       hit;
    logic [7:0] act_down;
    logic [5:0] pre_down;

    assign hit = cmd_bank_hot[b];
    assign act_down = count_down8(act_wait_q[b]);
    assign pre_down = count_down6(pre_wait_q[b]);

    always_comb begin
      open_next[b] = open_q[b];
      row_next[b] = row_q[b];
      opener_valid_next[b] = opener_valid_q[b];
      opener_next[b] = opener_q[b];
      act_wait_next[b] = act_down;
      col_wait_next[b] = count_down6(col_wait_q[b]);
      pre_wait_next[b] = pre_down;
      idle_next[b] = (idle_q[b] != 8'hFF) ? idle_q[b] + 8'd1 : idle_q[b];

      if (hit) begin
        idle_next[b] = 8'd2;
      end

      if (hit && is_act) begin
        open_next[b] = 1'b1;
        row_next[b] = cmd_row;
        opener_valid_next[b] = cmd_from_queue;
        opener_next[b] = cmd_port;
        act_wait_next[b] = load_rc;
        col_wait_next[b] = load_rcd;
        pre_wait_next[b] = load_ras;
      end

      if (hit && (is_rd || is_wr) && cmd_from_queue) begin
        opener_valid_next[b] = 1'b1;
        opener_next[b] = cmd_port;
      end

      if (hit && (is_rd || is_wr)) begin
        pre_wait_next[b] = (pre_down > load_column) ? pre_down : load_column;
      end

      if (hit && is_pre) begin
        open_next[b] = 1'b0;
        opener_valid_next[b] = 1'b0;
        act_wait_next[b] = (act_down > load_rp) ? act_down : load_rp;
      end

      if (hit && is_ref) begin
        act_wait_next[b] = load_rfc;
      end
    end

    assign act_ready_next[b] = !open_next[b] && (act_wait_next[b] == 8'd0);
    assign col_ready_next[b] = open_next[b] && (col_wait_next[b] == 6'd0);
    assign pre_ready_next[b] = open_next[b] && (pre_wait_next[b] == 6'd0);
    assign idle_expired_next[b] = (idle_next[b] >= idle_close);
  end

  // bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '0;
      row_q <= '0;
      opener_valid_q <= '0;
      opener_q <= '0;
      act_wait_q <= '0;
      col_wait_q <= '0;
      pre_wait_q <= '0;
      idle_q <= '0;
    end else begin
      open_q <= open_next;
      row_q <= row_next;
      opener_valid_q <= opener_valid_next;
      opener_q <= opener_next;
      act_wait_q <= act_wait_next;
      col_wait_q <= col_wait_next;
      pre_wait_q <= pre_wait_next;
      idle_q <= idle_next;
    end
  end

endmodule
