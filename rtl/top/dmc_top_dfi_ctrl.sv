// DFI reset, init and update handshakes

module dmc_top_dfi_ctrl
  import dmc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [15:0] ctrlupd_interval,
  input  logic        reads_returned,

  // DFI pins
  output logic        dfi_reset_n,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic        dfi_ctrlupd_req,
  input  logic        dfi_ctrlupd_ack,
  input  logic        dfi_phyupd_req,
  output logic        dfi_phyupd_ack,

  // scheduler pins
  output logic        csr_dram_ready,
  output logic        csr_hold,
  input  logic        csr_idle
);

  localparam int SETTLE_W = $clog2(HOLD_SETTLE_CYCLES + 1);

  // The cycle count since DRAM ready is 64 bits wide, so it never wraps in
  // service. The phase search takes one cycle a bit and one to load.
  localparam int ELAPSED_W = 64;
  localparam int STEP_W = $clog2(ELAPSED_W + 1);
  localparam logic [ELAPSED_W-1:0] SEARCH_CYCLES = ELAPSED_W'(ELAPSED_W + 1);

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_HOLD,
    UPDATE_CTRL_REQ,
    UPDATE_CTRL_END,
    UPDATE_PHY_ACK
  } update_state_t;

  update_state_t       state;
  logic                ready_next;
  logic                ctrlupd_ack_q;
  logic                phyupd_req_q;
  logic                idle_q;
  logic                returned_q;
  logic [ELAPSED_W-1:0] elapsed;
  logic [15:0]         interval_q;
  logic                interval_change;
  logic [15:0]         phase;
  logic                phase_valid;
  logic                phase_last;
  logic                phase_ahead;
  logic                searching;
  logic [STEP_W-1:0]   search_steps;
  logic [ELAPSED_W-1:0] search_bits;
  logic [15:0]         search_rem;
  logic [16:0]         search_trial;
  logic [15:0]         search_next;
  logic                ctrlupd_due;
  logic                due_cycle;
  logic [SETTLE_W-1:0] settle_count;
  logic                quiet;
  logic                update_wanted;

  // release the DRAM reset with the core
  always_ff @(posedge core_clk) begin
    dfi_reset_n <= rst_n;
  end

  // Run the init handshake once after reset. dfi_init_complete is registered
  // only here, so csr_dram_ready rises the cycle after it is first seen.
  assign ready_next = csr_dram_ready | (dfi_init_start & dfi_init_complete);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_dram_ready <= 1'b0;
      dfi_init_start <= 1'b0;
    end else begin
      csr_dram_ready <= ready_next;
      dfi_init_start <= ~ready_next;
    end
  end

  // capture the update inputs
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrlupd_ack_q <= 1'b0;
      phyupd_req_q <= 1'b0;
      idle_q <= 1'b0;
      returned_q <= 1'b0;
    end else begin
      ctrlupd_ack_q <= dfi_ctrlupd_ack;
      phyupd_req_q <= dfi_phyupd_req;
      idle_q <= csr_idle;
      returned_q <= reads_returned;
    end
  end

  // Controller updates are due at T0 + k * CTRLUPD at the pins, where T0 is
  // four cycles after csr_dram_ready rises. phase counts the cycles since
  // DRAM ready modulo the interval, and a due update raises csr_hold at the
  // due cycle minus 4, so that the last command the scheduler selects before
  // the hold reaches it, an ACT with its ACT2 cycle included, leaves the pins
  // before the due cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !csr_dram_ready) begin
      elapsed <= SEARCH_CYCLES;
    end else begin
      elapsed <= elapsed + 1'b1;
    end
  end

  // A new interval needs the phase of the whole time since DRAM ready, found
  // by a serial division of elapsed. elapsed runs SEARCH_CYCLES ahead, so the
  // remainder is the phase of the cycle in which the search ends.
  assign interval_change = ctrlupd_interval != interval_q;
  assign search_trial = {search_rem, search_bits[ELAPSED_W-1]};
  assign search_next = (search_trial >= {1'b0, interval_q}) ? 16'(search_trial - {1'b0, interval_q}) : search_trial[15:0];
  assign phase_last = phase == interval_q - 16'd1;
  assign phase_ahead = (interval_q == 16'd1) | (phase == interval_q - 16'd2);

  always_ff @(posedge core_clk) begin
    if (!rst_n || !csr_dram_ready) begin
      interval_q <= ctrlupd_interval;
      phase <= '0;
      phase_valid <= 1'b1;
      searching <= 1'b0;
      search_steps <= '0;
      search_rem <= '0;
    end else if (interval_change) begin
      interval_q <= ctrlupd_interval;
      phase_valid <= 1'b0;
      searching <= ctrlupd_interval != '0;
      search_steps <= STEP_W'(ELAPSED_W);
      search_rem <= '0;
    end else if (searching) begin
      search_rem <= search_next;
      search_steps <= search_steps - 1'b1;
      if (search_steps == STEP_W'(1)) begin
        searching <= 1'b0;
        phase_valid <= 1'b1;
        phase <= search_next;
      end
    end else begin
      phase <= phase_last ? '0 : phase + 16'd1;
    end
  end

  // shift the captured count through the search, no reset needed
  always_ff @(posedge core_clk) begin
    if (interval_change) begin
      search_bits <= elapsed;
    end else if (searching) begin
      search_bits <= {search_bits[ELAPSED_W-2:0], 1'b0};
    end
  end

  assign due_cycle = csr_dram_ready & phase_valid & (interval_q != '0) & phase_ahead;

  // keep a due controller update until it starts; CTRLUPD = 0 drops it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrlupd_due <= 1'b0;
    end else if (due_cycle) begin
      ctrlupd_due <= 1'b1;
    end else if ((state == UPDATE_CTRL_REQ) || (ctrlupd_interval == '0)) begin
      ctrlupd_due <= 1'b0;
    end
  end

  // Ignore csr_idle for a few cycles after the hold rises: a command that the
  // scheduler selected before it saw the hold shows in csr_idle only then.
  // csr_idle covers the scheduler's pipeline and write data; reads count as
  // returned once the return FIFO is empty.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (state == UPDATE_IDLE) begin
      settle_count <= SETTLE_W'(HOLD_SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign quiet = (settle_count == '0) & idle_q & returned_q;
  assign update_wanted = csr_dram_ready & (phyupd_req_q | ctrlupd_due);

  // step the update handshakes, a PHY request first
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= UPDATE_IDLE;
    end else begin
      unique case (state)
        UPDATE_IDLE: if (update_wanted) state <= UPDATE_HOLD;
        UPDATE_HOLD: begin
          if (quiet && phyupd_req_q) begin
            state <= UPDATE_PHY_ACK;
          end else if (quiet && ctrlupd_due) begin
            state <= UPDATE_CTRL_REQ;
          end else if (!phyupd_req_q && !ctrlupd_due) begin
            state <= UPDATE_IDLE;
          end
        end
        UPDATE_CTRL_REQ: if (ctrlupd_ack_q) state <= UPDATE_CTRL_END;
        UPDATE_CTRL_END: if (!ctrlupd_ack_q) state <= UPDATE_IDLE;
        UPDATE_PHY_ACK: if (!phyupd_req_q) state <= UPDATE_IDLE;
        default: state <= UPDATE_IDLE;
      endcase
    end
  end

  // Drive the handshake outputs from registers. Before the acknowledge the
  // hold follows dfi_phyupd_req straight from the pin. Through the capture
  // register it would rise one cycle too late, so that an ACT selected in that
  // cycle puts its ACT2 in the first cycle of the PHY update window, and fall
  // two cycles after a withdrawn request's window has ended. The acknowledge
  // rises only while the pin still holds the request, so that a request
  // withdrawn in the cycle before is not answered. The state still steps
  // through the acknowledge, so the hold and a due controller update keep
  // the timing of an acknowledged update.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_hold <= 1'b0;
      dfi_ctrlupd_req <= 1'b0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      csr_hold <= (state == UPDATE_CTRL_REQ) | (state == UPDATE_CTRL_END) | (state == UPDATE_PHY_ACK) | (csr_dram_ready & (dfi_phyupd_req | ctrlupd_due));
      dfi_ctrlupd_req <= ((state == UPDATE_HOLD) & quiet & ~phyupd_req_q & ctrlupd_due) | ((state == UPDATE_CTRL_REQ) & ~ctrlupd_ack_q);
      dfi_phyupd_ack <= ((state == UPDATE_HOLD) & quiet & phyupd_req_q & dfi_phyupd_req) | ((state == UPDATE_PHY_ACK) & phyupd_req_q);
    end
  end

endmodule
