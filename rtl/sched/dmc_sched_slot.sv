// Scheduler frame counter, slot tables and slot look-ahead

module dmc_sched_slot
  import dmc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                dram_ready,

  // accepted commit
  input  logic                                commit_accept,
  input  logic [63:0]                         commit_table,
  input  logic [7:0]                          commit_cycles,

  // owner command in the command register
  input  logic                                cmd_served,
  input  logic [SLOT_W-1:0]                   cmd_slot,

  // timing registers for the slot deadlines
  input  logic [5:0]                          t_rrd,
  input  logic [5:0]                          t_ccd_l,
  input  logic [5:0]                          t_wtr,
  input  logic [5:0]                          t_rtw,

  // slot of the next selection cycle
  output logic                                next_valid,
  output logic [1:0]                          next_kind,
  output logic [PORT_W-1:0]                   next_owner,
  output logic                                next_boundary,
  output logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] next_start,
  output logic [NUM_PORTS-1:0][5:0]           deadline_act,
  output logic [NUM_PORTS-1:0][5:0]           deadline_rd,
  output logic [NUM_PORTS-1:0][5:0]           deadline_wr,
  output logic [NUM_PORTS-1:0][5:0]           deadline_pre,

  // slot of this selection cycle
  output logic                                cur_valid,
  output logic [1:0]                          cur_kind,
  output logic                                cur_boundary,
  output logic [SLOT_W-1:0]                   cur_slot
);

  localparam logic [SCHED_DIST_W-1:0] FAR = '1;

  // table copies
  logic [63:0]                  active_table_q;
  logic [7:0]                   active_cycles_q;
  logic [63:0]                  next_table_q;
  logic [7:0]                   next_cycles_q;
  logic [63:0]                  pending_table_q;
  logic [7:0]                   pending_cycles_q;
  logic                         pending_valid_q;

  // look-ahead counter, SCHED_LOOKAHEAD cycles ahead of selection
  logic                         started_q;
  logic                         ahead_run_q;
  logic [SLOT_W-1:0]            ahead_slot_q;
  logic [7:0]                   ahead_pos_q;
  logic                         ahead_slot_end;
  logic                         ahead_frame_end;

  // stage 1
  logic [1:0]                   ahead_kind;
  logic [PORT_W-1:0]            ahead_owner;
  logic [NUM_PORTS-1:0][SLOTS-1:0] reserved_map;
  logic [NUM_PORTS-1:0][SLOTS-1:0] reserved_shift;
  logic [NUM_PORTS-1:0][4:0]    first_ahead;
  logic [NUM_PORTS-1:0]         first_found;
  logic [NUM_PORTS-1:0]         first_crosses;
  logic [7:0]                   cycles_min;
  logic [NUM_PORTS-1:0][SLOTS-1:0] others_shift;
  logic [NUM_PORTS-1:0][4:0]    later_ahead;
  logic [NUM_PORTS-1:0]         later_found;
  logic [NUM_PORTS-1:0]         later_crosses;
  logic [SLOTS-1:0]             running_others;
  logic [4:0]                   running_ahead;
  logic                         running_found;
  logic                         running_crosses;

  logic                         s1_valid_q;
  logic [1:0]                   s1_kind_q;
  logic [PORT_W-1:0]            s1_owner_q;
  logic                         s1_boundary_q;
  logic [SLOT_W-1:0]            s1_slot_q;
  logic [7:0]                   s1_left_q;
  logic [NUM_PORTS-1:0]         s1_running_q;
  logic [NUM_PORTS-1:0]         s1_found_q;
  logic [NUM_PORTS-1:0][4:0]    s1_ahead_q;
  logic [NUM_PORTS-1:0]         s1_crosses_q;
  logic [NUM_PORTS-1:0]         s1_later_found_q;
  logic [NUM_PORTS-1:0][4:0]    s1_later_ahead_q;
  logic [NUM_PORTS-1:0]         s1_later_crosses_q;
  logic                         s1_running_found_q;
  logic [4:0]                   s1_running_ahead_q;
  logic                         s1_running_crosses_q;
  logic [7:0]                   s1_active_cycles_q;
  logic [7:0]                   s1_next_cycles_q;
  logic [7:0]                   s1_cycles_min_q;

  // stage 2
  logic [NUM_PORTS-1:0][7:0]    s1_step;
  logic [NUM_PORTS-1:0][7:0]    s1_length;
  logic [NUM_PORTS-1:0][7:0]    s1_later_step;
  logic [NUM_PORTS-1:0][7:0]    s1_later_length;
  logic [7:0]                   s1_running_step;
  logic [7:0]                   s1_running_length;
  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] s1_between;
  logic                         s2_valid_q;
  logic [1:0]                   s2_kind_q;
  logic [PORT_W-1:0]            s2_owner_q;
  logic                         s2_boundary_q;
  logic [SLOT_W-1:0]            s2_slot_q;
  logic [7:0]                   s2_left_q;
  logic [NUM_PORTS-1:0]         s2_running_q;
  logic [NUM_PORTS-1:0]         s2_found_q;
  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] s2_start_q;
  logic [NUM_PORTS-1:0][5:0]    s2_end_q;
  logic [NUM_PORTS-1:0][SCHED_DIST_W-1:0] s1_later_between;
  logic [SCHED_DIST_W-1:0]      s1_running_between;
  logic [NUM_PORTS-1:0][6:0]    s2_later_end_q;
  logic [6:0]                   s2_running_end_q;

  // stage 3 and selection copies
  logic [SLOT_W-1:0]            next_slot_q;
  logic                         served_q;
  logic                         served_target;
  logic                         served_next;
  logic [5:0]                   gap_act;
  logic [5:0]                   gap_rd;
  logic [5:0]                   gap_wr;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // first set bit of a slot map as a slot offset (bit j is offset j + 1)
  function automatic logic [5:0] first_offset(input logic [SLOTS-1:0] bits);
    logic [5:0] result;
    result = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (bits[j]) begin
        result = {1'b1, 5'(j + 1)};
      end
    end
    return result;
  endfunction

  // distances clipped to 6 and 7 bits
  function automatic logic [5:0] clip6(input logic [SCHED_DIST_W-1:0] distance);
    return (distance > SCHED_DIST_W'(63)) ? 6'd63 : distance[5:0];
  endfunction

  function automatic logic [6:0] clip7(input logic [SCHED_DIST_W-1:0] distance);
    return (distance > SCHED_DIST_W'(127)) ? 7'd127 : distance[6:0];
  endfunction

  // The last cycle up to which O can issue a kind is min(E, E2 - gap), E2
  // the end of the first later slot of another owner. The guard compares it
  // only with effects of at most 63 cycles, so it is kept clipped to 63: E
  // comes clipped to 63 and E2 to 127, which leaves every result below 64
  // exact.
  function automatic logic [5:0] deadline(input logic [5:0] slot_end,
                                          input logic [6:0] later_end,
                                          input logic [5:0] gap);
    logic [6:0] limit;
    logic [5:0] limit_clipped;
    limit = (later_end > 7'(gap)) ? later_end - 7'(gap) : '0;
    limit_clipped = (limit > 7'd63) ? 6'd63 : limit[5:0];
    return (limit_clipped < slot_end) ? limit_clipped : slot_end;
  endfunction

  assign ahead_slot_end = (ahead_pos_q == active_cycles_q - 8'd1);
  assign ahead_frame_end = ahead_slot_end && (ahead_slot_q == SLOT_W'(SLOTS - 1));

  // tables: pending -> next -> active at frame boundaries of the look-ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_table_q <= '0;
      active_cycles_q <= RESET_SLOT_CYCLES;
      next_table_q <= '0;
      next_cycles_q <= RESET_SLOT_CYCLES;
      pending_table_q <= '0;
      pending_cycles_q <= RESET_SLOT_CYCLES;
      pending_valid_q <= 1'b0;
    end else begin
      if (ahead_run_q && ahead_frame_end) begin
        active_table_q <= next_table_q;
        active_cycles_q <= next_cycles_q;
        if (pending_valid_q) begin
          next_table_q <= pending_table_q;
          next_cycles_q <= pending_cycles_q;
        end
      end
      if (commit_accept) begin
        pending_table_q <= commit_table;
        pending_cycles_q <= commit_cycles;
        pending_valid_q <= 1'b1;
      end else if (ahead_run_q && ahead_frame_end) begin
        pending_valid_q <= 1'b0;
      end
    end
  end

  // look-ahead counter: frame 0 starts in the selection cycle after
  // dram_ready is first seen, so the counter starts SCHED_LOOKAHEAD into it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      ahead_run_q <= 1'b0;
      ahead_slot_q <= '0;
      ahead_pos_q <= '0;
    end else begin
      if (dram_ready && !started_q) begin
        started_q <= 1'b1;
        ahead_run_q <= 1'b1;
        ahead_slot_q <= '0;
        ahead_pos_q <= 8'(SCHED_LOOKAHEAD);
      end else if (ahead_run_q) begin
        if (ahead_slot_end) begin
          ahead_pos_q <= '0;
          ahead_slot_q <= ahead_slot_q + SLOT_W'(1);
        end else begin
          ahead_pos_q <= ahead_pos_q + 8'd1;
        end
      end
    end
  end

  // stage 1: the slot, and the next slot of each port up to 16 slots on
  assign ahead_kind = active_table_q[4 * ahead_slot_q + 2 +: 2];
  assign ahead_owner = active_table_q[4 * ahead_slot_q +: 2];
  assign cycles_min = (next_cycles_q < active_cycles_q) ? next_cycles_q : active_cycles_q;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    // slots after the look-ahead slot come from the active table, the rest
    // (past the frame boundary) from the next table
    for (genvar s = 0; s < SLOTS; s++) begin : g_map
      logic [3:0] entry;

      if (s == 0) begin : g_first
        assign entry = next_table_q[4 * s +: 4];
      end else begin : g_later
        assign entry = (ahead_slot_q < SLOT_W'(s)) ? active_table_q[4 * s +: 4] : next_table_q[4 * s +: 4];
      end

      assign reserved_map[p][s] = (entry[3:2] == SLOT_RESERVED) && (entry[1:0] == PORT_W'(p));
    end

    assign reserved_shift[p] = SLOTS'({reserved_map[p], reserved_map[p]} >> (ahead_slot_q + SLOT_W'(1)));

    always_comb begin
      first_ahead[p] = '0;
      first_found[p] = 1'b0;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (reserved_shift[p][j]) begin
          first_ahead[p] = 5'(j + 1);
          first_found[p] = 1'b1;
        end
      end
    end

    assign first_crosses[p] = ({1'b0, ahead_slot_q} + first_ahead[p]) > 5'(SLOTS - 1);

    // first slot of another owner after the port's next slot
    always_comb begin
      others_shift[p] = '0;
      for (int q = 0; q < NUM_PORTS; q++) begin
        if (q != p) begin
          others_shift[p] = others_shift[p] | reserved_shift[q];
        end
      end
    end

    assign {later_found[p], later_ahead[p]} = first_found[p] ? first_offset(others_shift[p] & (SLOTS'('1) << first_ahead[p])) : '0;
    assign later_crosses[p] = ({1'b0, ahead_slot_q} + later_ahead[p]) > 5'(SLOTS - 1);
  end

  // first slot of another owner after the running slot, needed only for the
  // running slot's owner
  always_comb begin
    running_others = '0;
    for (int q = 0; q < NUM_PORTS; q++) begin
      if (PORT_W'(q) != ahead_owner) begin
        running_others = running_others | reserved_shift[q];
      end
    end
  end

  assign {running_found, running_ahead} = first_offset(running_others);
  assign running_crosses = ({1'b0, ahead_slot_q} + running_ahead) > 5'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s1_kind_q <= SLOT_FREE;
      s1_owner_q <= '0;
      s1_boundary_q <= 1'b0;
      s1_slot_q <= '0;
      s1_left_q <= '0;
      s1_running_q <= '0;
      s1_found_q <= '0;
      s1_ahead_q <= '0;
      s1_crosses_q <= '0;
      s1_later_found_q <= '0;
      s1_later_ahead_q <= '0;
      s1_later_crosses_q <= '0;
      s1_running_found_q <= 1'b0;
      s1_running_ahead_q <= '0;
      s1_running_crosses_q <= 1'b0;
      s1_active_cycles_q <= '0;
      s1_next_cycles_q <= '0;
      s1_cycles_min_q <= '0;
    end else begin
      s1_valid_q <= ahead_run_q;
      s1_kind_q <= ahead_kind;
      s1_owner_q <= ahead_owner;
      s1_boundary_q <= ahead_run_q && (ahead_slot_q == '0) && (ahead_pos_q == '0);
      s1_slot_q <= ahead_slot_q;
      s1_left_q <= active_cycles_q - 8'd1 - ahead_pos_q;
      for (int p = 0; p < NUM_PORTS; p++) begin
        s1_running_q[p] <= (ahead_kind == SLOT_RESERVED) && (ahead_owner == PORT_W'(p));
        s1_found_q[p] <= first_found[p];
        s1_ahead_q[p] <= first_ahead[p];
        s1_crosses_q[p] <= first_crosses[p];
        s1_later_found_q[p] <= later_found[p];
        s1_later_ahead_q[p] <= later_ahead[p];
        s1_later_crosses_q[p] <= later_crosses[p];
      end
      s1_running_found_q <= running_found;
      s1_running_ahead_q <= running_ahead;
      s1_running_crosses_q <= running_crosses;
      s1_active_cycles_q <= active_cycles_q;
      s1_next_cycles_q <= next_cycles_q;
      s1_cycles_min_q <= cycles_min;
    end
  end

  // slot step and length of each port, from one copy of the slot lengths
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_length
    assign s1_step[p] = s1_crosses_q[p] ? s1_cycles_min_q : s1_active_cycles_q;
    assign s1_length[p] = s1_crosses_q[p] ? s1_next_cycles_q : s1_active_cycles_q;
    assign s1_later_step[p] = s1_later_crosses_q[p] ? s1_cycles_min_q : s1_active_cycles_q;
    assign s1_later_length[p] = s1_later_crosses_q[p] ? s1_next_cycles_q : s1_active_cycles_q;
  end

  assign s1_running_step = s1_running_crosses_q ? s1_cycles_min_q : s1_active_cycles_q;
  assign s1_running_length = s1_running_crosses_q ? s1_next_cycles_q : s1_active_cycles_q;

  // cycles between the look-ahead cycle and the port's next slot
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_between
    logic [3:0]  slots_between;
    logic [11:0] product;

    assign slots_between = 4'(s1_ahead_q[p] - 5'd1);
    assign product = slots_between * s1_step[p];
    assign s1_between[p] = SCHED_DIST_W'(s1_left_q) + SCHED_DIST_W'(product);

    logic [3:0]  later_between;
    logic [11:0] later_product;

    assign later_between = 4'(s1_later_ahead_q[p] - 5'd1);
    assign later_product = later_between * s1_later_step[p];
    assign s1_later_between[p] = SCHED_DIST_W'(s1_left_q) + SCHED_DIST_W'(later_product);
  end

  // cycles between the look-ahead cycle and the other owner's slot after the
  // running slot
  logic [3:0]  running_between;
  logic [11:0] running_product;

  assign running_between = 4'(s1_running_ahead_q - 5'd1);
  assign running_product = running_between * s1_running_step;
  assign s1_running_between = SCHED_DIST_W'(s1_left_q) + SCHED_DIST_W'(running_product);

  // stage 2: distances to the start and end of each port's next slot; slots
  // past the frame boundary are counted at the shorter slot length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_kind_q <= SLOT_FREE;
      s2_owner_q <= '0;
      s2_boundary_q <= 1'b0;
      s2_slot_q <= '0;
      s2_left_q <= '0;
      s2_running_q <= '0;
      s2_found_q <= '0;
      s2_start_q <= '0;
      s2_end_q <= '0;
      s2_later_end_q <= '0;
      s2_running_end_q <= '0;
    end else begin
      s2_valid_q <= s1_valid_q;
      s2_kind_q <= s1_kind_q;
      s2_owner_q <= s1_owner_q;
      s2_boundary_q <= s1_boundary_q;
      s2_slot_q <= s1_slot_q;
      s2_left_q <= s1_left_q;
      s2_running_q <= s1_running_q;
      s2_found_q <= s1_found_q;
      for (int p = 0; p < NUM_PORTS; p++) begin
        s2_start_q[p] <= s1_between[p] + SCHED_DIST_W'(1);
        s2_end_q[p] <= clip6(s1_between[p] + SCHED_DIST_W'(s1_length[p]));
        s2_later_end_q[p] <= s1_later_found_q[p] ? clip7(s1_later_between[p] + SCHED_DIST_W'(s1_later_length[p])) : 7'd127;
      end
      s2_running_end_q <= s1_running_found_q ? clip7(s1_running_between + SCHED_DIST_W'(s1_running_length)) : 7'd127;
    end
  end

  // stage 3: a running slot whose owner has issued is no longer guarded
  assign served_target = served_q && (s2_slot_q == cur_slot);

  // spacing to the next owner's slot end by kind
  assign gap_act = larger(t_rrd, 6'd2);
  assign gap_rd = larger(t_rtw, larger(t_ccd_l, 6'd2));
  assign gap_wr = larger(t_wtr, larger(t_ccd_l, 6'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_kind <= SLOT_FREE;
      next_owner <= '0;
      next_boundary <= 1'b0;
      next_start <= '0;
      deadline_act <= '0;
      deadline_rd <= '0;
      deadline_wr <= '0;
      deadline_pre <= '0;
      cur_valid <= 1'b0;
      cur_kind <= SLOT_FREE;
      cur_boundary <= 1'b0;
      cur_slot <= '0;
    end else begin
      next_valid <= s2_valid_q;
      next_kind <= s2_kind_q;
      next_owner <= s2_owner_q;
      next_boundary <= s2_boundary_q;
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [5:0] slot_end;
        logic [6:0] later_end;

        if (s2_running_q[p] && !served_target) begin
          next_start[p] <= '0;
        end else if (s2_found_q[p]) begin
          next_start[p] <= s2_start_q[p];
        end else begin
          next_start[p] <= FAR;
        end

        if (s2_running_q[p] && !served_target && (s2_left_q != 8'd0)) begin
          slot_end = clip6(SCHED_DIST_W'(s2_left_q));
          later_end = s2_running_end_q;
        end else if (s2_found_q[p]) begin
          slot_end = s2_end_q[p];
          later_end = s2_later_end_q[p];
        end else begin
          slot_end = 6'd63;
          later_end = 7'd127;
        end
        deadline_act[p] <= deadline(slot_end, later_end, gap_act);
        deadline_rd[p] <= deadline(slot_end, later_end, gap_rd);
        deadline_wr[p] <= deadline(slot_end, later_end, gap_wr);
        deadline_pre[p] <= deadline(slot_end, later_end, 6'd1);
      end
      cur_valid <= next_valid;
      cur_kind <= next_kind;
      cur_boundary <= next_boundary;
      cur_slot <= next_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot_q <= '0;
    end else begin
      next_slot_q <= s2_slot_q;
    end
  end

  // owner command seen in the running slot
  assign served_next = (next_slot_q == cur_slot) && (served_q || (cmd_served && (cmd_slot == cur_slot)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= 1'b0;
    end else begin
      served_q <= served_next;
    end
  end

endmodule
