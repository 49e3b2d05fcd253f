// Scheduler slot table commit check

module dmc_sched_commit
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // shadow registers and the commit pulse; the register port holds the
  // COMMIT write, so the shadow stays unchanged until the answer
  input  logic                          commit,
  input  logic [63:0]                   shadow_table,
  input  logic [7:0]                    shadow_cycles,

  // configuration in force
  input  logic [NUM_PORTS-1:0]          port_hi,
  input  logic [BANKS-1:0][PORT_W-1:0]  bank_owner,
  input  logic [BANKS-1:0]              bank_private,
  input  logic [5:0]                    t_rp,
  input  logic [7:0]                    t_rfcpb,
  input  logic [15:0]                   t_refi,
  input  logic [5:0]                    t_wtr,
  input  logic [5:0]                    t_rtw,

  // answer
  output logic                          commit_done,
  output logic                          commit_refused,
  output logic                          accept
);

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_COUNT,
    CHECK_WINDOWS,
    CHECK_DECIDE
  } check_state_t;

  check_state_t                     state_q;
  logic [4:0]                       span_q;
  logic [12:0]                      span_reach_q;
  logic                             span_done_q;
  logic [4:0]                       needed_q;
  logic [20:0]                      needed_reach_q;
  logic                             needed_done_q;
  logic [SLOT_W-1:0]                step_q;
  logic [SLOTS-1:0]                 refresh_map_q;
  logic [NUM_PORTS-1:0][SLOTS-1:0]  owner_map_q;
  logic [NUM_PORTS-1:0][4:0]        windows_q;

  logic [8:0]                       refresh_span;
  logic [15:0]                      refresh_work;
  logic [SLOTS-1:0]                 refresh_map;
  logic [NUM_PORTS-1:0][SLOTS-1:0]  owner_map;
  logic [SLOTS-1:0]                 span_mask;
  logic [4:0]                       refresh_slots;
  logic [NUM_PORTS-1:0]             owns_slot;
  logic [NUM_PORTS-1:0]             owns_bank;
  logic                             lo_reserved;
  logic [SLOTS-1:0]                 owner_turn;
  logic                             turn_short;
  logic                             refuse;

  function automatic logic [SLOTS-1:0] rotate_down(input logic [SLOTS-1:0] bits);
    return {bits[0], bits[SLOTS-1:1]};
  endfunction

  // tRP + tRFCpb, and the refresh work of a frame (16 x 16 x SLOT_CYCLES)
  assign refresh_span = 9'(t_rp) + 9'(t_rfcpb);
  assign refresh_work = {shadow_cycles, 8'd0};

  // slot maps of the checked table
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign refresh_map[s] = (shadow_table[4 * s + 2 +: 2] == SLOT_REFRESH);
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign owner_map[p][s] = (shadow_table[4 * s + 2 +: 2] == SLOT_RESERVED) && (shadow_table[4 * s +: 2] == PORT_W'(p));
    end
  end

  always_comb begin
    refresh_slots = '0;
    lo_reserved = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      refresh_slots = refresh_slots + 5'(refresh_map[s]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      owns_slot[p] = |owner_map[p];
      owns_bank[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        owns_bank[p] = owns_bank[p] | (bank_private[b] && (bank_owner[b] == PORT_W'(p)));
      end
      lo_reserved = lo_reserved | (owns_slot[p] && !port_hi[p]);
    end
  end

  // slots reserved for different ports next to each other (cyclically), and
  // slots too short for a write-to-read and a read-to-write turnaround in two
  for (genvar s = 0; s < SLOTS; s++) begin : g_turn
    assign owner_turn[s] = (shadow_table[4 * s + 2 +: 2] == SLOT_RESERVED) && (shadow_table[4 * ((s + 1) % SLOTS) + 2 +: 2] == SLOT_RESERVED) && (shadow_table[4 * s +: 2] != shadow_table[4 * ((s + 1) % SLOTS) +: 2]);
  end
  assign turn_short = ({3'd0, t_wtr} + {3'd0, t_rtw}) > {shadow_cycles, 1'b0};

  // the K slots after a refresh slot
  assign span_mask = (span_q >= 5'(SLOTS)) ? '1 : SLOTS'((17'd1 << span_q) - 17'd1);

  always_comb begin
    refuse = (shadow_cycles < 8'd8) || ({4'd0, refresh_span} >= {1'b0, shadow_cycles, 4'd0}) || lo_reserved || (refresh_slots < needed_q) || !needed_done_q || ((|owner_turn) && turn_short);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (owns_slot[p] && owns_bank[p] && (windows_q[p] < needed_q)) begin
        refuse = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CHECK_IDLE;
      span_q <= '0;
      span_reach_q <= '0;
      span_done_q <= 1'b0;
      needed_q <= '0;
      needed_reach_q <= '0;
      needed_done_q <= 1'b0;
      step_q <= '0;
      refresh_map_q <= '0;
      owner_map_q <= '0;
      windows_q <= '0;
      commit_done <= 1'b0;
      commit_refused <= 1'b0;
      accept <= 1'b0;
    end else begin
      commit_done <= 1'b0;
      commit_refused <= 1'b0;
      accept <= 1'b0;
      case (state_q)
        CHECK_IDLE: begin
          if (commit) begin
            span_q <= '0;
            span_reach_q <= '0;
            span_done_q <= 1'b0;
            needed_q <= '0;
            needed_reach_q <= '0;
            needed_done_q <= 1'b0;
            state_q <= CHECK_COUNT;
          end
        end

        // K = ceil((tRP + tRFCpb) / SLOT_CYCLES) and
        // N_REF = ceil(256 x SLOT_CYCLES / tREFI), by repeated addition
        CHECK_COUNT: begin
          if (!span_done_q) begin
            if ((span_reach_q >= 13'(refresh_span)) || (span_q > 5'(SLOTS))) begin
              span_done_q <= 1'b1;
            end else begin
              span_q <= span_q + 5'd1;
              span_reach_q <= span_reach_q + 13'(shadow_cycles);
            end
          end
          if (!needed_done_q) begin
            if ((needed_reach_q >= 21'(refresh_work)) || (needed_q > 5'(SLOTS))) begin
              needed_done_q <= (needed_reach_q >= 21'(refresh_work));
              if (needed_q > 5'(SLOTS)) begin
                span_done_q <= 1'b1;
                state_q <= CHECK_DECIDE;
              end
            end else begin
              needed_q <= needed_q + 5'd1;
              needed_reach_q <= needed_reach_q + 21'(t_refi);
            end
          end
          if (span_done_q && needed_done_q) begin
            step_q <= '0;
            refresh_map_q <= refresh_map;
            owner_map_q <= owner_map;
            for (int p = 0; p < NUM_PORTS; p++) begin
              owner_map_q[p] <= rotate_down(owner_map[p]);
            end
            windows_q <= '0;
            state_q <= CHECK_WINDOWS;
          end
        end

        // count the refresh windows of each owner, one slot a cycle
        CHECK_WINDOWS: begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            if (refresh_map_q[0] && ((owner_map_q[p] & span_mask) == '0)) begin
              windows_q[p] <= windows_q[p] + 5'd1;
            end
            owner_map_q[p] <= rotate_down(owner_map_q[p]);
          end
          refresh_map_q <= rotate_down(refresh_map_q);
          step_q <= step_q + SLOT_W'(1);
          if (step_q == SLOT_W'(SLOTS - 1)) begin
            state_q <= CHECK_DECIDE;
          end
        end

        default: begin
          commit_done <= !refuse;
          commit_refused <= refuse;
          accept <= !refuse;
          state_q <= CHECK_IDLE;
        end
      endcase
    end
  end

endmodule
