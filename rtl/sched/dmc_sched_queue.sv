// Scheduler request queue

module dmc_sched_queue
  import dmc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  // requests from the ports, written in the cycle they arrive
  input  logic [NUM_PORTS-1:0]                        req_valid,
  input  logic [NUM_PORTS-1:0]                        req_write,
  input  logic [NUM_PORTS-1:0][BANK_W-1:0]            req_bank,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]             req_row,
  input  logic [NUM_PORTS-1:0][COL_W-1:0]             req_col,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]            req_tag,
  output logic [NUM_PORTS-1:0]                        arrive_lost,

  // command register, decoded
  input  logic                                        cmd_act,
  input  logic                                        cmd_rd,
  input  logic                                        cmd_wr,
  input  logic                                        cmd_pre,
  input  logic [BANKS-1:0]                            cmd_bank_hot,
  input  logic [ROW_W-1:0]                            cmd_row,
  input  logic [COL_W-1:0]                            cmd_col,
  input  logic [QUEUE_DEPTH-1:0]                      cmd_entry,
  input  logic                                        cmd_aged,

  // bank view of the next cycle
  input  logic [BANKS-1:0]                            bank_open,
  input  logic [BANKS-1:0][ROW_W-1:0]                 bank_row,
  input  logic [BANKS-1:0]                            bank_act_ready,
  input  logic [BANKS-1:0]                            bank_col_ready,
  input  logic [BANKS-1:0]                            bank_pre_ready,
  input  logic [BANKS-1:0][PORT_W-1:0]                bank_owner,
  input  logic [BANKS-1:0]                            bank_private,

  // guard of the next cycle
  input  logic                                        guard_valid,
  input  logic [BANKS-1:0]                            hold_bank,
  input  logic [BANKS-1:0]                            hold_bank_inherited,
  input  logic [NUM_PORTS-1:0]                        shared_pre_hold,
  input  logic [NUM_PORTS-1:0]                        shared_act_hold,
  input  logic [NUM_PORTS-1:0]                        shared_rd_hold,
  input  logic [NUM_PORTS-1:0]                        shared_wr_hold,
  input  logic [NUM_PORTS-1:0]                        hold_act,
  input  logic [NUM_PORTS-1:0]                        hold_rd,
  input  logic [NUM_PORTS-1:0]                        hold_wr,

  // slot, mode and policy of the next cycle
  input  logic                                        slot_reserved,
  input  logic [PORT_W-1:0]                           slot_owner,
  input  logic                                        order_degraded,
  input  logic                                        mode_degraded,
  input  logic                                        changing,
  input  logic [NUM_PORTS-1:0]                        port_hi,
  input  logic [NUM_PORTS-1:0]                        port_drop,
  input  logic [NUM_PORTS-1:0]                        port_throttle,
  input  logic [NUM_PORTS-1:0]                        throttle_left,
  input  logic [5:0]                                  write_high,
  input  logic [5:0]                                  write_low,
  input  logic                                        refresh_target_valid,
  input  logic [BANK_W-1:0]                           refresh_target_bank,
  input  logic [BANKS-1:0]                            refresh_urgent,
  input  logic [15:0]                                 overrun_limit,

  // entries for selection
  output logic [QUEUE_DEPTH-1:0]                      entry_eligible,
  output logic [QUEUE_DEPTH-1:0][SCHED_RANK_W-1:0]    entry_rank,
  output logic [QUEUE_DEPTH-1:0]                      entry_open,
  output logic [QUEUE_DEPTH-1:0]                      entry_hit,
  output logic [QUEUE_DEPTH-1:0]                      entry_write,
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]     entry_older,
  output logic [QUEUE_DEPTH-1:0][BANK_W-1:0]          entry_bank,
  output logic [QUEUE_DEPTH-1:0][ROW_W-1:0]           entry_row,
  output logic [QUEUE_DEPTH-1:0][COL_W-1:0]           entry_col,
  output logic [QUEUE_DEPTH-1:0][TAG_W-1:0]           entry_tag,

  // summaries
  output logic [BANKS-1:0]                            bank_queued,
  output logic [BANKS-1:0]                            bank_hi_queued,
  output logic [BANKS-1:0]                            bank_needed,
  output logic [BANKS-1:0]                            bank_arrived,
  output logic [NUM_PORTS-1:0][BANKS-1:0]             owner_queued,
  output logic [NUM_PORTS-1:0]                        port_overrun,
  output logic                                        joined_queued
);

  localparam int PAYLOAD_W = BANK_W + ROW_W + COL_W + TAG_W + 1 + SCHED_STAMP_W;
  // aged HI column commands in a row that keep one direction in degraded mode
  localparam int AGED_RUN = 8;

  // allocation: each port writes its own consecutive entries
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              pick;
  logic [QUEUE_DEPTH-1:0]                             allocate;

  // entry state
  logic [QUEUE_DEPTH-1:0]                             valid_q;
  logic [QUEUE_DEPTH-1:0][PAYLOAD_W-1:0]              payload_q;
  logic [QUEUE_DEPTH-1:0]                             write_e;
  logic [QUEUE_DEPTH-1:0][PORT_W-1:0]                 entry_port;
  logic [QUEUE_DEPTH-1:0][SCHED_STAMP_W-1:0]          stamp_e;
  logic [QUEUE_DEPTH-1:0]                             open_q;
  logic [QUEUE_DEPTH-1:0]                             hit_q;
  logic [QUEUE_DEPTH-1:0][SCHED_COUNT_W-1:0]          count_q;
  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0]              waited_q;
  logic [QUEUE_DEPTH-1:0]                             aged_q;
  logic [QUEUE_DEPTH-1:0]                             late_q;
  logic [QUEUE_DEPTH-1:0]                             over_q;
  logic [QUEUE_DEPTH-1:0]                             joined_q;
  logic [QUEUE_DEPTH-1:0]                             eligible_q;
  logic [QUEUE_DEPTH-1:0][SCHED_RANK_W-1:0]            rank_q;

  logic [QUEUE_DEPTH-1:0]                             valid_next;
  logic [QUEUE_DEPTH-1:0]                             open_next;
  logic [QUEUE_DEPTH-1:0]                             hit_next;
  logic [QUEUE_DEPTH-1:0][SCHED_COUNT_W-1:0]          count_next;
  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0]              waited_next;
  logic [QUEUE_DEPTH-1:0]                             aged_next;
  logic [QUEUE_DEPTH-1:0]                             late_next;
  logic [QUEUE_DEPTH-1:0]                             over_next;
  logic [QUEUE_DEPTH-1:0]                             joined_next;
  logic [QUEUE_DEPTH-1:0]                             eligible_next;
  logic [QUEUE_DEPTH-1:0]                             candidate_q;
  logic [QUEUE_DEPTH-1:0]                             candidate_next;
  logic [QUEUE_DEPTH-1:0][SCHED_RANK_W-1:0]            rank_next;

  // command register effects
  logic                                               cmd_column;
  logic [QUEUE_DEPTH-1:0]                             bank_match;
  logic [QUEUE_DEPTH-1:0]                             issue;
  logic [QUEUE_DEPTH-1:0]                             row_match;
  logic [QUEUE_DEPTH-1:0]                             block_match;

  // arrivals by port
  logic [BANKS-1:0]                                   ready_hit;
  logic [BANKS-1:0]                                   ready_miss;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              arrive_same;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              arrive_same_row;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              arrive_same_bank;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                arrive_pair;
  logic [NUM_PORTS-1:0]                               arrive_blocked;
  logic [NUM_PORTS-1:0]                               arrive_open;
  logic [NUM_PORTS-1:0]                               arrive_hit;
  logic [NUM_PORTS-1:0][BANKS-1:0]                    free_own;
  logic [BANKS-1:0]                                   free_inherited;
  logic [NUM_PORTS-1:0]                               owns_slot;
  logic                                               owner_hold_act;
  logic                                               owner_hold_rd;
  logic                                               owner_hold_wr;
  logic [NUM_PORTS-1:0]                               arrive_shared;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                arrive_queued_by;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                arrive_other_row_by;
  logic [NUM_PORTS-1:0]                               arrive_eligible;
  logic [NUM_PORTS-1:0][SCHED_RANK_W-1:0]              arrive_rank;
  logic [NUM_PORTS-1:0][PAYLOAD_W-1:0]                arrive_payload;

  // arrivals of the previous cycle, finished this cycle
  logic [NUM_PORTS-1:0]                               done_valid_q;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              done_entry_q;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              done_same_q;
  logic [NUM_PORTS-1:0]                               done_write_q;
  logic [NUM_PORTS-1:0]                               done_blocked_q;
  logic [NUM_PORTS-1:0][QUEUE_DEPTH-1:0]              arrive_same_full;
  logic [NUM_PORTS-1:0][SCHED_COUNT_W-1:0]            done_count;
  logic [QUEUE_DEPTH-1:0]                             done_init;
  logic [QUEUE_DEPTH-1:0][SCHED_COUNT_W-1:0]          done_init_count;
  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0]              mark;

  // time stamps
  logic [SCHED_STAMP_W-1:0]                           now_q;
  logic [6:0]                                         aged_stamp;
  logic [SCHED_STAMP_W-1:0]                           over_stamp;

  // policy summaries
  logic [QUEUE_DEPTH-1:0]                             entry_hi;
  logic [QUEUE_DEPTH-1:0]                             entry_throttle;
  logic [QUEUE_DEPTH-1:0]                             entry_blocked;
  logic [QUEUE_DEPTH-1:0]                             lo_write;
  logic [QUEUE_DEPTH-1:0]                             lo_read_free;
  logic [SCHED_COUNT_W-1:0]                           lo_write_count;
  logic [SCHED_RANKS-1:0]                             any_read;
  logic [SCHED_RANKS-1:0]                             any_write;
  logic                                               hold_reads;
  logic                                               hold_writes;
  logic                                               run_write_q;
  logic [3:0]                                         run_count_q;
  logic                                               run_write_next;
  logic [3:0]                                         run_count_next;
  logic                                               aged_both;
  logic [QUEUE_DEPTH-1:0]                             strong_direction;
  logic                                               strong_read;
  logic                                               strong_write;
  logic                                               changing_q;
  logic                                               aged_write;
  logic [NUM_PORTS-1:0]                               arrive_candidate;
  logic                                               write_phase_q;
  logic                                               write_phase_next;
  logic                                               lo_reads_free;
  logic [NUM_PORTS-1:0][BANKS-1:0]                    arrive_bank_hot;
  logic [NUM_PORTS-1:0]                               arrive_needed;
  logic [BANKS-1:0]                                   arrive_queued;
  logic [BANKS-1:0]                                   arrive_hi_queued;
  logic [BANKS-1:0]                                   arrive_needed_hot;
  logic [BANK_W-1:0]                                  scan_bank_q;
  logic                                               scan_queued;
  logic                                               scan_hi_queued;
  logic                                               scan_needed;
  logic [BANKS-1:0]                                   queued_q;
  logic [BANKS-1:0]                                   hi_queued_q;
  logic [BANKS-1:0]                                   needed_q;
  logic [BANKS-1:0]                                   arrived_q;
  logic [BANKS-1:0]                                   arrived_hi_q;
  logic [BANKS-1:0]                                   arrived_needed_q;
  logic                                               cmd_shared;
  logic [NUM_PORTS-1:0]                               recount_queued;
  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0]              queued_by_q;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]            pair_off_row;
  logic [QUEUE_DEPTH-1:0][NUM_PORTS-1:0]              queued_by_next;
  logic [NUM_PORTS-1:0][BANKS-1:0]                    owner_queued_q;

  // bank claims of aged and pressing requests
  logic [QUEUE_DEPTH-1:0]                             claim_q;
  logic [QUEUE_DEPTH-1:0]                             claim_next;
  logic [QUEUE_DEPTH-1:0]                             yield_q;
  logic [QUEUE_DEPTH-1:0]                             yield_next;
  logic [QUEUE_DEPTH-1:0]                             claim_strong;
  logic [QUEUE_DEPTH-1:0]                             scan_match;
  logic                                               scan_column;
  logic                                               scan_other;
  logic                                               scan_strong_column;
  logic                                               scan_strong_other;
  logic [NUM_PORTS-1:0]                               arrive_claim;
  logic [QUEUE_DEPTH-1:0]                             scan_claim;
  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0]            precedes;
  logic [QUEUE_DEPTH-1:0]                             setting_read;
  logic [QUEUE_DEPTH-1:0]                             setting_write;
  logic                                               oldest_write;
  logic                                               oldest_write_q;
  logic                                               oldest_read_q;
  logic [NUM_PORTS-1:0]                               arrive_claimed;

  // population count as a balanced adder tree
  function automatic logic [SCHED_COUNT_W-1:0] count_ones(input logic [QUEUE_DEPTH-1:0] bits);
    logic [QUEUE_DEPTH-1:0][SCHED_COUNT_W-1:0] sums;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      sums[i] = SCHED_COUNT_W'(bits[i]);
    end
    for (int span = 1; span < QUEUE_DEPTH; span = span * 2) begin
      for (int i = 0; i + span < QUEUE_DEPTH; i = i + 2 * span) begin
        sums[i] = sums[i] + sums[i + span];
      end
    end
    return sums[0];
  endfunction

  // Eligibility and rank of one request for the next cycle, returned as
  // {claim, eligible, rank}. The rank puts the slot owner first, then the
  // order of a free cycle for the mode. A HI request past the age cap ranks
  // with the aged LO requests in normal mode and ahead of the other HI
  // requests in degraded mode, so that the direction hold turns the bus to
  // it. Without this a stream of LO reads keeps a HI write out of every free
  // cycle, and in degraded mode a HI port's own younger writes restart tWTR
  // before its older read for ever. A ready request that is aged or pressing
  // claims its bank, whatever its next command.
  function automatic logic [SCHED_RANK_W+1:0] rank_request(
    // request
    input logic valid,
    input logic blocked,
    input logic write,
    input logic open,
    input logic hit,
    input logic ready,
    input logic bank_free,
    input logic refresh_bank,
    input logic urgent_bank,
    input logic aged,
    input logic joined,
    input logic waited,
    input logic hi_waiting,
    input logic inherited,
    // the request's port: class, mode action, limit left, slot and bus part
    input logic hi,
    input logic drop_port,
    input logic throttle_port,
    input logic limit_left,
    input logic slot_of_port,
    input logic port_act_held,
    input logic port_rd_held,
    input logic port_wr_held,
    // bus part of the slot owner, for an inherited request
    input logic owner_act_held,
    input logic owner_rd_held,
    input logic owner_wr_held,
    // slot, mode and policy of the next cycle
    input logic guard_on,
    input logic reserved,
    input logic degraded,
    input logic change,
    input logic batch_writes,
    input logic reads_free
  );
    logic                    drop;
    logic                    throttle;
    logic                    own;
    logic                    acting_owner;
    logic                    draining;
    logic                    pressing;
    logic                    claim;
    logic                    permit;
    logic                    column;
    logic                    activate;
    logic                    root;
    logic                    batch;
    logic                    candidate;
    logic                    bus_hold;
    logic                    refresh_block;
    logic                    eligible;
    logic [SCHED_RANK_W-1:0] rank;

    drop = !hi && drop_port;
    throttle = !hi && throttle_port;

    // acting port: an inherited request acts for the slot owner
    own = reserved && (slot_of_port || inherited);
    acting_owner = reserved && inherited;

    // mode permission
    draining = change && (drop || joined);
    permit = 1'b1;
    if (change && throttle) begin
      permit = joined;
    end else if (degraded && throttle) begin
      permit = limit_left;
    end else if (degraded && drop) begin
      permit = 1'b0;
    end

    // an LO root blocker of a HI request presses, as a draining one does
    pressing = !hi && (draining || (hi_waiting && !blocked));
    claim = valid && !blocked && permit && (aged || pressing);

    // next command of the request
    column = open && hit;
    activate = !open;

    // write batching: a write between batches waits while a free read waits
    root = waited && !blocked;
    batch = draining || (write == batch_writes);
    candidate = hi || own || aged || batch || !write || !reads_free || root;

    // guard bus part and refresh hold
    bus_hold = 1'b0;
    if (activate) begin
      bus_hold = acting_owner ? owner_act_held : port_act_held;
    end else if (column && write) begin
      bus_hold = acting_owner ? owner_wr_held : port_wr_held;
    end else if (column) begin
      bus_hold = acting_owner ? owner_rd_held : port_rd_held;
    end

    // Keep requests off an urgent bank but for the owner's slot, or its row
    // hits restart tRTP before the refresh precharge for ever.
    refresh_block = !own && ((activate && refresh_bank) || ((activate || column) && urgent_bank));

    eligible = valid && !blocked && permit && candidate && ready && bank_free && !refresh_block && !bus_hold && guard_on;

    if (own) begin
      rank = column ? SCHED_RANK_W'(0) : SCHED_RANK_W'(1);
    end else if (degraded && hi && aged) begin
      rank = SCHED_RANK_W'(2);
    end else if (degraded && hi) begin
      rank = column ? SCHED_RANK_W'(3) : SCHED_RANK_W'(4);
    end else if (degraded && (aged || pressing)) begin
      rank = SCHED_RANK_W'(5);
    end else if (degraded && batch) begin
      rank = column ? SCHED_RANK_W'(6) : SCHED_RANK_W'(7);
    end else if (degraded) begin
      rank = column ? SCHED_RANK_W'(8) : SCHED_RANK_W'(9);
    end else if (aged || pressing) begin
      rank = SCHED_RANK_W'(2);
    end else if (hi) begin
      rank = column ? SCHED_RANK_W'(7) : SCHED_RANK_W'(8);
    end else if (batch) begin
      rank = column ? SCHED_RANK_W'(3) : SCHED_RANK_W'(4);
    end else begin
      rank = column ? SCHED_RANK_W'(5) : SCHED_RANK_W'(6);
    end

    return {claim, eligible, rank};
  endfunction

  dmc_sched_alloc u_alloc (
    .clk          (clk),
    .rst_n        (rst_n),
    .entry_valid  (valid_q),
    .arrive       (req_valid),
    .pick         (pick),
    .allocate     (allocate),
    .arrive_lost  (arrive_lost)
  );

  dmc_sched_age u_age (
    .clk      (clk),
    .rst_n    (rst_n),
    .allocate (allocate),
    .older    (entry_older)
  );

  // unpack the payload
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_unpack
    assign {stamp_e[i], write_e[i], entry_tag[i], entry_col[i], entry_row[i], entry_bank[i]} = payload_q[i];
    assign entry_port[i] = PORT_W'(i / SCHED_PORT_ENTRIES);
  end

  // command register effects on the entries
  assign cmd_column = cmd_rd || cmd_wr;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_match
    assign issue[i] = cmd_column && cmd_entry[i];
    assign bank_match[i] = cmd_bank_hot[entry_bank[i]];
    assign row_match[i] = bank_match[i] && (entry_row[i] == cmd_row);
    assign block_match[i] = row_match[i] && (entry_col[i] == cmd_col);
  end

  // readiness of a bank for a request that hits or misses its open row
  for (genvar b = 0; b < BANKS; b++) begin : g_ready
    assign ready_hit[b] = bank_open[b] ? bank_col_ready[b] : bank_act_ready[b];
    assign ready_miss[b] = bank_open[b] ? bank_pre_ready[b] : bank_act_ready[b];
  end

  // slot and guard bus part by port, and of the slot owner for a request
  // acting for it
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_slot_port
    assign owns_slot[p] = (slot_owner == PORT_W'(p));
  end

  assign owner_hold_act = hold_act[slot_owner];
  assign owner_hold_rd = hold_rd[slot_owner];
  assign owner_hold_wr = hold_wr[slot_owner];

  // guard bank part as seen by each port, and by a request acting for the
  // slot owner
  for (genvar b = 0; b < BANKS; b++) begin : g_free
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign free_own[p][b] = !hold_bank[b] || (bank_private[b] && (bank_owner[b] == PORT_W'(p)));
    end
    assign free_inherited[b] = !hold_bank_inherited[b];
  end

  // arrivals by port: bank view, same-block check and eligibility
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_arrive
    logic                    bank_free;
    logic                    refresh_bank;

    assign arrive_payload[p] = {now_q, req_write[p], req_tag[p], req_col[p], req_row[p], req_bank[p]};

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_entry
      assign arrive_same_bank[p][j] = (entry_bank[j] == req_bank[p]);
      assign arrive_same_row[p][j] = (entry_row[j] == req_row[p]);
      assign arrive_same[p][j] = valid_q[j] && !issue[j] && arrive_same_bank[p][j] && arrive_same_row[p][j] && (entry_col[j] == req_col[p]);
    end

    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_pair
      if (q < p) begin : g_lower
        assign arrive_pair[p][q] = req_valid[q] && (req_bank[q] == req_bank[p]) && (req_row[q] == req_row[p]) && (req_col[q] == req_col[p]);
      end else begin : g_none
        assign arrive_pair[p][q] = 1'b0;
      end
    end

    assign arrive_blocked[p] = (|(arrive_same[p] & (write_e | {QUEUE_DEPTH{req_write[p]}}))) || (|(arrive_pair[p] & (req_write | {NUM_PORTS{req_write[p]}})));
    assign arrive_open[p] = bank_open[req_bank[p]];
    assign arrive_hit[p] = (bank_row[req_bank[p]] == req_row[p]);
    assign bank_free = free_own[p][req_bank[p]];
    assign arrive_shared[p] = !bank_private[req_bank[p]];
    assign refresh_bank = refresh_target_valid && (refresh_target_bank == req_bank[p]);

    // Work out the request both as a row hit and as a miss and let the row
    // compare pick one at the end, with the same-block check, so that the
    // two longest parts of the request pins' path run side by side.
    for (genvar h = 0; h < 2; h++) begin : g_case
      logic                    held;
      logic                    ready_case;
      logic [NUM_PORTS-1:0]    shared_holders;
      logic                    free_case;
      logic [SCHED_RANK_W+1:0] result_case;
      logic                    eligible_case;
      logic                    direction_case;
      logic [SCHED_RANK_W-1:0] rank_case;

      assign ready_case = (h == 1) ? ready_hit[req_bank[p]] : ready_miss[req_bank[p]];
      if (h == 1) begin : g_hit
        assign shared_holders = arrive_other_row_by[p] & (!arrive_open[p] ? shared_act_hold : (req_write[p] ? shared_wr_hold : shared_rd_hold));
      end else begin : g_miss
        assign shared_holders = !arrive_open[p] ? (arrive_other_row_by[p] & shared_act_hold) : (arrive_queued_by[p] & shared_pre_hold);
      end
      assign free_case = bank_free && !(|shared_holders);
      assign held = arrive_open[p] && (h == 1) && (rank_case != '0) && (req_write[p] ? hold_writes : hold_reads);

      assign result_case = rank_request(
        .valid          (1'b1),
        .blocked        (1'b0),
        .write          (req_write[p]),
        .open           (arrive_open[p]),
        .hit            (h == 1),
        .ready          (ready_case),
        .bank_free      (free_case),
        .refresh_bank   (refresh_bank),
        .urgent_bank    (refresh_urgent[req_bank[p]]),
        .aged           (1'b0),
        .joined         (1'b0),
        .waited         (1'b0),
        .hi_waiting     (1'b0),
        .inherited      (1'b0),
        .hi             (port_hi[p]),
        .drop_port      (port_drop[p]),
        .throttle_port  (port_throttle[p]),
        .limit_left     (throttle_left[p]),
        .slot_of_port   (owns_slot[p]),
        .port_act_held  (hold_act[p]),
        .port_rd_held   (hold_rd[p]),
        .port_wr_held   (hold_wr[p]),
        .owner_act_held (owner_hold_act),
        .owner_rd_held  (owner_hold_rd),
        .owner_wr_held  (owner_hold_wr),
        .guard_on       (guard_valid),
        .reserved       (slot_reserved),
        .degraded       (order_degraded),
        .change         (changing),
        .batch_writes   (write_phase_next),
        .reads_free     (lo_reads_free)
      );
      assign eligible_case = result_case[SCHED_RANK_W];
      assign rank_case = result_case[SCHED_RANK_W-1:0];

      assign direction_case = eligible_case && !held;
    end

    assign arrive_candidate[p] = !arrive_blocked[p] && (arrive_hit[p] ? g_case[1].eligible_case : g_case[0].eligible_case);
    assign arrive_eligible[p] = !arrive_blocked[p] && (arrive_hit[p] ? g_case[1].direction_case : g_case[0].direction_case);
    assign arrive_rank[p] = arrive_hit[p] ? g_case[1].rank_case : g_case[0].rank_case;
    assign arrive_claim[p] = g_case[0].result_case[SCHED_RANK_W+1];

    // Yield while a claim that can hold the port is queued on the bank. The
    // next command is not known here, so the entry waits for its bank's scan.
    assign arrive_claimed[p] = |(arrive_same_bank[p] & claim_q & ((port_hi[p] && order_degraded) ? claim_strong : '1));
  end

  // the same-block vector of a port also names the entries that lower ports
  // write in this cycle
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [NUM_PORTS-1:0] pair_row;

      pair_row = arrive_pair[p];
      arrive_same_full[p] = arrive_same[p];
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (pair_row[q]) begin
          arrive_same_full[p] = arrive_same_full[p] | pick[q];
        end
      end
    end
  end

  // Other ports' requests on each arrival's shared bank, queued or arriving
  // beside it, and those off the arrival's own row
  always_comb begin
    arrive_queued_by = '0;
    arrive_other_row_by = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (arrive_shared[p] && valid_q[j] && !issue[j] && arrive_same_bank[p][j] && (entry_port[j] != PORT_W'(p))) begin
          arrive_queued_by[p][entry_port[j]] = 1'b1;
          if (!arrive_same_row[p][j]) begin
            arrive_other_row_by[p][entry_port[j]] = 1'b1;
          end
        end
      end
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (arrive_shared[p] && (q != p) && req_valid[q] && (req_bank[q] == req_bank[p])) begin
          arrive_queued_by[p][q] = 1'b1;
          if (req_row[q] != req_row[p]) begin
            arrive_other_row_by[p][q] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= '0;
      done_entry_q <= '0;
      done_same_q <= '0;
      done_write_q <= '0;
      done_blocked_q <= '0;
    end else begin
      done_valid_q <= req_valid;
      done_entry_q <= pick;
      done_same_q <= arrive_same_full;
      done_write_q <= req_write;
      done_blocked_q <= arrive_blocked;
    end
  end

  // finish last cycle's arrivals: exact blocker count and root marks
  always_comb begin
    done_init = '0;
    done_init_count = '0;
    mark = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [QUEUE_DEPTH-1:0] entry_row_hot;
      logic [QUEUE_DEPTH-1:0] same_row;

      entry_row_hot = done_entry_q[p];
      same_row = done_same_q[p];
      done_count[p] = count_ones(same_row & valid_q & ~issue & (write_e | {QUEUE_DEPTH{done_write_q[p]}}));
      if (done_valid_q[p]) begin
        done_init = done_init | entry_row_hot;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (entry_row_hot[i]) begin
            done_init_count[i] = done_count[p];
          end
          if (done_blocked_q[p] && same_row[i]) begin
            mark[i] = mark[i] | (NUM_PORTS'(1) << p);
          end
        end
      end
    end
  end

  // Time stamps: aged after SCHED_AGE_CAP cycles, late at the 7-bit stamp's
  // next match (three age caps), over the limit after OVERRUN_LIMIT cycles,
  // each seen in the cycle after it passes.
  assign aged_stamp = 7'(now_q - SCHED_STAMP_W'(SCHED_AGE_CAP));
  assign over_stamp = now_q - SCHED_STAMP_W'(overrun_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + SCHED_STAMP_W'(1);
    end
  end

  // The change as registered: the direction comes from registered claims
  // anyway, and the mode's next state is at the end of the bank state's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changing_q <= 1'b0;
    end else begin
      changing_q <= changing;
    end
  end

  // per-entry policy bits
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_policy
    assign strong_direction[i] = entry_hi[i] || ((waited_q[i] & port_hi) != '0)
                                 || (changing_q && (port_drop[entry_port[i]] || joined_q[i]));
    assign entry_hi[i] = port_hi[entry_port[i]];
    assign entry_throttle[i] = !entry_hi[i] && port_throttle[entry_port[i]];
    assign entry_blocked[i] = (count_q[i] != '0);
    assign lo_write[i] = valid_q[i] && !entry_hi[i] && write_e[i];
    assign lo_read_free[i] = valid_q[i] && !entry_hi[i] && !write_e[i] && !entry_blocked[i];
  end

  // run of aged HI column commands in degraded mode and while returning
  always_comb begin
    run_write_next = run_write_q;
    run_count_next = run_count_q;
    if (cmd_aged && (cmd_wr == run_write_q)) begin
      run_count_next = (run_count_q == 4'(AGED_RUN)) ? run_count_q : run_count_q + 4'd1;
    end else if (cmd_aged) begin
      run_write_next = cmd_wr;
      run_count_next = 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_write_q <= 1'b0;
      run_count_q <= '0;
    end else begin
      run_write_q <= run_write_next;
      run_count_q <= run_count_next;
    end
  end

  // While aged HI columns of both directions wait (rank 2 in degraded mode),
  // the last aged direction keeps the bus for AGED_RUN of them and then
  // gives it up, or one direction can starve behind the other's age cap. The
  // command selected in this cycle is not counted yet, which is safe because
  // tCCD keeps the next column at least two cycles away. In normal mode
  // rank 2 with both directions holds neither, so that aged LO streams do
  // not turn the bus every AGED_RUN columns.
  assign aged_both = mode_degraded && any_read[2] && any_write[2];
  assign aged_write = run_write_next ^ (run_count_next == 4'(AGED_RUN));

  // Hold columns of one direction while a better-ranked column of the other
  // direction is eligible (judged before this rule, one cycle old), so that a
  // stream of reads cannot restart tRTW for ever, nor writes tWTR. In normal
  // mode a claimant sets the direction whatever its next command, unless it
  // yields to another claim on its bank.
  always_comb begin
    any_read = '0;
    any_write = '0;
    strong_read = 1'b0;
    strong_write = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int r = 0; r < SCHED_RANKS; r++) begin
        if (((candidate_q[i] && open_q[i] && hit_q[i]) || (claim_q[i] && !yield_q[i] && !mode_degraded)) && (rank_q[i] == SCHED_RANK_W'(r))) begin
          any_read[r] = any_read[r] | !write_e[i];
          any_write[r] = any_write[r] | write_e[i];
        end
      end
      if (claim_q[i] && !yield_q[i] && (rank_q[i] == SCHED_RANK_W'(2)) && strong_direction[i]) begin
        strong_read = strong_read | !write_e[i];
        strong_write = strong_write | write_e[i];
      end
    end
    hold_reads = 1'b0;
    hold_writes = 1'b0;
    for (int r = 0; r < SCHED_RANKS; r++) begin
      hold_reads = hold_reads | (any_write[r] && !(|(any_read & ((SCHED_RANKS'(2) << r) - SCHED_RANKS'(1)))));
      hold_writes = hold_writes | (any_read[r] && !(|(any_write & ((SCHED_RANKS'(2) << r) - SCHED_RANKS'(1)))));
    end
    hold_reads = hold_reads | (aged_both && aged_write);
    hold_writes = hold_writes | (aged_both && !aged_write);

    // in normal order, aged HI and pressing claims of one direction turn rank 2
    // to it, and otherwise the oldest claim of rank 2 does
    hold_reads = hold_reads | (!mode_degraded && any_read[2] && strong_write && !strong_read);
    hold_writes = hold_writes | (!mode_degraded && any_write[2] && strong_read && !strong_write);
    hold_reads = hold_reads | (!mode_degraded && any_read[2] && any_write[2] && (strong_read == strong_write) && oldest_write_q);
    hold_writes = hold_writes | (!mode_degraded && any_read[2] && any_write[2] && (strong_read == strong_write) && oldest_read_q);
  end

  // Direction of the oldest late claim of rank 2 that does not yield,
  // registered. Turning to every aged claim cost the sustained workload 7
  // points of data beats, for single aged writes among aged reads.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_setting
    assign setting_read[i] = late_q[i] && claim_q[i] && !yield_q[i] && (rank_q[i] == SCHED_RANK_W'(2)) && !write_e[i];
    assign setting_write[i] = late_q[i] && claim_q[i] && !yield_q[i] && (rank_q[i] == SCHED_RANK_W'(2)) && write_e[i];
  end

  always_comb begin
    oldest_write = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic read_before;

      read_before = 1'b0;
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        read_before = read_before | (setting_read[j] && entry_older[j][i]);
      end
      oldest_write = oldest_write | (setting_write[i] && !read_before);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_write_q <= 1'b0;
      oldest_read_q <= 1'b0;
    end else begin
      oldest_write_q <= oldest_write;
      oldest_read_q <= !oldest_write && (|setting_read);
    end
  end

  // write batching between the watermarks
  assign lo_write_count = count_ones(lo_write);
  assign lo_reads_free = |lo_read_free;

  always_comb begin
    write_phase_next = write_phase_q;
    if (lo_write_count >= SCHED_COUNT_W'(write_high)) begin
      write_phase_next = 1'b1;
    end else if (lo_write_count <= SCHED_COUNT_W'(write_low)) begin
      write_phase_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase_q <= 1'b0;
    end else begin
      write_phase_q <= write_phase_next;
    end
  end

  // next state of each entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    localparam int OWNER = (i / SCHED_PORT_ENTRIES < NUM_PORTS) ? i / SCHED_PORT_ENTRIES : NUM_PORTS - 1;

    logic                    new_blocked;
    logic                    new_open;
    logic                    new_hit;
    logic                    new_eligible;
    logic [SCHED_RANK_W-1:0]  new_rank;
    logic                    decrement;
    logic                    blocked_next;
    logic                    root;
    logic                    join_now;
    logic                    inherited;
    logic                    owner_waits;
    logic                    ready;
    logic [NUM_PORTS-1:0]    others;
    logic [NUM_PORTS-1:0]    arriving_on_bank;
    logic [NUM_PORTS-1:0]    queued_by_now;
    logic [NUM_PORTS-1:0]    other_row_by_now;
    logic [NUM_PORTS-1:0]    hit_holds;
    logic [NUM_PORTS-1:0]    other_row_by_queued;
    logic [NUM_PORTS-1:0]    shared_holders;
    logic                    shared_free;
    logic                    shared_free_inherited;
    logic                    bank_free;
    logic                    refresh_bank;
    logic                    update_clock;
    logic [PAYLOAD_W-1:0]    payload_stored;
    logic [SCHED_RANK_W+1:0] held_result;
    logic                    held_eligible;
    logic [SCHED_RANK_W-1:0]  held_rank;
    logic                    own;
    logic                    hi_only;
    logic                    claim_column;
    logic                    claim_other;
    logic                    claim_before;
    logic                    yield_scan;

    // a new request comes from the entry's own port
    assign new_blocked = arrive_blocked[OWNER];
    assign new_open = arrive_open[OWNER];
    assign new_hit = arrive_hit[OWNER];
    assign new_eligible = arrive_eligible[OWNER];
    assign new_rank = arrive_rank[OWNER];

    // payload: written once, on allocation
    dmc_clock_gate u_payload_gate (
      .clk     (clk),
      .en      (allocate[i]),
      .test_en (scan_en),
      .gclk    (update_clock)
    );

    always_ff @(posedge update_clock) begin
      payload_stored <= arrive_payload[OWNER];
    end

    assign payload_q[i] = payload_stored;

    // state after this cycle's command and arrivals
    assign decrement = cmd_column && block_match[i] && (cmd_wr || write_e[i]) && !cmd_entry[i];

    always_comb begin
      valid_next[i] = valid_q[i] && !issue[i];
      open_next[i] = open_q[i];
      hit_next[i] = hit_q[i];
      count_next[i] = count_q[i] - SCHED_COUNT_W'(decrement);
      waited_next[i] = waited_q[i] | mark[i];
      aged_next[i] = aged_q[i] || (stamp_e[i][6:0] == aged_stamp);
      late_next[i] = late_q[i] || (aged_q[i] && (stamp_e[i][6:0] == aged_stamp));
      over_next[i] = over_q[i] || (stamp_e[i] == over_stamp);
      joined_next[i] = joined_q[i] || join_now;
      if (cmd_act && bank_match[i]) begin
        open_next[i] = 1'b1;
        hit_next[i] = row_match[i];
      end
      if (cmd_pre && bank_match[i]) begin
        open_next[i] = 1'b0;
      end
      if (done_init[i]) begin
        count_next[i] = done_init_count[i];
      end
      if (allocate[i]) begin
        valid_next[i] = 1'b1;
        open_next[i] = new_open;
        hit_next[i] = new_hit;
        count_next[i] = SCHED_COUNT_W'(new_blocked);
        waited_next[i] = '0;
        aged_next[i] = 1'b0;
        late_next[i] = 1'b0;
        over_next[i] = 1'b0;
        joined_next[i] = 1'b0;
      end
    end

    // a throttled root blocker of a draining or HI request joins the drain
    assign root = (waited_q[i] != '0) && !entry_blocked[i];
    assign join_now = changing && entry_throttle[i] && root && ((waited_q[i] & (port_hi | port_drop)) != '0);

    // eligibility and rank for the next cycle
    // The marks of an arrival are written a cycle after its queue write. A
    // request that the slot owner's arrival waits for is taken as inherited
    // at once, or its command would go out a cycle after the owner's could.
    assign owner_waits = req_valid[slot_owner] && arrive_same[slot_owner][i] && (write_e[i] || req_write[slot_owner]);
    assign blocked_next = (count_next[i] != '0);
    assign inherited = slot_reserved && (waited_next[i][slot_owner] || owner_waits) && !blocked_next && (entry_port[i] != slot_owner);
    assign ready = hit_next[i] ? ready_hit[entry_bank[i]] : ready_miss[entry_bank[i]];

    // Other ports with a request on the entry's shared bank, kept from the
    // queue write and recounted on each command to the bank, and those with
    // one off the entry's row, from the pairs below
    assign others = ~(NUM_PORTS'(1) << OWNER);

    for (genvar q = 0; q < NUM_PORTS; q++) begin : g_arriving
      assign arriving_on_bank[q] = (q != OWNER) && req_valid[q] && arrive_shared[q] && arrive_same_bank[q][i];
      assign other_row_by_queued[q] = |pair_off_row[i][q*SCHED_PORT_ENTRIES +: SCHED_PORT_ENTRIES];
    end

    always_comb begin
      queued_by_next[i] = queued_by_q[i] | arriving_on_bank;
      if (bank_match[i]) begin
        queued_by_next[i] = (cmd_shared ? (recount_queued & others) : '0) | arriving_on_bank;
      end
      if (allocate[i]) begin
        queued_by_next[i] = arrive_queued_by[OWNER];
      end
    end

    // Guard bank part: private banks, and the owners on a shared bank that
    // the request's next command would harm. An ACT or a column command
    // harms only owners with a request off the entry's row, a precharge
    // every owner with a request on the bank. A request that another port
    // sends to the bank is taken as off the row in the cycle it arrives.
    assign queued_by_now = queued_by_q[i] | arriving_on_bank;
    assign other_row_by_now = other_row_by_queued | arriving_on_bank;
    assign hit_holds = !open_next[i] ? shared_act_hold : (write_e[i] ? shared_wr_hold : shared_rd_hold);
    assign shared_holders = (hit_next[i] || !open_next[i]) ? (other_row_by_now & hit_holds) : (queued_by_now & shared_pre_hold);
    assign shared_free = !(|shared_holders);
    assign shared_free_inherited = !(|(shared_holders & ~(NUM_PORTS'(1) << slot_owner)));
    assign bank_free = (free_own[OWNER][entry_bank[i]] && shared_free) || (inherited && free_inherited[entry_bank[i]] && shared_free_inherited);
    assign refresh_bank = refresh_target_valid && (refresh_target_bank == entry_bank[i]);

    assign held_result = rank_request(
      .valid          (valid_next[i]),
      .blocked        (blocked_next),
      .write          (write_e[i]),
      .open           (open_next[i]),
      .hit            (hit_next[i]),
      .ready          (ready),
      .bank_free      (bank_free),
      .refresh_bank   (refresh_bank),
      .urgent_bank    (refresh_urgent[entry_bank[i]]),
      .aged           (aged_next[i]),
      .joined         (joined_next[i]),
      .waited         (waited_next[i] != '0),
      .hi_waiting     ((waited_next[i] & port_hi) != '0),
      .inherited      (inherited),
      .hi             (port_hi[OWNER]),
      .drop_port      (port_drop[OWNER]),
      .throttle_port  (port_throttle[OWNER]),
      .limit_left     (throttle_left[OWNER]),
      .slot_of_port   (owns_slot[OWNER]),
      .port_act_held  (hold_act[OWNER]),
      .port_rd_held   (hold_rd[OWNER]),
      .port_wr_held   (hold_wr[OWNER]),
      .owner_act_held (owner_hold_act),
      .owner_rd_held  (owner_hold_rd),
      .owner_wr_held  (owner_hold_wr),
      .guard_on       (guard_valid),
      .reserved       (slot_reserved),
      .degraded       (order_degraded),
      .change         (changing),
      .batch_writes   (write_phase_next),
      .reads_free     (lo_reads_free)
    );
    assign held_eligible = held_result[SCHED_RANK_W];
    assign held_rank = held_result[SCHED_RANK_W-1:0];

    assign candidate_next[i] = allocate[i] ? arrive_candidate[OWNER] : held_eligible;
    assign claim_next[i] = allocate[i] ? arrive_claim[OWNER] : held_result[SCHED_RANK_W+1];

    // The direction hold never applies to the slot owner's own column
    // command (rank 0): it is judged without requests that became column
    // candidates in this cycle, and would delay the owner by a cycle. The
    // yield flag never holds the slot owner's or an inherited request.
    assign own = slot_reserved && (owns_slot[OWNER] || inherited);
    assign eligible_next[i] = allocate[i] ? (new_eligible && !(arrive_claimed[OWNER] && !(slot_reserved && owns_slot[OWNER])))
                                          : (held_eligible && !(open_next[i] && hit_next[i] && (held_rank != '0) && (write_e[i] ? hold_writes : hold_reads)) && !(yield_q[i] && !own));
    assign rank_next[i] = allocate[i] ? new_rank : held_rank;

    // Yield to the claims on the bank when it is scanned: a column to a row
    // that a claimant must close, or a precharge of a row that a claimant
    // needs. In degraded mode a HI request yields to HI claims alone. A
    // claimant yields only to the claims that precede it, so the first claim
    // on a bank never waits for another.
    assign hi_only = entry_hi[i] && order_degraded;
    assign claim_column = hi_only ? scan_strong_column : scan_column;
    assign claim_other = hi_only ? scan_strong_other : scan_other;
    assign claim_before = |(scan_claim & precedes[i] & (hit_q ^ {QUEUE_DEPTH{hit_q[i]}}));
    assign yield_scan = open_q[i] && (claim_q[i] ? claim_before : (hit_q[i] ? claim_other : claim_column));

    always_comb begin
      yield_next[i] = yield_q[i];
      if (scan_match[i]) begin
        yield_next[i] = yield_scan;
      end
      if (allocate[i]) begin
        yield_next[i] = arrive_claimed[OWNER];
      end
    end
  end

  // entry registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      open_q <= '0;
      hit_q <= '0;
      count_q <= '0;
      waited_q <= '0;
      aged_q <= '0;
      late_q <= '0;
      over_q <= '0;
      joined_q <= '0;
      eligible_q <= '0;
      candidate_q <= '0;
      rank_q <= '0;
      queued_by_q <= '0;
      claim_q <= '0;
      yield_q <= '0;
    end else begin
      valid_q <= valid_next;
      open_q <= open_next;
      hit_q <= hit_next;
      count_q <= count_next;
      waited_q <= waited_next;
      aged_q <= aged_next;
      late_q <= late_next;
      over_q <= over_next;
      joined_q <= joined_next;
      eligible_q <= eligible_next;
      candidate_q <= candidate_next;
      rank_q <= rank_next;
      queued_by_q <= queued_by_next;
      claim_q <= claim_next;
      yield_q <= yield_next;
    end
  end

  // Pairs of queued requests of two ports on one shared bank and different
  // rows. Their rows never change, so each pair is compared once, when the
  // later of the two is written, and is cleared when either one issues. A
  // mark recounted against the bank's open row would stay on a port whose
  // request to another row has issued.

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pair_entry
    localparam int PORT_I = (i / SCHED_PORT_ENTRIES < NUM_PORTS) ? i / SCHED_PORT_ENTRIES : NUM_PORTS - 1;

    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_pair_other
      localparam int PORT_J = (j / SCHED_PORT_ENTRIES < NUM_PORTS) ? j / SCHED_PORT_ENTRIES : NUM_PORTS - 1;

      if (PORT_I == PORT_J) begin : g_same_port
        assign pair_off_row[i][j] = 1'b0;
      end else if (j > i) begin : g_upper
        logic off_row_q;

        // written by the later request, or by the pair's own rows when
        // both are written in one cycle
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            off_row_q <= 1'b0;
          end else if (allocate[i] && allocate[j]) begin
            off_row_q <= arrive_shared[PORT_I] && (req_bank[PORT_I] == req_bank[PORT_J]) && (req_row[PORT_I] != req_row[PORT_J]);
          end else if (allocate[i]) begin
            off_row_q <= arrive_shared[PORT_I] && valid_q[j] && !issue[j] && arrive_same_bank[PORT_I][j] && !arrive_same_row[PORT_I][j];
          end else if (allocate[j]) begin
            off_row_q <= arrive_shared[PORT_J] && valid_q[i] && !issue[i] && arrive_same_bank[PORT_J][i] && !arrive_same_row[PORT_J][i];
          end else if (issue[i] || issue[j]) begin
            off_row_q <= 1'b0;
          end
        end

        assign pair_off_row[i][j] = off_row_q;
        assign pair_off_row[j][i] = off_row_q;
      end
    end
  end

  assign entry_eligible = eligible_q;
  assign entry_rank = rank_q;
  assign entry_open = open_q;
  assign entry_hit = hit_q;
  assign entry_write = write_e;

  // Rescan one bank a cycle for the refresh and precharge summaries, and let
  // arrivals mark their bank at once. A bit can stay set up to BANKS cycles
  // after the bank's last request leaves, which only delays refresh and
  // precharge, but it is never clear while a request to the bank is queued.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_arrive_bank
    assign arrive_bank_hot[p] = req_valid[p] ? (BANKS'(1) << req_bank[p]) : '0;
    assign arrive_needed[p] = arrive_open[p] && arrive_hit[p] && !arrive_blocked[p] && !port_throttle[p];
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_scan
    assign scan_match[i] = valid_q[i] && (entry_bank[i] == scan_bank_q);
    assign claim_strong[i] = entry_hi[i] || !order_degraded;
    assign scan_claim[i] = scan_match[i] && claim_q[i];
  end

  // Order of the claims: the older first, and in degraded order every HI
  // claim before the LO ones, which a HI claimant does not wait for
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_precedes
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_other
      assign precedes[i][j] = mode_degraded ? (entry_hi[j] && (entry_older[j][i] || !entry_hi[i])) || (!entry_hi[i] && entry_older[j][i])
                                            : entry_older[j][i];
    end
  end

  // The scan also gathers the claims on the bank, by the next command of the
  // claimant. A yield flag can be up to BANKS + 2 cycles old, which only
  // delays requests. A claimant that opens its row is claimed again well
  // inside tRAS, before another request could close the row.
  always_comb begin
    scan_queued = 1'b0;
    scan_hi_queued = 1'b0;
    scan_needed = 1'b0;
    scan_column = 1'b0;
    scan_other = 1'b0;
    scan_strong_column = 1'b0;
    scan_strong_other = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (scan_match[i]) begin
        scan_queued = 1'b1;
        scan_hi_queued = scan_hi_queued || entry_hi[i];
        scan_needed = scan_needed || (hit_q[i] && open_q[i] && !entry_blocked[i] && !(entry_throttle[i] && !joined_q[i]));
      end
      if (scan_match[i] && claim_q[i]) begin
        scan_column = scan_column || (open_q[i] && hit_q[i]);
        scan_other = scan_other || !(open_q[i] && hit_q[i]);
        scan_strong_column = scan_strong_column || (claim_strong[i] && open_q[i] && hit_q[i]);
        scan_strong_other = scan_strong_other || (claim_strong[i] && !(open_q[i] && hit_q[i]));
      end
    end
    arrive_queued = '0;
    arrive_hi_queued = '0;
    arrive_needed_hot = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      arrive_queued = arrive_queued | arrive_bank_hot[p];
      if (port_hi[p]) begin
        arrive_hi_queued = arrive_hi_queued | arrive_bank_hot[p];
      end
      if (arrive_needed[p]) begin
        arrive_needed_hot = arrive_needed_hot | arrive_bank_hot[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_bank_q <= '0;
      queued_q <= '0;
      hi_queued_q <= '0;
      needed_q <= '0;
      arrived_q <= '0;
      arrived_hi_q <= '0;
      arrived_needed_q <= '0;
    end else begin
      scan_bank_q <= scan_bank_q + BANK_W'(1);
      arrived_q <= arrive_queued;
      arrived_hi_q <= arrive_hi_queued;
      arrived_needed_q <= arrive_needed_hot;
      queued_q <= queued_q | arrived_q;
      hi_queued_q <= hi_queued_q | arrived_hi_q;
      needed_q <= needed_q | arrived_needed_q;
      queued_q[scan_bank_q] <= scan_queued || arrived_q[scan_bank_q];
      hi_queued_q[scan_bank_q] <= scan_hi_queued || arrived_hi_q[scan_bank_q];
      needed_q[scan_bank_q] <= scan_needed || arrived_needed_q[scan_bank_q];
    end
  end

  // the request pins reach these summaries through a register; the selection
  // masks the candidates of a bank that a request reached in the previous cycle
  assign bank_queued = queued_q | arrived_q;
  assign bank_hi_queued = hi_queued_q | arrived_hi_q;
  assign bank_needed = needed_q | arrived_needed_q;
  assign bank_arrived = arrived_q;

  // recount of the command's bank by port, and each port's queued requests
  // by bank for the guard of refresh and drain precharge; only commands to
  // a bank and arrivals change them
  assign cmd_shared = |(cmd_bank_hot & ~bank_private);

  always_comb begin
    recount_queued = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (valid_q[i] && !issue[i] && bank_match[i]) begin
        recount_queued[entry_port[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_queued_q <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (cmd_bank_hot[b]) begin
            owner_queued_q[p][b] <= recount_queued[p] || arrive_bank_hot[p][b];
          end else begin
            owner_queued_q[p][b] <= owner_queued_q[p][b] || arrive_bank_hot[p][b];
          end
        end
      end
    end
  end

  assign owner_queued = owner_queued_q | arrive_bank_hot;

  // overrun of each HI port and requests that joined the drain
  always_comb begin
    port_overrun = '0;
    joined_queued = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (valid_q[i] && entry_hi[i] && over_q[i]) begin
        port_overrun[entry_port[i]] = 1'b1;
      end
      if (valid_q[i] && joined_q[i]) begin
        joined_queued = 1'b1;
      end
    end
  end

endmodule
