// Port partition

module dmc_port
  import dmc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out,

  // AXI4 slave
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [AXI_ID_W-1:0]       axi_awid,
  input  logic [AXI_ADDR_W-1:0]     axi_awaddr,
  input  logic [AXI_LEN_W-1:0]      axi_awlen,
  input  logic [2:0]                axi_awsize,
  input  logic [1:0]                axi_awburst,
  input  logic [AXI_ADDR_PAR_W-1:0] axi_awpar,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_W-1:0]     axi_wdata,
  input  logic [AXI_STRB_W-1:0]     axi_wstrb,
  input  logic                      axi_wlast,
  input  logic [AXI_STRB_W-1:0]     axi_wpar,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [AXI_ID_W-1:0]       axi_bid,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ID_W-1:0]       axi_arid,
  input  logic [AXI_ADDR_W-1:0]     axi_araddr,
  input  logic [AXI_LEN_W-1:0]      axi_arlen,
  input  logic [2:0]                axi_arsize,
  input  logic [1:0]                axi_arburst,
  input  logic [AXI_ADDR_PAR_W-1:0] axi_arpar,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_ID_W-1:0]       axi_rid,
  output logic [AXI_DATA_W-1:0]     axi_rdata,
  output logic [1:0]                axi_rresp,
  output logic                      axi_rlast,
  output logic [AXI_STRB_W-1:0]     axi_rpar,

  // burst requests and credits
  output logic                      req_valid,
  output logic                      req_write,
  output logic [BANK_W-1:0]         req_bank,
  output logic [ROW_W-1:0]          req_row,
  output logic [COL_W-1:0]          req_col,
  output logic [TAG_W-1:0]          req_tag,
  input  logic                      req_credit,
  input  logic                      req_stop,
  output logic                      req_stop_ack,

  // scheduler notifications
  input  logic                      sch_rd_issue,
  input  logic [TAG_W-1:0]          sch_rd_tag,
  input  logic                      sch_wr_fetch,
  input  logic [TAG_W-1:0]          sch_wr_tag,

  // write data to the top
  output logic                      wd_valid,
  output logic [AXI_DATA_W-1:0]     wd_data,
  output logic [AXI_STRB_W-1:0]     wd_strb,
  output logic [AXI_STRB_W-1:0]     wd_par,

  // read data from the top
  input  logic                      rd_valid,
  input  logic [TAG_W-1:0]          rd_tag,
  input  logic                      rd_beat,
  input  logic [AXI_DATA_W-1:0]     rd_data,
  input  logic [AXI_STRB_W-1:0]     rd_par,

  // counters and status
  input  logic [2:0]                csr_cnt_sel,
  input  logic                      csr_cnt_clear,
  output logic [31:0]               csr_cnt_data,
  output logic                      csr_addr_err
);

endmodule
