// Scheduler close-on-idle and drain precharge

module dmc_sched_close
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // bank view, guard and queue of the next cycle
  input  logic [BANKS-1:0]              bank_open,
  input  logic [BANKS-1:0]              bank_pre_ready,
  input  logic [BANKS-1:0]              bank_opener_valid,
  input  logic [BANKS-1:0][PORT_W-1:0]  bank_opener,
  input  logic [BANKS-1:0]              bank_idle_expired,
  input  logic [BANKS-1:0]              bank_queued,
  input  logic [BANKS-1:0]              bank_needed,
  input  logic [BANKS-1:0]              bank_private,
  input  logic [BANKS-1:0][PORT_W-1:0]  bank_owner,
  input  logic [BANKS-1:0]              hold_bank,
  input  logic [BANKS-1:0]              hold_drain,
  input  logic                          refresh_target_valid,
  input  logic [BANK_W-1:0]             refresh_target_bank,
  input  logic                          changing,
  input  logic [NUM_PORTS-1:0]          port_stopping,

  // rows still open for a dropped or throttled port
  output logic                          stopping_rows_open,

  // candidates registered for this cycle
  output logic                          drain_valid,
  output logic [BANK_W-1:0]             drain_bank,
  output logic                          idle_valid,
  output logic [BANK_W-1:0]             idle_bank
);

  logic [BANKS-1:0] stopping_row;
  logic [BANKS-1:0] owned;
  logic [BANKS-1:0] not_target;
  logic [BANKS-1:0] drain;
  logic [BANKS-1:0] idle;
  logic [BANKS-1:0] drain_chosen;
  logic [BANKS-1:0] idle_chosen;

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign stopping_row[b] = bank_open[b] && bank_opener_valid[b] && port_stopping[bank_opener[b]];
    assign owned[b] = bank_private[b] && bank_opener_valid[b] && (bank_opener[b] == bank_owner[b]);
    assign not_target[b] = !(refresh_target_valid && (refresh_target_bank == BANK_W'(b)));
    assign drain[b] = changing && stopping_row[b] && !bank_needed[b] && bank_pre_ready[b] && !hold_drain[b] && not_target[b];
    assign idle[b] = bank_open[b] && !bank_queued[b] && bank_idle_expired[b] && bank_pre_ready[b] && (owned[b] || !hold_bank[b]) && not_target[b];
  end

  assign stopping_rows_open = |stopping_row;
  assign drain_chosen = first_set(drain);
  assign idle_chosen = first_set(idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_bank <= '0;
      idle_valid <= 1'b0;
      idle_bank <= '0;
    end else begin
      drain_valid <= |drain;
      drain_bank <= encode(drain_chosen);
      idle_valid <= |idle;
      idle_bank <= encode(idle_chosen);
    end
  end

endmodule
