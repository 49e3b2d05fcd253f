// Testbench interfaces

interface axi_port_if
  import dmc_pkg::*;
(
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  logic                      awvalid;
  logic                      awready;
  logic [AXI_ID_W-1:0]       awid;
  logic [AXI_ADDR_W-1:0]     awaddr;
  logic [AXI_LEN_W-1:0]      awlen;
  logic [2:0]                awsize;
  logic [1:0]                awburst;
  logic [AXI_ADDR_PAR_W-1:0] awpar;
  logic                      wvalid;
  logic                      wready;
  logic [AXI_DATA_W-1:0]     wdata;
  logic [AXI_STRB_W-1:0]     wstrb;
  logic                      wlast;
  logic [AXI_STRB_W-1:0]     wpar;
  logic                      bvalid;
  logic                      bready;
  logic [AXI_ID_W-1:0]       bid;
  logic [1:0]                bresp;
  logic                      arvalid;
  logic                      arready;
  logic [AXI_ID_W-1:0]       arid;
  logic [AXI_ADDR_W-1:0]     araddr;
  logic [AXI_LEN_W-1:0]      arlen;
  logic [2:0]                arsize;
  logic [1:0]                arburst;
  logic [AXI_ADDR_PAR_W-1:0] arpar;
  logic                      rvalid;
  logic                      rready;
  logic [AXI_ID_W-1:0]       rid;
  logic [AXI_DATA_W-1:0]     rdata;
  logic [1:0]                rresp;
  logic                      rlast;
  logic [AXI_STRB_W-1:0]     rpar;
endinterface

interface dfi_bus_if
  import dmc_pkg::*;
(
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [DFI_ADDR_W-1:0] address;
  logic                  cs;
  logic [AXI_DATA_W-1:0] wrdata;
  logic [AXI_STRB_W-1:0] wrdata_mask;
  logic                  wrdata_en;
  logic [AXI_DATA_W-1:0] rddata;
  logic                  rddata_valid;
  logic                  rddata_en;
  logic                  reset_n;
  logic                  init_start;
  logic                  init_complete;
  logic                  ctrlupd_req;
  logic                  ctrlupd_ack;
  logic                  phyupd_req;
  logic                  phyupd_ack;
endinterface

interface cfg_port_if (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  logic        req;
  logic        we;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        err;
  logic        irq;
endinterface
