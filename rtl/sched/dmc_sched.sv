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

endmodule
