// DFI reset, init and update handshakes

module dmc_top_dfi_ctrl
  import dmc_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [15:0] ctrlupd_interval,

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
  logic [15:0]         interval_count;
  logic [15:0]         interval_next;
  logic                ctrlupd_due;
  logic                interval_end;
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
    end else begin
      ctrlupd_ack_q <= dfi_ctrlupd_ack;
      phyupd_req_q <= dfi_phyupd_req;
      idle_q <= csr_idle;
    end
  end

  // time the controller updates
  assign interval_next = interval_count + 16'd1;
  assign interval_end = csr_dram_ready & (ctrlupd_interval != '0) & (interval_next >= ctrlupd_interval);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (!csr_dram_ready || interval_end) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_next;
    end
  end

  // keep a due controller update until it starts
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrlupd_due <= 1'b0;
    end else if (interval_end) begin
      ctrlupd_due <= 1'b1;
    end else if (state == UPDATE_CTRL_REQ) begin
      ctrlupd_due <= 1'b0;
    end
  end

  // Ignore csr_idle for a few cycles after the hold rises: a command that the
  // scheduler selected before it saw the hold shows in csr_idle only then.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (state == UPDATE_IDLE) begin
      settle_count <= SETTLE_W'(HOLD_SETTLE_CYCLES);
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign quiet = (settle_count == '0) & idle_q;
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
          end else if (quiet) begin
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

  // drive the handshake outputs from registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_hold <= 1'b0;
      dfi_ctrlupd_req <= 1'b0;
      dfi_phyupd_ack <= 1'b0;
    end else begin
      csr_hold <= (state != UPDATE_IDLE) | update_wanted;
      dfi_ctrlupd_req <= ((state == UPDATE_HOLD) & quiet & ~phyupd_req_q & ctrlupd_due) | ((state == UPDATE_CTRL_REQ) & ~ctrlupd_ack_q);
      dfi_phyupd_ack <= ((state == UPDATE_HOLD) & quiet & phyupd_req_q) | ((state == UPDATE_PHY_ACK) & phyupd_req_q);
    end
  end

endmodule
