// Scheduler partition

module dmc_sched
  import dmc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // port 0
  input  logic                      p0_req_valid,
  input  logic                      p0_req_write,
  input  logic [BANK_W-1:0]         p0_req_bank,
  input  logic [ROW_W-1:0]          p0_req_row,
  input  logic [COL_W-1:0]          p0_req_col,
  input  logic [TAG_W-1:0]          p0_req_tag,
  output logic                      p0_credit,
  output logic                      p0_stop,
  input  logic                      p0_stop_ack,
  output logic                      p0_rd_issue,
  output logic [TAG_W-1:0]          p0_rd_tag,
  output logic                      p0_wr_fetch,
  output logic [TAG_W-1:0]          p0_wr_tag,

  // port 1
  input  logic                      p1_req_valid,
  input  logic                      p1_req_write,
  input  logic [BANK_W-1:0]         p1_req_bank,
  input  logic [ROW_W-1:0]          p1_req_row,
  input  logic [COL_W-1:0]          p1_req_col,
  input  logic [TAG_W-1:0]          p1_req_tag,
  output logic                      p1_credit,
  output logic                      p1_stop,
  input  logic                      p1_stop_ack,
  output logic                      p1_rd_issue,
  output logic [TAG_W-1:0]          p1_rd_tag,
  output logic                      p1_wr_fetch,
  output logic [TAG_W-1:0]          p1_wr_tag,

  // port 2
  input  logic                      p2_req_valid,
  input  logic                      p2_req_write,
  input  logic [BANK_W-1:0]         p2_req_bank,
  input  logic [ROW_W-1:0]          p2_req_row,
  input  logic [COL_W-1:0]          p2_req_col,
  input  logic [TAG_W-1:0]          p2_req_tag,
  output logic                      p2_credit,
  output logic                      p2_stop,
  input  logic                      p2_stop_ack,
  output logic                      p2_rd_issue,
  output logic [TAG_W-1:0]          p2_rd_tag,
  output logic                      p2_wr_fetch,
  output logic [TAG_W-1:0]          p2_wr_tag,

  // port 3
  input  logic                      p3_req_valid,
  input  logic                      p3_req_write,
  input  logic [BANK_W-1:0]         p3_req_bank,
  input  logic [ROW_W-1:0]          p3_req_row,
  input  logic [COL_W-1:0]          p3_req_col,
  input  logic [TAG_W-1:0]          p3_req_tag,
  output logic                      p3_credit,
  output logic                      p3_stop,
  input  logic                      p3_stop_ack,
  output logic                      p3_rd_issue,
  output logic [TAG_W-1:0]          p3_rd_tag,
  output logic                      p3_wr_fetch,
  output logic [TAG_W-1:0]          p3_wr_tag,

  // command to the DFI station
  output logic                      cmd_valid,
  output logic [2:0]                cmd_code,
  output logic [BANK_W-1:0]         cmd_bank,
  output logic [ROW_W-1:0]          cmd_row,
  output logic [COL_W-1:0]          cmd_col,
  output logic [PORT_W-1:0]         cmd_port,
  output logic [TAG_W-1:0]          cmd_tag,

  // configuration in
  input  logic [127:0]              csr_timing,
  input  logic [5:0]                csr_wrlat,
  input  logic [7:0]                csr_idle_close,
  input  logic [63:0]               csr_slot_table,
  input  logic [7:0]                csr_slot_cycles,
  input  logic                      csr_commit,
  input  logic [31:0]               csr_port_class,
  input  logic [31:0]               csr_throttle,
  input  logic [15:0]               csr_overrun_limit,
  input  logic [31:0]               csr_bank_owner,
  input  logic [15:0]               csr_bank_reserved,
  input  logic [15:0]               csr_write_batch,
  input  logic                      csr_degraded_req,
  input  logic                      csr_normal_req,
  input  logic                      csr_dram_ready,
  input  logic                      csr_hold,

  // status out
  output logic [1:0]                csr_mode,
  output logic                      csr_commit_done,
  output logic                      csr_commit_refused,
  output logic [3:0]                csr_overrun,
  output logic                      csr_idle
);

  // local reset and captured inputs
  logic [5:0]                    t_rcd;
  logic [5:0]                    t_rp;
  logic [5:0]                    t_ras;
  logic [5:0]                    t_rc;
  logic [5:0]                    t_wr;
  logic [5:0]                    t_rtp;
  logic [5:0]                    t_rrd;
  logic [5:0]                    t_faw;
  logic [5:0]                    t_ccd_s;
  logic [5:0]                    t_ccd_l;
  logic [5:0]                    t_wtr;
  logic [5:0]                    t_rtw;
  logic [7:0]                    t_rfcpb;
  logic [15:0]                   t_refi;
  logic [NUM_PORTS-1:0]          port_hi;
  logic [NUM_PORTS-1:0][1:0]     port_action;
  logic [NUM_PORTS-1:0]          port_drop;
  logic [NUM_PORTS-1:0]          port_throttle;
  logic [NUM_PORTS-1:0]          port_stopping;
  logic [NUM_PORTS-1:0][7:0]     throttle_limit;
  logic [BANKS-1:0][PORT_W-1:0]  bank_owner;
  logic [BANKS-1:0]              bank_private;

  logic                          rst_q;
  logic [5:0]                    wrlat_q;
  logic [7:0]                    idle_close_q;
  logic [63:0]                   slot_table_q;
  logic [7:0]                    slot_cycles_q;
  logic [31:0]                   throttle_q;
  logic [15:0]                   overrun_limit_q;
  logic [31:0]                   bank_owner_q;
  logic [15:0]                   bank_reserved_q;
  logic [5:0]                    write_high_q;
  logic [5:0]                    write_low_q;
  logic                          commit_q;
  logic                          degraded_req_q;
  logic                          normal_req_q;
  logic                          dram_ready_q;
  logic                          hold_q;
  logic [NUM_PORTS-1:0]          stop_ack_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
    t_rcd <= csr_timing[5:0];
    t_rp <= csr_timing[13:8];
    t_ras <= csr_timing[21:16];
    t_rc <= csr_timing[29:24];
    t_wr <= csr_timing[37:32];
    t_rtp <= csr_timing[45:40];
    t_rrd <= csr_timing[53:48];
    t_faw <= csr_timing[61:56];
    t_ccd_s <= csr_timing[69:64];
    t_ccd_l <= csr_timing[77:72];
    t_wtr <= csr_timing[85:80];
    t_rtw <= csr_timing[93:88];
    t_rfcpb <= csr_timing[103:96];
    t_refi <= csr_timing[119:104];
    wrlat_q <= csr_wrlat;
    idle_close_q <= csr_idle_close;
    slot_table_q <= csr_slot_table;
    slot_cycles_q <= csr_slot_cycles;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_hi[p] <= csr_port_class[8 * p];
      port_action[p] <= csr_port_class[8 * p + 1 +: 2];
    end
    throttle_q <= csr_throttle;
    overrun_limit_q <= csr_overrun_limit;
    bank_owner_q <= csr_bank_owner;
    bank_reserved_q <= csr_bank_reserved;
    write_high_q <= csr_write_batch[5:0];
    write_low_q <= csr_write_batch[13:8];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      commit_q <= 1'b0;
      degraded_req_q <= 1'b0;
      normal_req_q <= 1'b0;
      dram_ready_q <= 1'b0;
      hold_q <= 1'b0;
      stop_ack_q <= '0;
    end else begin
      commit_q <= csr_commit;
      degraded_req_q <= csr_degraded_req;
      normal_req_q <= csr_normal_req;
      dram_ready_q <= csr_dram_ready;
      hold_q <= csr_hold;
      stop_ack_q <= {p3_stop_ack, p2_stop_ack, p1_stop_ack, p0_stop_ack};
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;


  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_config
    // a THROTTLE limit of 0 treats the port as dropped in every respect
    assign port_drop[p] = !port_hi[p] && ((port_action[p] == ACTION_DROP) ||
                                          ((port_action[p] == ACTION_THROTTLE) && (throttle_limit[p] == 8'd0)));
    assign port_throttle[p] = !port_hi[p] && (port_action[p] == ACTION_THROTTLE) && (throttle_limit[p] != 8'd0);
    assign port_stopping[p] = port_drop[p] || port_throttle[p];
    assign throttle_limit[p] = throttle_q[8 * p +: 8];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_config
    assign bank_owner[b] = bank_owner_q[2 * b +: 2];
    assign bank_private[b] = bank_reserved_q[b];
  end

  // request register by port
  logic [NUM_PORTS-1:0]                  req_valid;
  logic [NUM_PORTS-1:0]                  req_write;
  logic [NUM_PORTS-1:0][BANK_W-1:0]      req_bank;
  logic [NUM_PORTS-1:0][ROW_W-1:0]       req_row;
  logic [NUM_PORTS-1:0][COL_W-1:0]       req_col;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       req_tag;

  // capture the requests at the pins; the queue writes them in the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      req_valid <= '0;
    end else begin
      req_valid <= {p3_req_valid, p2_req_valid, p1_req_valid, p0_req_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    req_write <= {p3_req_write, p2_req_write, p1_req_write, p0_req_write};
    req_bank <= {p3_req_bank, p2_req_bank, p1_req_bank, p0_req_bank};
    req_row <= {p3_req_row, p2_req_row, p1_req_row, p0_req_row};
    req_col <= {p3_req_col, p2_req_col, p1_req_col, p0_req_col};
    req_tag <= {p3_req_tag, p2_req_tag, p1_req_tag, p0_req_tag};
  end

  // command register, its decoded copy and the pin copy
  logic                          issued_valid;
  logic [2:0]                    issued_code;
  logic [BANK_W-1:0]             issued_bank;
  logic [ROW_W-1:0]              issued_row;
  logic [COL_W-1:0]              issued_col;
  logic [PORT_W-1:0]             issued_port;
  logic [TAG_W-1:0]              issued_tag;
  logic                          cmd_act;
  logic                          cmd_rd;
  logic                          cmd_wr;
  logic                          cmd_pre;
  logic                          cmd_ref;
  logic [BANKS-1:0]              cmd_bank_hot;
  logic                          cmd_from_queue;
  logic                          cmd_column;
  logic                          cmd_aged;
  logic                          cmd_refresh;
  logic                          cmd_served;
  logic [SLOT_W-1:0]             cmd_slot;
  logic [QUEUE_DEPTH-1:0]        cmd_entry;

  // bank view
  logic [BANKS-1:0]              bank_open;
  logic [BANKS-1:0][ROW_W-1:0]   bank_row;
  logic [BANKS-1:0]              bank_opener_valid;
  logic [BANKS-1:0][PORT_W-1:0]  bank_opener;
  logic [BANKS-1:0]              bank_act_ready;
  logic [BANKS-1:0]              bank_col_ready;
  logic [BANKS-1:0]              bank_pre_ready;
  logic [BANKS-1:0]              bank_idle_expired;

  dmc_sched_bank u_bank (
    .clk               (core_clk),
    .rst_n             (rst_q),
    .cmd_act           (cmd_act),
    .cmd_rd            (cmd_rd),
    .cmd_wr            (cmd_wr),
    .cmd_pre           (cmd_pre),
    .cmd_ref           (cmd_ref),
    .cmd_bank_hot      (cmd_bank_hot),
    .cmd_row           (issued_row),
    .cmd_port          (issued_port),
    .cmd_from_queue    (cmd_from_queue),
    .t_rcd             (t_rcd),
    .t_rp              (t_rp),
    .t_ras             (t_ras),
    .t_rc              (t_rc),
    .t_wr              (t_wr),
    .t_rtp             (t_rtp),
    .t_rfcpb           (t_rfcpb),
    .idle_close        (idle_close_q),
    .open_next         (bank_open),
    .row_next          (bank_row),
    .opener_valid_next (bank_opener_valid),
    .opener_next       (bank_opener),
    .act_ready_next    (bank_act_ready),
    .col_ready_next    (bank_col_ready),
    .pre_ready_next    (bank_pre_ready),
    .idle_expired_next (bank_idle_expired)
  );

  // bus timers
  logic                          block_all;
  logic                          act_ok;
  logic [SCHED_GROUPS-1:0]       rd_ok;
  logic [SCHED_GROUPS-1:0]       wr_ok;
  logic [5:0]                    faw_effect;

  dmc_sched_bus u_bus (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .cmd_act         (cmd_act),
    .cmd_rd          (cmd_rd),
    .cmd_wr          (cmd_wr),
    .cmd_group       (issued_bank[3:2]),
    .cmd_column      (cmd_column),
    .t_rrd           (t_rrd),
    .t_faw           (t_faw),
    .t_ccd_s         (t_ccd_s),
    .t_ccd_l         (t_ccd_l),
    .t_wtr           (t_wtr),
    .t_rtw           (t_rtw),
    .block_all       (block_all),
    .act_ok          (act_ok),
    .rd_ok           (rd_ok),
    .wr_ok           (wr_ok),
    .faw_effect_next (faw_effect)
  );

  // commit check and slot tables
  logic                          commit_accept;

  dmc_sched_commit u_commit (
    .clk            (core_clk),
    .rst_n          (rst_q),
    .commit         (commit_q),
    .shadow_table   (slot_table_q),
    .shadow_cycles  (slot_cycles_q),
    .port_hi        (port_hi),
    .bank_owner     (bank_owner),
    .bank_private   (bank_private),
    .t_rp           (t_rp),
    .t_rfcpb        (t_rfcpb),
    .t_refi         (t_refi),
    .t_wtr          (t_wtr),
    .t_rtw          (t_rtw),
    .commit_done    (csr_commit_done),
    .commit_refused (csr_commit_refused),
    .accept         (commit_accept)
  );

  logic                                   next_valid;
  logic [1:0]                             next_kind;
  logic [PORT_W-1:0]                      next_owner;
  logic                                   next_boundary;
  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] next_start;
  logic [NUM_PORTS-1:0][5:0]              deadline_act;
  logic [NUM_PORTS-1:0][5:0]              deadline_rd;
  logic [NUM_PORTS-1:0][5:0]              deadline_wr;
  logic [NUM_PORTS-1:0][5:0]              deadline_pre;
  logic                                   cur_valid;
  logic [1:0]                             cur_kind;
  logic                                   cur_boundary;
  logic [SLOT_W-1:0]                      cur_slot;

  dmc_sched_slot u_slot (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .dram_ready    (dram_ready_q),
    .commit_accept (commit_accept),
    .commit_table  (slot_table_q),
    .commit_cycles (slot_cycles_q),
    .cmd_served    (cmd_served),
    .cmd_slot      (cmd_slot),
    .t_rrd         (t_rrd),
    .t_ccd_l       (t_ccd_l),
    .t_wtr         (t_wtr),
    .t_rtw         (t_rtw),
    .next_valid    (next_valid),
    .next_kind     (next_kind),
    .next_owner    (next_owner),
    .next_boundary (next_boundary),
    .next_start    (next_start),
    .deadline_act  (deadline_act),
    .deadline_rd   (deadline_rd),
    .deadline_wr   (deadline_wr),
    .deadline_pre  (deadline_pre),
    .cur_valid     (cur_valid),
    .cur_kind      (cur_kind),
    .cur_boundary  (cur_boundary),
    .cur_slot      (cur_slot)
  );

  // guard masks for the next cycle
  logic [BANKS-1:0]                 hold_bank;
  logic [BANKS-1:0]                 hold_bank_inherited;
  logic [NUM_PORTS-1:0]             shared_pre_hold;
  logic [NUM_PORTS-1:0]             shared_act_hold;
  logic [NUM_PORTS-1:0]             shared_rd_hold;
  logic [NUM_PORTS-1:0]             shared_wr_hold;
  logic [BANKS-1:0]                 hold_refresh;
  logic [BANKS-1:0]                 hold_refresh_pre;
  logic [BANKS-1:0]                 hold_refresh_urgent;
  logic [BANKS-1:0]                 hold_refresh_pre_urgent;
  logic [BANKS-1:0]                 hold_drain;
  logic [NUM_PORTS-1:0]             hold_act;
  logic [NUM_PORTS-1:0]             hold_rd;
  logic [NUM_PORTS-1:0]             hold_wr;
  logic [NUM_PORTS-1:0][BANKS-1:0]  owner_queued;

  dmc_sched_guard u_guard (
    .next_valid              (next_valid),
    .next_kind               (next_kind),
    .next_owner              (next_owner),
    .next_start              (next_start),
    .deadline_act            (deadline_act),
    .deadline_rd             (deadline_rd),
    .deadline_wr             (deadline_wr),
    .deadline_pre            (deadline_pre),
    .bank_owner              (bank_owner),
    .bank_private            (bank_private),
    .owner_queued            (owner_queued),
    .t_rp                    (t_rp),
    .t_ras                   (t_ras),
    .t_rc                    (t_rc),
    .t_wr                    (t_wr),
    .t_rtp                   (t_rtp),
    .t_rfcpb                 (t_rfcpb),
    .t_rrd                   (t_rrd),
    .t_ccd_s                 (t_ccd_s),
    .t_ccd_l                 (t_ccd_l),
    .t_wtr                   (t_wtr),
    .t_rtw                   (t_rtw),
    .faw_effect              (faw_effect),
    .hold_bank               (hold_bank),
    .hold_bank_inherited     (hold_bank_inherited),
    .shared_pre_hold         (shared_pre_hold),
    .shared_act_hold         (shared_act_hold),
    .shared_rd_hold          (shared_rd_hold),
    .shared_wr_hold          (shared_wr_hold),
    .hold_refresh            (hold_refresh),
    .hold_refresh_pre        (hold_refresh_pre),
    .hold_refresh_urgent     (hold_refresh_urgent),
    .hold_refresh_pre_urgent (hold_refresh_pre_urgent),
    .hold_drain              (hold_drain),
    .hold_act                (hold_act),
    .hold_rd                 (hold_rd),
    .hold_wr                 (hold_wr)
  );

  // mode controller
  logic                          order_degraded_next;
  logic                          changing_next;
  logic [NUM_PORTS-1:0]          throttle_left_next;
  logic [NUM_PORTS-1:0]          stop;
  logic [NUM_PORTS-1:0]          port_overrun;
  logic [NUM_PORTS-1:0]          port_empty;
  logic                          joined_queued;
  logic                          stopping_rows_open;

  dmc_sched_mode u_mode (
    .clk                 (core_clk),
    .rst_n               (rst_q),
    .degraded_req        (degraded_req_q),
    .normal_req          (normal_req_q),
    .port_overrun        (port_overrun),
    .port_drop           (port_drop),
    .throttle_limit      (throttle_limit),
    .stop_ack            (stop_ack_q),
    .port_empty          (port_empty),
    .joined_queued       (joined_queued),
    .stopping_rows_open  (stopping_rows_open),
    .cur_boundary        (cur_boundary),
    .next_boundary       (next_boundary),
    .cmd_valid           (issued_valid),
    .cmd_code            (issued_code),
    .cmd_port            (issued_port),
    .cmd_from_queue      (cmd_from_queue),
    .order_degraded_next (order_degraded_next),
    .changing_next       (changing_next),
    .throttle_left_next  (throttle_left_next),
    .mode                (csr_mode),
    .stop                (stop),
    .overrun             (csr_overrun)
  );

  assign {p3_stop, p2_stop, p1_stop, p0_stop} = stop;

  // mode of this cycle, as the registered ranks see it
  logic                          mode_degraded;

  assign mode_degraded = (csr_mode == MODE_DEGRADED) || (csr_mode == MODE_RETURNING);

  // refresh
  logic                          refresh_target_valid;
  logic [BANK_W-1:0]             refresh_target_bank;
  logic [BANKS-1:0]              refresh_urgent;
  logic                          refresh_valid;
  logic                          refresh_first;
  logic                          refresh_is_pre;
  logic [BANK_W-1:0]             refresh_bank;
  logic [BANKS-1:0]              bank_queued;
  logic [BANKS-1:0]              bank_hi_queued;
  logic [BANKS-1:0]              bank_needed;
  logic [BANKS-1:0]              bank_arrived;

  dmc_sched_refresh u_refresh (
    .clk                     (core_clk),
    .rst_n                   (rst_q),
    .dram_ready              (dram_ready_q),
    .refresh_tick            (t_refi[15:4]),
    .cmd_act                 (cmd_act),
    .cmd_pre                 (cmd_pre),
    .cmd_ref                 (cmd_ref),
    .cmd_bank                (issued_bank),
    .cmd_bank_hot            (cmd_bank_hot),
    .cmd_refresh             (cmd_refresh),
    .bank_open               (bank_open),
    .bank_act_ready          (bank_act_ready),
    .bank_pre_ready          (bank_pre_ready),
    .hold_refresh            (hold_refresh),
    .hold_refresh_pre        (hold_refresh_pre),
    .hold_refresh_urgent     (hold_refresh_urgent),
    .hold_refresh_pre_urgent (hold_refresh_pre_urgent),
    .bank_queued             (bank_queued),
    .bank_hi_queued          (bank_hi_queued),
    .refresh_slot            (next_kind == SLOT_REFRESH),
    .target_valid_next       (refresh_target_valid),
    .target_bank_next        (refresh_target_bank),
    .urgent_banks            (refresh_urgent),
    .refresh_valid           (refresh_valid),
    .refresh_first           (refresh_first),
    .refresh_is_pre          (refresh_is_pre),
    .refresh_bank            (refresh_bank)
  );

  // close-on-idle and drain precharge
  logic                          drain_valid;
  logic [BANK_W-1:0]             drain_bank;
  logic                          idle_valid;
  logic [BANK_W-1:0]             idle_bank;

  dmc_sched_close u_close (
    .clk                  (core_clk),
    .rst_n                (rst_q),
    .bank_open            (bank_open),
    .bank_pre_ready       (bank_pre_ready),
    .bank_opener_valid    (bank_opener_valid),
    .bank_opener          (bank_opener),
    .bank_idle_expired    (bank_idle_expired),
    .bank_queued          (bank_queued),
    .bank_needed          (bank_needed),
    .bank_private         (bank_private),
    .bank_owner           (bank_owner),
    .hold_bank            (hold_bank),
    .hold_drain           (hold_drain),
    .refresh_target_valid (refresh_target_valid),
    .refresh_target_bank  (refresh_target_bank),
    .changing             (changing_next),
    .port_stopping        (port_stopping),
    .stopping_rows_open   (stopping_rows_open),
    .drain_valid          (drain_valid),
    .drain_bank           (drain_bank),
    .idle_valid           (idle_valid),
    .idle_bank            (idle_bank)
  );

  // request queue
  logic [NUM_PORTS-1:0]                          arrive_lost;
  logic [QUEUE_DEPTH-1:0]                        entry_eligible;
  logic [QUEUE_DEPTH-1:0][SCHED_RANK_W-1:0]      entry_rank;
  logic [QUEUE_DEPTH-1:0]                        entry_open;
  logic [QUEUE_DEPTH-1:0]                        entry_hit;
  logic [QUEUE_DEPTH-1:0]                        entry_write;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]       entry_older;
  logic [QUEUE_DEPTH-1:0][BANK_W-1:0]            entry_bank;
  logic [QUEUE_DEPTH-1:0][ROW_W-1:0]             entry_row;
  logic [QUEUE_DEPTH-1:0][COL_W-1:0]             entry_col;
  logic [QUEUE_DEPTH-1:0][TAG_W-1:0]             entry_tag;

  dmc_sched_queue u_queue (
    .clk                  (core_clk),
    .rst_n                (rst_q),
    .scan_en              (scan_en),
    .req_valid            (req_valid),
    .req_write            (req_write),
    .req_bank             (req_bank),
    .req_row              (req_row),
    .req_col              (req_col),
    .req_tag              (req_tag),
    .arrive_lost          (arrive_lost),
    .cmd_act              (cmd_act),
    .cmd_rd               (cmd_rd),
    .cmd_wr               (cmd_wr),
    .cmd_pre              (cmd_pre),
    .cmd_bank_hot         (cmd_bank_hot),
    .cmd_row              (issued_row),
    .cmd_col              (issued_col),
    .cmd_entry            (cmd_entry),
    .cmd_aged             (cmd_aged),
    .bank_open            (bank_open),
    .bank_row             (bank_row),
    .bank_act_ready       (bank_act_ready),
    .bank_col_ready       (bank_col_ready),
    .bank_pre_ready       (bank_pre_ready),
    .bank_owner           (bank_owner),
    .bank_private         (bank_private),
    .guard_valid          (next_valid),
    .hold_bank            (hold_bank),
    .hold_bank_inherited  (hold_bank_inherited),
    .shared_pre_hold      (shared_pre_hold),
    .shared_act_hold      (shared_act_hold),
    .shared_rd_hold       (shared_rd_hold),
    .shared_wr_hold       (shared_wr_hold),
    .hold_act             (hold_act),
    .hold_rd              (hold_rd),
    .hold_wr              (hold_wr),
    .slot_reserved        (next_kind == SLOT_RESERVED),
    .slot_owner           (next_owner),
    .order_degraded       (order_degraded_next),
    .mode_degraded        (mode_degraded),
    .changing             (changing_next),
    .port_hi              (port_hi),
    .port_drop            (port_drop),
    .port_throttle        (port_throttle),
    .throttle_left        (throttle_left_next),
    .write_high           (write_high_q),
    .write_low            (write_low_q),
    .refresh_target_valid (refresh_target_valid),
    .refresh_target_bank  (refresh_target_bank),
    .refresh_urgent       (refresh_urgent),
    .overrun_limit        (overrun_limit_q),
    .entry_eligible       (entry_eligible),
    .entry_rank           (entry_rank),
    .entry_open           (entry_open),
    .entry_hit            (entry_hit),
    .entry_write          (entry_write),
    .entry_older          (entry_older),
    .entry_bank           (entry_bank),
    .entry_row            (entry_row),
    .entry_col            (entry_col),
    .entry_tag            (entry_tag),
    .bank_queued          (bank_queued),
    .bank_hi_queued       (bank_hi_queued),
    .bank_needed          (bank_needed),
    .bank_arrived         (bank_arrived),
    .owner_queued         (owner_queued),
    .port_overrun         (port_overrun),
    .joined_queued        (joined_queued)
  );

  // selection and command register
  logic [NUM_PORTS-1:0]          select_write;
  logic [NUM_PORTS-1:0][TAG_W-1:0] select_tag;
  logic [NUM_PORTS-1:0]          rd_issue;
  logic [NUM_PORTS-1:0][TAG_W-1:0] rd_tag;

  dmc_sched_select u_select (
    .clk             (core_clk),
    .rst_n           (rst_q),
    .entry_eligible  (entry_eligible),
    .entry_rank      (entry_rank),
    .entry_open      (entry_open),
    .entry_hit       (entry_hit),
    .entry_write     (entry_write),
    .entry_older     (entry_older),
    .entry_bank      (entry_bank),
    .entry_row       (entry_row),
    .entry_col       (entry_col),
    .entry_tag       (entry_tag),
    .block_all       (block_all),
    .act_ok          (act_ok),
    .rd_ok           (rd_ok),
    .wr_ok           (wr_ok),
    .slot_valid      (cur_valid),
    .slot_kind       (cur_kind),
    .slot_index      (cur_slot),
    .hold            (hold_q),
    .degraded        (mode_degraded),
    .bank_arrived    (bank_arrived),
    .refresh_valid   (refresh_valid),
    .refresh_first   (refresh_first),
    .refresh_is_pre  (refresh_is_pre),
    .refresh_bank    (refresh_bank),
    .drain_valid     (drain_valid),
    .drain_bank      (drain_bank),
    .idle_valid      (idle_valid),
    .idle_bank       (idle_bank),
    .select_write    (select_write),
    .select_tag      (select_tag),
    .cmd_valid       (issued_valid),
    .cmd_code        (issued_code),
    .cmd_bank        (issued_bank),
    .cmd_row         (issued_row),
    .cmd_col         (issued_col),
    .cmd_port        (issued_port),
    .cmd_tag         (issued_tag),
    .cmd_act         (cmd_act),
    .cmd_rd          (cmd_rd),
    .cmd_wr          (cmd_wr),
    .cmd_pre         (cmd_pre),
    .cmd_ref         (cmd_ref),
    .cmd_bank_hot    (cmd_bank_hot),
    .pin_valid       (cmd_valid),
    .pin_code        (cmd_code),
    .pin_bank        (cmd_bank),
    .pin_row         (cmd_row),
    .pin_col         (cmd_col),
    .pin_port        (cmd_port),
    .pin_tag         (cmd_tag),
    .cmd_entry       (cmd_entry),
    .cmd_from_queue  (cmd_from_queue),
    .cmd_column      (cmd_column),
    .cmd_aged        (cmd_aged),
    .cmd_refresh     (cmd_refresh),
    .cmd_served      (cmd_served),
    .cmd_slot        (cmd_slot),
    .rd_issue        (rd_issue),
    .rd_tag          (rd_tag)
  );

  assign {p3_rd_issue, p2_rd_issue, p1_rd_issue, p0_rd_issue} = rd_issue;
  assign {p3_rd_tag, p2_rd_tag, p1_rd_tag, p0_rd_tag} = rd_tag;

  // credits
  logic [NUM_PORTS-1:0]          credit;
  logic [NUM_PORTS-1:0]          credit_overdrawn;

  dmc_sched_credit u_credit (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .req_valid        (req_valid),
    .cmd_valid        (issued_valid),
    .cmd_code         (issued_code),
    .cmd_port         (issued_port),
    .cmd_from_queue   (cmd_from_queue),
    .stop             (stop),
    .stop_ack         (stop_ack_q),
    .credit           (credit),
    .port_empty       (port_empty),
    .credit_overdrawn (credit_overdrawn)
  );

  assign {p3_credit, p2_credit, p1_credit, p0_credit} = credit;

  // write fetch and idle status
  logic [NUM_PORTS-1:0]            wr_fetch;
  logic [NUM_PORTS-1:0][TAG_W-1:0] wr_tag;

  dmc_sched_notify u_notify (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .wrlat        (wrlat_q),
    .select_write (select_write),
    .select_tag   (select_tag),
    .cmd_valid    (issued_valid),
    .cmd_code     (issued_code),
    .cmd_port     (issued_port),
    .cmd_tag      (issued_tag),
    .wr_fetch     (wr_fetch),
    .wr_tag       (wr_tag),
    .idle         (csr_idle)
  );

  assign {p3_wr_fetch, p2_wr_fetch, p1_wr_fetch, p0_wr_fetch} = wr_fetch;
  assign {p3_wr_tag, p2_wr_tag, p1_wr_tag, p0_wr_tag} = wr_tag;

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (core_clk),
    .rst_n (rst_q),
    .armed (checks_on)
  );

  // check internal invariants
  no_lost_request : assert property (@(posedge core_clk) disable iff (!rst_q || !checks_on) arrive_lost == '0);
  no_overdrawn_credit : assert property (@(posedge core_clk) disable iff (!rst_q || !checks_on) credit_overdrawn == '0);
  no_command_in_act2 : assert property (@(posedge core_clk) disable iff (!rst_q || !checks_on) !(issued_valid && $past(cmd_act)));
  no_command_in_hold : assert property (@(posedge core_clk) disable iff (!rst_q || !checks_on) !(issued_valid && $past(hold_q)));
  one_fetch_at_a_time : assert property (@(posedge core_clk) disable iff (!rst_q || !checks_on) $onehot0(wr_fetch));

endmodule
