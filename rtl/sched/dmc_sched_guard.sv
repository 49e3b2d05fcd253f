// Scheduler slot guard masks

module dmc_sched_guard
  import dmc_pkg::*;
(
  // slot look-ahead for the next selection cycle
  input  logic                                   next_valid,
  input  logic [1:0]                             next_kind,
  input  logic [PORT_W-1:0]                      next_owner,
  input  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] next_start,

  // distance to each owner's last cycle for each kind of its next command
  input  logic [NUM_PORTS-1:0][5:0]           deadline_act,
  input  logic [NUM_PORTS-1:0][5:0]           deadline_rd,
  input  logic [NUM_PORTS-1:0][5:0]           deadline_wr,
  input  logic [NUM_PORTS-1:0][5:0]           deadline_pre,

  // bank ownership, and the banks on which each port has a queued request
  input  logic [BANKS-1:0][PORT_W-1:0]           bank_owner,
  input  logic [BANKS-1:0]                       bank_private,
  input  logic [NUM_PORTS-1:0][BANKS-1:0]        owner_queued,

  // timing registers
  input  logic [5:0]                             t_rp,
  input  logic [5:0]                             t_ras,
  input  logic [5:0]                             t_rc,
  input  logic [5:0]                             t_wr,
  input  logic [5:0]                             t_rtp,
  input  logic [7:0]                             t_rfcpb,
  input  logic [5:0]                             t_rrd,
  input  logic [5:0]                             t_ccd_s,
  input  logic [5:0]                             t_ccd_l,
  input  logic [5:0]                             t_wtr,
  input  logic [5:0]                             t_rtw,
  input  logic [5:0]                             faw_effect,

  // bank part on private banks: commands by anyone but the bank's owner
  output logic [BANKS-1:0]                       hold_bank,
  output logic [BANKS-1:0]                       hold_bank_inherited,

  // bank part on shared banks: the owners whose slot a PRE, an ACT of
  // another row, a RD16 or a WR16 would cost where they have a request; the
  // queue matches them with the requests on each bank
  output logic [NUM_PORTS-1:0]                   shared_pre_hold,
  output logic [NUM_PORTS-1:0]                   shared_act_hold,
  output logic [NUM_PORTS-1:0]                   shared_rd_hold,
  output logic [NUM_PORTS-1:0]                   shared_wr_hold,

  // refresh and drain precharge, on both kinds of bank; an urgent refresh
  // passes the shared banks' part for slots that have not started
  output logic [BANKS-1:0]                       hold_refresh,
  output logic [BANKS-1:0]                       hold_refresh_pre,
  output logic [BANKS-1:0]                       hold_refresh_urgent,
  output logic [BANKS-1:0]                       hold_refresh_pre_urgent,
  output logic [BANKS-1:0]                       hold_drain,

  // bus part, by the port the command acts for
  output logic [NUM_PORTS-1:0]                   hold_act,
  output logic [NUM_PORTS-1:0]                   hold_rd,
  output logic [NUM_PORTS-1:0]                   hold_wr
);

  logic [SCHED_DIST_W-1:0]   window_bank;
  logic [SCHED_DIST_W-1:0]   window_refresh;
  logic [SCHED_DIST_W-1:0]   window_refresh_pre;
  logic [5:0]                act_on_act;
  logic [5:0]                col_on_col;
  logic [5:0]                rd_on_wr;
  logic [5:0]                wr_on_rd;
  logic [5:0]                effect_ccd;

  logic [NUM_PORTS-1:0]      near_bank;
  logic [NUM_PORTS-1:0]      near_refresh;
  logic [NUM_PORTS-1:0]      near_refresh_pre;
  logic [NUM_PORTS-1:0]      ends_act;
  logic [NUM_PORTS-1:0]      ends_rd;
  logic [NUM_PORTS-1:0]      ends_wr;
  logic                      owner_slot;
  logic [BANKS-1:0]          owner_running;
  logic [NUM_PORTS-1:0]      running;
  logic [NUM_PORTS-1:0]      shared_ref_hold;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // a deadline still ahead that a command would push the owner past
  function automatic logic pushed(input logic [5:0] deadline, input logic [5:0] effect);
    return (deadline != '0) && (deadline < effect);
  endfunction

  // windows of the bank part
  assign window_bank = SCHED_DIST_W'(t_rc) + SCHED_DIST_W'(t_rp);
  assign window_refresh = SCHED_DIST_W'(t_rfcpb);
  assign window_refresh_pre = SCHED_DIST_W'(t_rp) + SCHED_DIST_W'(t_rfcpb);

  // earliest cycle, counted from the command, at which the owner can follow
  // it with each kind; every kind is taken as possible for the owner from the
  // next cycle on, and an ACT's second cycle delays every kind by one
  assign effect_ccd = larger(larger(t_ccd_s, t_ccd_l), 6'd2);
  assign act_on_act = larger(larger(t_rrd, faw_effect), 6'd2);
  assign col_on_col = effect_ccd;
  assign rd_on_wr = larger(effect_ccd, t_rtw);
  assign wr_on_rd = larger(effect_ccd, t_wtr);

  // per owner: a slot runs or starts within the window, or a command would
  // push one of the owner's kinds past its deadline
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_owner
    assign near_bank[p] = next_valid && (next_start[p] <= window_bank);
    assign near_refresh[p] = next_valid && (next_start[p] <= window_refresh);
    assign near_refresh_pre[p] = next_valid && (next_start[p] <= window_refresh_pre);
    assign ends_act[p] = next_valid && (pushed(deadline_act[p], act_on_act) || pushed(deadline_rd[p], 6'd2)
                                        || pushed(deadline_wr[p], 6'd2) || pushed(deadline_pre[p], 6'd2));
    assign ends_rd[p] = next_valid && (pushed(deadline_rd[p], col_on_col) || pushed(deadline_wr[p], rd_on_wr));
    assign ends_wr[p] = next_valid && (pushed(deadline_rd[p], wr_on_rd) || pushed(deadline_wr[p], col_on_col));
  end

  // bank part on shared banks: the command would push the owner's next
  // command for a row that it needs past that kind's deadline. A PRE delays
  // its ACT by tRP, an ACT of another row its PRE by tRAS, a RD16 or WR16 to
  // another row its PRE by tRTP or tWR, and a REFpb its ACT by tRFCpb.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_shared
    logic deadline_clipped;

    assign running[p] = next_valid && (next_start[p] == '0);
    assign shared_pre_hold[p] = next_valid && pushed(deadline_act[p], t_rp);
    assign shared_act_hold[p] = next_valid && pushed(deadline_pre[p], t_ras);
    assign shared_rd_hold[p] = next_valid && pushed(deadline_pre[p], t_rtp);
    assign shared_wr_hold[p] = next_valid && pushed(deadline_pre[p], t_wr);

    // Deadlines come clipped to 63 cycles and tRFCpb is longer, so past
    // that a REFpb is held for any slot that starts within tRFCpb.
    assign deadline_clipped = (deadline_act[p] == 6'd63);
    assign shared_ref_hold[p] = next_valid && (deadline_act[p] != '0)
                                && (deadline_clipped ? ((t_rfcpb > 8'd63) && (next_start[p] <= SCHED_DIST_W'(t_rfcpb)))
                                                     : (8'(deadline_act[p]) < t_rfcpb));
  end

  // bank part: private banks near a slot of their owner; refresh and drain
  // precharge of shared banks by the owners' queued requests
  assign owner_slot = (next_kind == SLOT_RESERVED);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 owner_near_refresh;
    logic                 owner_near_refresh_pre;
    logic [NUM_PORTS-1:0] queued;
    logic [NUM_PORTS-1:0] ref_owners;
    logic [NUM_PORTS-1:0] pre_owners;

    assign hold_bank[b] = bank_private[b] && near_bank[bank_owner[b]];
    assign owner_running[b] = next_valid && owner_slot && (next_owner == bank_owner[b]);
    assign hold_bank_inherited[b] = hold_bank[b] && !(owner_slot && (next_owner == bank_owner[b]));

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_owner
      assign queued[p] = owner_queued[p][b];
    end

    assign ref_owners = queued & shared_ref_hold;
    assign pre_owners = queued & shared_pre_hold;
    // A private bank's refresh waits out its owner's slot, served or not: a
    // served slot moves the owner's next start to its next slot.
    assign owner_near_refresh = near_refresh[bank_owner[b]] || owner_running[b];
    assign owner_near_refresh_pre = near_refresh_pre[bank_owner[b]] || owner_running[b];
    assign hold_refresh[b] = bank_private[b] ? owner_near_refresh : (|ref_owners);
    assign hold_refresh_pre[b] = bank_private[b] ? owner_near_refresh_pre : (|pre_owners);
    assign hold_refresh_urgent[b] = bank_private[b] ? owner_near_refresh : (|(ref_owners & running));
    assign hold_refresh_pre_urgent[b] = bank_private[b] ? owner_near_refresh_pre : (|(pre_owners & running));
    assign hold_drain[b] = hold_bank[b] || (!bank_private[b] && (|pre_owners));
  end

  // bus part: any other owner's deadline within reach
  for (genvar v = 0; v < NUM_PORTS; v++) begin : g_acting
    logic [NUM_PORTS-1:0] others;

    assign others = ~(NUM_PORTS'(1) << v);
    assign hold_act[v] = |(ends_act & others);
    assign hold_rd[v] = |(ends_rd & others);
    assign hold_wr[v] = |(ends_wr & others);
  end

endmodule
