// Scheduler slot guard masks

module dmc_sched_guard
  import dmc_pkg::*;
(
  // slot look-ahead for the next selection cycle
  input  logic                                   next_valid,
  input  logic [1:0]                             next_kind,
  input  logic [PORT_W-1:0]                      next_owner,
  input  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] next_start,
  input  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] next_end,

  // bank ownership
  input  logic [BANKS-1:0][PORT_W-1:0]           bank_owner,
  input  logic [BANKS-1:0]                       bank_private,

  // timing registers
  input  logic [5:0]                             t_rp,
  input  logic [5:0]                             t_rc,
  input  logic [7:0]                             t_rfcpb,
  input  logic [5:0]                             t_rrd,
  input  logic [5:0]                             t_ccd_s,
  input  logic [5:0]                             t_ccd_l,
  input  logic [5:0]                             t_wtr,
  input  logic [5:0]                             t_rtw,
  input  logic [5:0]                             faw_effect,

  // bank part: commands by anyone but the bank's owner are held
  output logic [BANKS-1:0]                       hold_bank,
  output logic [BANKS-1:0]                       hold_bank_inherited,
  output logic [BANKS-1:0]                       hold_refresh,
  output logic [BANKS-1:0]                       hold_refresh_pre,

  // bus part, by the port the command acts for
  output logic [NUM_PORTS-1:0]                   hold_act,
  output logic [NUM_PORTS-1:0]                   hold_rd,
  output logic [NUM_PORTS-1:0]                   hold_wr
);

  logic [SCHED_DIST_W-1:0]   window_bank;
  logic [SCHED_DIST_W-1:0]   window_refresh;
  logic [SCHED_DIST_W-1:0]   window_refresh_pre;
  logic [SCHED_DIST_W-1:0]   effect_act;
  logic [SCHED_DIST_W-1:0]   effect_rd;
  logic [SCHED_DIST_W-1:0]   effect_wr;
  logic [5:0]                effect_ccd;

  logic [NUM_PORTS-1:0]      near_bank;
  logic [NUM_PORTS-1:0]      near_refresh;
  logic [NUM_PORTS-1:0]      near_refresh_pre;
  logic [NUM_PORTS-1:0]      ends_act;
  logic [NUM_PORTS-1:0]      ends_rd;
  logic [NUM_PORTS-1:0]      ends_wr;
  logic                      owner_slot;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // windows of the bank part
  assign window_bank = SCHED_DIST_W'(t_rc) + SCHED_DIST_W'(t_rp);
  assign window_refresh = SCHED_DIST_W'(t_rfcpb);
  assign window_refresh_pre = SCHED_DIST_W'(t_rp) + SCHED_DIST_W'(t_rfcpb);

  // reach of a command on the owner's next command of any kind
  assign effect_ccd = larger(larger(t_ccd_s, t_ccd_l), 6'd2);
  assign effect_act = SCHED_DIST_W'(larger(larger(t_rrd, faw_effect), 6'd2));
  assign effect_rd = SCHED_DIST_W'(larger(effect_ccd, t_rtw));
  assign effect_wr = SCHED_DIST_W'(larger(effect_ccd, t_wtr));

  // per owner: a slot runs or starts within the window, or ends within reach
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_owner
    assign near_bank[p] = next_valid && (next_start[p] <= window_bank);
    assign near_refresh[p] = next_valid && (next_start[p] <= window_refresh);
    assign near_refresh_pre[p] = next_valid && (next_start[p] <= window_refresh_pre);
    assign ends_act[p] = next_valid && (next_end[p] < effect_act);
    assign ends_rd[p] = next_valid && (next_end[p] < effect_rd);
    assign ends_wr[p] = next_valid && (next_end[p] < effect_wr);
  end

  // bank part: private banks near a slot of their owner
  assign owner_slot = (next_kind == SLOT_RESERVED);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign hold_bank[b] = bank_private[b] && near_bank[bank_owner[b]];
    assign hold_bank_inherited[b] = hold_bank[b] && !(owner_slot && (next_owner == bank_owner[b]));
    assign hold_refresh[b] = bank_private[b] && near_refresh[bank_owner[b]];
    assign hold_refresh_pre[b] = bank_private[b] && near_refresh_pre[bank_owner[b]];
  end

  // bus part: any other owner's slot ending within reach
  for (genvar v = 0; v < NUM_PORTS; v++) begin : g_acting
    logic [NUM_PORTS-1:0] others;

    assign others = ~(NUM_PORTS'(1) << v);
    assign hold_act[v] = |(ends_act & others);
    assign hold_rd[v] = |(ends_rd & others);
    assign hold_wr[v] = |(ends_wr & others);
  end

endmodule
