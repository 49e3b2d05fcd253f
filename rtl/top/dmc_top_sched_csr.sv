// Configuration stage beside the scheduler

module dmc_top_sched_csr (
  input  logic         core_clk,
  input  logic         rst_n,

  // from the register bank
  input  logic [127:0] timing,
  input  logic [5:0]   wrlat,
  input  logic [7:0]   idle_close,
  input  logic [63:0]  slot_table,
  input  logic [7:0]   slot_cycles,
  input  logic         commit,
  input  logic [31:0]  port_class,
  input  logic [31:0]  throttle,
  input  logic [15:0]  overrun_limit,
  input  logic [31:0]  bank_owner,
  input  logic [15:0]  bank_reserved,
  input  logic [15:0]  write_batch,
  input  logic         degraded_req,
  input  logic         normal_req,

  // to the scheduler's pins
  output logic [127:0] csr_timing,
  output logic [5:0]   csr_wrlat,
  output logic [7:0]   csr_idle_close,
  output logic [63:0]  csr_slot_table,
  output logic [7:0]   csr_slot_cycles,
  output logic         csr_commit,
  output logic [31:0]  csr_port_class,
  output logic [31:0]  csr_throttle,
  output logic [15:0]  csr_overrun_limit,
  output logic [31:0]  csr_bank_owner,
  output logic [15:0]  csr_bank_reserved,
  output logic [15:0]  csr_write_batch,
  output logic         csr_degraded_req,
  output logic         csr_normal_req,

  // from the scheduler's pins
  input  logic [1:0]   csr_mode,
  input  logic         csr_commit_done,
  input  logic         csr_commit_refused,
  input  logic [3:0]   csr_overrun,

  // captured status
  output logic [1:0]   mode,
  output logic         commit_done,
  output logic         commit_refused,
  output logic [3:0]   overrun
);

  // Copy the configuration once more near the scheduler. The copies follow
  // their reset sources within a cycle, so they need no reset of their own.
  always_ff @(posedge core_clk) begin
    csr_timing <= timing;
    csr_wrlat <= wrlat;
    csr_idle_close <= idle_close;
    csr_slot_table <= slot_table;
    csr_slot_cycles <= slot_cycles;
    csr_port_class <= port_class;
    csr_throttle <= throttle;
    csr_overrun_limit <= overrun_limit;
    csr_bank_owner <= bank_owner;
    csr_bank_reserved <= bank_reserved;
    csr_write_batch <= write_batch;
  end

  // copy the control pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_commit <= 1'b0;
      csr_degraded_req <= 1'b0;
      csr_normal_req <= 1'b0;
    end else begin
      csr_commit <= commit;
      csr_degraded_req <= degraded_req;
      csr_normal_req <= normal_req;
    end
  end

  // capture the scheduler status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mode <= '0;
      commit_done <= 1'b0;
      commit_refused <= 1'b0;
      overrun <= '0;
    end else begin
      mode <= csr_mode;
      commit_done <= csr_commit_done;
      commit_refused <= csr_commit_refused;
      overrun <= csr_overrun;
    end
  end

endmodule
