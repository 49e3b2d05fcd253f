// Scheduler command selection

module dmc_sched_select
  import dmc_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // queue entries, eligibility registered for this cycle
  input  logic [QUEUE_DEPTH-1:0]                        entry_eligible,
  input  logic [QUEUE_DEPTH-1:0][SCHED_RANK_W-1:0]      entry_rank,
  input  logic [QUEUE_DEPTH-1:0]                        entry_open,
  input  logic [QUEUE_DEPTH-1:0]                        entry_hit,
  input  logic [QUEUE_DEPTH-1:0]                        entry_write,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]       entry_older,
  input  logic [QUEUE_DEPTH-1:0][BANK_W-1:0]            entry_bank,
  input  logic [QUEUE_DEPTH-1:0][ROW_W-1:0]             entry_row,
  input  logic [QUEUE_DEPTH-1:0][COL_W-1:0]             entry_col,
  input  logic [QUEUE_DEPTH-1:0][TAG_W-1:0]             entry_tag,

  // bus timers of this cycle
  input  logic                                          block_all,
  input  logic                                          act_ok,
  input  logic [SCHED_GROUPS-1:0]                       rd_ok,
  input  logic [SCHED_GROUPS-1:0]                       wr_ok,

  // slot and mode of this cycle and update hold
  input  logic                                          slot_valid,
  input  logic [1:0]                                    slot_kind,
  input  logic [SLOT_W-1:0]                             slot_index,
  input  logic                                          hold,
  input  logic                                          degraded,
  input  logic [BANKS-1:0]                              bank_arrived,

  // refresh, drain and close-on-idle candidates registered for this cycle
  input  logic                                          refresh_valid,
  input  logic                                          refresh_first,
  input  logic                                          refresh_is_pre,
  input  logic [BANK_W-1:0]                             refresh_bank,
  input  logic                                          drain_valid,
  input  logic [BANK_W-1:0]                             drain_bank,
  input  logic                                          idle_valid,
  input  logic [BANK_W-1:0]                             idle_bank,

  // selected write for a fetch in the next cycle
  output logic [NUM_PORTS-1:0]                          select_write,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]               select_tag,

  // command register
  output logic                                          cmd_valid,
  output logic [2:0]                                    cmd_code,
  output logic [BANK_W-1:0]                             cmd_bank,
  output logic [ROW_W-1:0]                              cmd_row,
  output logic [COL_W-1:0]                              cmd_col,
  output logic [PORT_W-1:0]                             cmd_port,
  output logic [TAG_W-1:0]                              cmd_tag,

  // the command decoded, for the bank state and the queue
  output logic                                          cmd_act,
  output logic                                          cmd_rd,
  output logic                                          cmd_wr,
  output logic                                          cmd_pre,
  output logic                                          cmd_ref,
  output logic [BANKS-1:0]                              cmd_bank_hot,

  // copy of the command register for the pins
  output logic                                          pin_valid,
  output logic [2:0]                                    pin_code,
  output logic [BANK_W-1:0]                             pin_bank,
  output logic [ROW_W-1:0]                              pin_row,
  output logic [COL_W-1:0]                              pin_col,
  output logic [PORT_W-1:0]                             pin_port,
  output logic [TAG_W-1:0]                              pin_tag,
  output logic [QUEUE_DEPTH-1:0]                        cmd_entry,
  output logic                                          cmd_from_queue,
  output logic                                          cmd_column,
  output logic                                          cmd_aged,
  output logic                                          cmd_refresh,
  output logic                                          cmd_served,
  output logic [SLOT_W-1:0]                             cmd_slot,
  output logic [NUM_PORTS-1:0]                          rd_issue,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]               rd_tag
);

  localparam int CLASSES = SCHED_RANKS + 4;

  logic [QUEUE_DEPTH-1:0][SCHED_RANKS-1:0]    rank_hot;
  logic [QUEUE_DEPTH-1:0]                     bus_ready;
  logic [QUEUE_DEPTH-1:0]                     ready;
  logic [SCHED_RANKS-1:0]                     rank_any;
  logic                                       refresh_ready;
  logic                                       drain_ready;
  logic                                       idle_ready;
  logic [CLASSES-1:0]                         class_any;
  logic [CLASSES-1:0]                         class_pick;
  logic [SCHED_RANKS-1:0]                     rank_pick;
  logic [QUEUE_DEPTH-1:0]                     rank_winner;
  logic [QUEUE_DEPTH-1:0]                     winner;
  logic                                       go;
  logic                                       pick_entry;
  logic                                       pick_refresh;
  logic                                       pick_drain;

  logic                                       win_open;
  logic                                       win_hit;
  logic                                       win_write;
  logic [BANK_W-1:0]                          win_bank;
  logic [ROW_W-1:0]                           win_row;
  logic [COL_W-1:0]                           win_col;
  logic [TAG_W-1:0]                           win_tag;
  logic [PORT_W-1:0]                          win_port;
  logic [NUM_PORTS-1:0]                       port_win;
  logic [NUM_PORTS-1:0][TAG_W-1:0]            port_tag;
  logic [2:0]                                 win_code;
  logic [2:0]                                 code_next;
  logic [BANK_W-1:0]                          bank_next;
  logic                                       served_next;

  // correct the registered eligibility: the previous command's bank and the
  // bus timers
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_ready
    assign rank_hot[i] = SCHED_RANKS'(1) << entry_rank[i];
    assign bus_ready[i] = !entry_open[i] ? act_ok : (!entry_hit[i] || (entry_write[i] ? wr_ok[entry_bank[i][3:2]] : rd_ok[entry_bank[i][3:2]]));
    assign ready[i] = entry_eligible[i] && !cmd_bank_hot[entry_bank[i]] && bus_ready[i];
  end

  // a request that reached a bank in the previous cycle was not yet seen by
  // the precharge candidates, nor by refresh outside refresh slots
  assign refresh_ready = refresh_valid && !cmd_bank_hot[refresh_bank] && !(bank_arrived[refresh_bank] && !refresh_first);
  assign drain_ready = drain_valid && !cmd_bank_hot[drain_bank] && !bank_arrived[drain_bank];
  assign idle_ready = idle_valid && !cmd_bank_hot[idle_bank] && !bank_arrived[idle_bank];

  // find the first class with a ready candidate
  always_comb begin
    rank_any = '0;
    for (int r = 0; r < SCHED_RANKS; r++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        logic [SCHED_RANKS-1:0] hot_row;

        hot_row = rank_hot[i];
        rank_any[r] = rank_any[r] | (ready[i] && hot_row[r]);
      end
    end
  end

  assign class_any = {idle_ready, refresh_ready && !refresh_first, drain_ready, rank_any[SCHED_RANKS-1:2], refresh_ready && refresh_first, rank_any[1:0]};
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    if (c == 0) begin : g_first
      assign class_pick[c] = class_any[c];
    end else begin : g_later
      assign class_pick[c] = class_any[c] && !(|class_any[c-1:0]);
    end
  end

  assign rank_pick = {class_pick[CLASSES-4:3], class_pick[1:0]};
  assign pick_entry = |rank_pick;
  assign pick_refresh = class_pick[2] || class_pick[CLASSES-2];
  assign pick_drain = class_pick[CLASSES-3];

  // oldest ready entry of each rank, found in parallel with the choice of
  // the rank: an entry wins its rank when no older ready entry has the same
  // rank, and the winner is the one of the chosen rank (no priority chain)
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_win
    logic [QUEUE_DEPTH-1:0] beaten;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_older
      if (i == j) begin : g_self
        assign beaten[j] = 1'b0;
      end else begin : g_other
        assign beaten[j] = ready[j] && entry_older[j][i] && (entry_rank[j] == entry_rank[i]);
      end
    end

    assign rank_winner[i] = ready[i] && !(|beaten);
    assign winner[i] = rank_winner[i] && |(rank_hot[i] & rank_pick);
  end

  // fields of the winner
  always_comb begin
    win_open = 1'b0;
    win_hit = 1'b0;
    win_write = 1'b0;
    win_bank = '0;
    win_row = '0;
    win_col = '0;
    win_tag = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      win_open = win_open | (winner[i] && entry_open[i]);
      win_hit = win_hit | (winner[i] && entry_hit[i]);
      win_write = win_write | (winner[i] && entry_write[i]);
      win_bank = win_bank | (winner[i] ? entry_bank[i] : '0);
      win_row = win_row | (winner[i] ? entry_row[i] : '0);
      win_col = win_col | (winner[i] ? entry_col[i] : '0);
      win_tag = win_tag | (winner[i] ? entry_tag[i] : '0);
    end
  end

  // port and tag by port: each port owns a fixed group of
  // SCHED_PORT_ENTRIES entries, so these need only the group's winner bits.
  // The group is an integer index: Yosys sized the division inside a
  // PORT_W cast to two bits and gave every winner to port 0.
  always_comb begin
    port_win = '0;
    port_tag = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      port_win[i / SCHED_PORT_ENTRIES] = port_win[i / SCHED_PORT_ENTRIES] | winner[i];
      port_tag[i / SCHED_PORT_ENTRIES] = port_tag[i / SCHED_PORT_ENTRIES] | (winner[i] ? entry_tag[i] : '0);
    end
  end

  always_comb begin
    win_port = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      win_port = win_port | (port_win[p] ? PORT_W'(p) : '0);
    end
  end

  always_comb begin
    if (!win_open) begin
      win_code = CMD_ACT;
    end else if (win_hit && win_write) begin
      win_code = CMD_WR;
    end else if (win_hit) begin
      win_code = CMD_RD;
    end else begin
      win_code = CMD_PRE;
    end
  end

  // nothing in the ACT2 cycle, during an update or before frame 0
  assign go = !block_all && !hold && slot_valid && |class_any;

  always_comb begin
    code_next = CMD_PRE;
    bank_next = idle_bank;
    if (pick_entry) begin
      code_next = win_code;
      bank_next = win_bank;
    end else if (pick_refresh) begin
      code_next = refresh_is_pre ? CMD_PRE : CMD_REF;
      bank_next = refresh_bank;
    end else if (pick_drain) begin
      bank_next = drain_bank;
    end
  end

  // a column command for the slot owner marks the running slot served; an
  // owner's ACT or close-on-idle PRE does not, so that the guard keeps the
  // slot for the column command that follows
  assign served_next = (slot_kind == SLOT_RESERVED) && pick_entry && rank_pick[0];

  assign select_write = (go && pick_entry && win_open && win_hit && win_write) ? port_win : '0;
  assign select_tag = port_tag;

  // command register
  logic [2:0] code_issued;

  assign code_issued = go ? code_next : CMD_NOP;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_code <= CMD_NOP;
      cmd_bank <= '0;
      cmd_row <= '0;
      cmd_col <= '0;
      cmd_port <= '0;
      cmd_tag <= '0;
    end else begin
      cmd_valid <= go;
      cmd_code <= code_issued;
      cmd_bank <= bank_next;
      cmd_row <= win_row;
      cmd_col <= win_col;
      cmd_port <= win_port;
      cmd_tag <= win_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_entry <= '0;
      cmd_from_queue <= 1'b0;
      cmd_column <= 1'b0;
      cmd_aged <= 1'b0;
      cmd_refresh <= 1'b0;
      cmd_served <= 1'b0;
      cmd_slot <= '0;
      rd_issue <= '0;
      rd_tag <= '0;
    end else begin
      cmd_entry <= (go && pick_entry) ? winner : '0;
      cmd_from_queue <= go && pick_entry;
      cmd_column <= go && pick_entry && win_open && win_hit;
      // in degraded mode rank 2 holds only aged HI requests outside their own slots
      cmd_aged <= go && rank_pick[2] && win_open && win_hit && degraded;
      cmd_refresh <= go && pick_refresh;
      cmd_served <= go && served_next;
      cmd_slot <= slot_index;
      for (int p = 0; p < NUM_PORTS; p++) begin
        rd_issue[p] <= go && pick_entry && win_open && win_hit && !win_write && port_win[p];
        if (go && pick_entry && win_open && win_hit && !win_write && port_win[p]) begin
          rd_tag[p] <= port_tag[p];
        end
      end
    end
  end

  // Decode the command once, so that the bank state and the queue entries
  // start from a flop of the kind and of the bank rather than from the code.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_act <= 1'b0;
      cmd_rd <= 1'b0;
      cmd_wr <= 1'b0;
      cmd_pre <= 1'b0;
      cmd_ref <= 1'b0;
      cmd_bank_hot <= '0;
    end else begin
      cmd_act <= (code_issued == CMD_ACT);
      cmd_rd <= (code_issued == CMD_RD);
      cmd_wr <= (code_issued == CMD_WR);
      cmd_pre <= (code_issued == CMD_PRE);
      cmd_ref <= (code_issued == CMD_REF);
      cmd_bank_hot <= go ? (BANKS'(1) << bank_next) : '0;
    end
  end

  // The pins get their own copy of the command register, so that the pin
  // flops drive only the output buffers. Both copies have the same inputs,
  // and synthesis merges such flops unless both processes carry keep.
  logic                pin_valid_q;
  logic [2:0]          pin_code_q;
  logic [BANK_W-1:0]   pin_bank_q;
  logic [ROW_W-1:0]    pin_row_q;
  logic [COL_W-1:0]    pin_col_q;
  logic [PORT_W-1:0]   pin_port_q;
  logic [TAG_W-1:0]    pin_tag_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_code_q <= CMD_NOP;
      pin_bank_q <= '0;
      pin_row_q <= '0;
      pin_col_q <= '0;
      pin_port_q <= '0;
      pin_tag_q <= '0;
    end else begin
      pin_valid_q <= go;
      pin_code_q <= code_issued;
      pin_bank_q <= bank_next;
      pin_row_q <= win_row;
      pin_col_q <= win_col;
      pin_port_q <= win_port;
      pin_tag_q <= win_tag;
    end
  end

  assign pin_valid = pin_valid_q;
  assign pin_code = pin_code_q;
  assign pin_bank = pin_bank_q;
  assign pin_row = pin_row_q;
  assign pin_col = pin_col_q;
  assign pin_port = pin_port_q;
  assign pin_tag = pin_tag_q;

endmodule
