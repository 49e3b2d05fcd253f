// Scheduler per-bank refresh

module dmc_sched_refresh
  import dmc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 dram_ready,
  input  logic [11:0]          refresh_tick,

  // command register, decoded
  input  logic                 cmd_act,
  input  logic                 cmd_pre,
  input  logic                 cmd_ref,
  input  logic [BANK_W-1:0]    cmd_bank,
  input  logic [BANKS-1:0]     cmd_bank_hot,
  input  logic                 cmd_refresh,

  // bank view, guard and queue of the next cycle
  input  logic [BANKS-1:0]     bank_open,
  input  logic [BANKS-1:0]     bank_act_ready,
  input  logic [BANKS-1:0]     bank_pre_ready,
  input  logic [BANKS-1:0]     hold_refresh,
  input  logic [BANKS-1:0]     hold_refresh_pre,
  input  logic [BANKS-1:0]     hold_refresh_urgent,
  input  logic [BANKS-1:0]     hold_refresh_pre_urgent,
  input  logic [BANKS-1:0]     bank_queued,
  input  logic [BANKS-1:0]     bank_hi_queued,
  input  logic                 refresh_slot,

  // bank precharged for a REFpb, as of the next cycle
  output logic                 target_valid_next,
  output logic [BANK_W-1:0]    target_bank_next,

  // banks whose refresh is urgent
  output logic [BANKS-1:0]     urgent_banks,

  // candidate registered for this cycle
  output logic                 refresh_valid,
  output logic                 refresh_first,
  output logic                 refresh_is_pre,
  output logic [BANK_W-1:0]    refresh_bank
);

  logic                        running_q;
  logic [11:0]                 tick_count_q;
  logic [BANK_W-1:0]           pointer_q;
  logic [BANKS-1:0]            due_q;
  logic [BANKS-1:0]            urgent_q;
  logic                        target_valid_q;
  logic [BANK_W-1:0]           target_bank_q;

  logic                        tick;
  logic [11:0]                 tick_period;
  logic [BANKS-1:0]            due_next;
  logic [BANKS-1:0]            urgent;
  logic [BANKS-1:0]            held;
  logic [BANKS-1:0]            held_pre;
  logic [BANKS-1:0]            ready;
  logic [BANKS-1:0]            allowed;
  logic [BANKS-1:0]            urgent_ready;
  logic [BANKS-1:0]            chosen;
  logic                        cmd_pre_refresh;

  // lowest set bit, each one from an OR tree of the bits below it
  function automatic logic [BANKS-1:0] first_set(input logic [BANKS-1:0] bits);
    logic [BANKS-1:0] result;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = bits[b] && !(|(bits & ((BANKS'(1) << b) - BANKS'(1))));
    end
    return result;
  endfunction

  function automatic logic [BANK_W-1:0] encode(input logic [BANKS-1:0] one_hot);
    logic [BANK_W-1:0] index;
    index = '0;
    for (int b = 0; b < BANKS; b++) begin
      index = index | (one_hot[b] ? BANK_W'(b) : '0);
    end
    return index;
  endfunction

  assign cmd_pre_refresh = cmd_pre && cmd_refresh;

  // refresh ticks every tREFI/16 cycles; bank b is due at tick b + 1
  assign tick_period = (refresh_tick != 12'd0) ? refresh_tick - 12'd1 : 12'd0;
  assign tick = running_q && (tick_count_q == 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      tick_count_q <= '0;
      pointer_q <= '0;
    end else begin
      if (dram_ready && !running_q) begin
        running_q <= 1'b1;
        tick_count_q <= tick_period;
      end else if (tick) begin
        tick_count_q <= tick_period;
        pointer_q <= pointer_q + BANK_W'(1);
      end else if (running_q) begin
        tick_count_q <= tick_count_q - 12'd1;
      end
    end
  end

  // due banks: bank b is due from the tick at which the pointer was b, so
  // the pointer tells how many ticks it has waited
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      due_next[b] = due_q[b];
      urgent[b] = urgent_q[b];
      if (tick && due_q[b] && (BANK_W'(pointer_q - BANK_W'(b) - BANK_W'(1)) == BANK_W'(SCHED_TICKS_URGENT - 1))) begin
        urgent[b] = 1'b1;
      end
      if (cmd_ref && cmd_bank_hot[b]) begin
        due_next[b] = 1'b0;
        urgent[b] = 1'b0;
      end
      if (tick && (pointer_q == BANK_W'(b))) begin
        due_next[b] = 1'b1;
      end
    end
  end

  // target bank: precharged by refresh and waiting for its REFpb
  always_comb begin
    target_valid_next = target_valid_q;
    target_bank_next = target_bank_q;
    if (cmd_pre_refresh) begin
      target_valid_next = 1'b1;
      target_bank_next = cmd_bank;
    end else if ((cmd_ref || cmd_act) && cmd_bank_hot[target_bank_q]) begin
      target_valid_next = 1'b0;
    end
  end

  // candidate for the next cycle: the target, else a due bank, urgent first;
  // a due bank with a HI request waits unless urgent, and one with any
  // request waits for a refresh slot
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign held[b] = urgent[b] ? hold_refresh_urgent[b] : hold_refresh[b];
    assign held_pre[b] = urgent[b] ? hold_refresh_pre_urgent[b] : hold_refresh_pre[b];
    assign ready[b] = bank_open[b] ? (bank_pre_ready[b] && !held_pre[b]) : (bank_act_ready[b] && !held[b]);
    assign allowed[b] = due_next[b] && (urgent[b] || (!bank_hi_queued[b] && (refresh_slot || !bank_queued[b])));
    assign urgent_ready[b] = urgent[b] && ready[b];
  end

  assign urgent_banks = urgent_q;

  assign chosen = (|urgent_ready) ? first_set(urgent_ready) : first_set(allowed & ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_q <= '0;
      urgent_q <= '0;
      target_valid_q <= 1'b0;
      target_bank_q <= '0;
      refresh_valid <= 1'b0;
      refresh_first <= 1'b0;
      refresh_is_pre <= 1'b0;
      refresh_bank <= '0;
    end else begin
      due_q <= due_next;
      urgent_q <= urgent;
      target_valid_q <= target_valid_next;
      target_bank_q <= target_bank_next;
      if (target_valid_next) begin
        refresh_valid <= !bank_open[target_bank_next] && bank_act_ready[target_bank_next] && !held[target_bank_next];
        refresh_first <= refresh_slot || urgent[target_bank_next];
        refresh_is_pre <= 1'b0;
        refresh_bank <= target_bank_next;
      end else begin
        refresh_valid <= |chosen;
        refresh_first <= refresh_slot || (|urgent_ready);
        refresh_is_pre <= |(chosen & bank_open);
        refresh_bank <= encode(chosen);
      end
    end
  end

endmodule
