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

  // register the reset at the pin
  logic local_rst_n;

  always_ff @(posedge core_clk) begin
    local_rst_n <= rst_n;
  end

  // chains are stitched in the flow
  assign scan_out = '0;

  // burst length comes from AWLEN, and read data carries its tag
  logic unused_inputs;

  assign unused_inputs = ^{scan_mode, scan_in, axi_wlast, sch_rd_issue, sch_rd_tag};

  // request interface
  logic                         stopped;
  logic                         read_valid;
  logic [PORT_BLOCK_ADDR_W-1:0] read_addr;
  logic [TAG_W-1:0]             read_tag;
  logic                         read_grant;
  logic                         write_valid;
  logic [PORT_BLOCK_ADDR_W-1:0] write_addr;
  logic [TAG_W-1:0]             write_tag;
  logic                         write_grant;

  dmc_port_request u_request (
    .clk          (core_clk),
    .rst_n        (local_rst_n),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_tag     (read_tag),
    .read_grant   (read_grant),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_tag    (write_tag),
    .write_grant  (write_grant),
    .stopped      (stopped),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_bank     (req_bank),
    .req_row      (req_row),
    .req_col      (req_col),
    .req_tag      (req_tag),
    .req_credit   (req_credit),
    .req_stop     (req_stop),
    .req_stop_ack (req_stop_ack)
  );

  // write side
  logic                  buffer_write_en;
  logic [TAG_W-1:0]      buffer_write_tag;
  logic                  buffer_write_beat;
  logic [AXI_DATA_W-1:0] buffer_write_data;
  logic [AXI_STRB_W-1:0] buffer_write_strb;
  logic [AXI_STRB_W-1:0] buffer_write_par;
  logic                  take;
  logic [TAG_W-1:0]      next_tag;
  logic [TAG_W:0]        free_count_next;
  logic                  write_burst;
  logic                  write_error;

  dmc_port_write_queue u_write_queue (
    .clk               (core_clk),
    .rst_n             (local_rst_n),
    .test_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awpar         (axi_awpar),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wpar          (axi_wpar),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .stopped           (stopped),
    .buffer_write_en   (buffer_write_en),
    .buffer_write_tag  (buffer_write_tag),
    .buffer_write_beat (buffer_write_beat),
    .buffer_write_data (buffer_write_data),
    .buffer_write_strb (buffer_write_strb),
    .buffer_write_par  (buffer_write_par),
    .take              (take),
    .next_tag          (next_tag),
    .free_count_next   (free_count_next),
    .cand_valid        (write_valid),
    .cand_addr         (write_addr),
    .cand_tag          (write_tag),
    .grant             (write_grant),
    .accept            (write_burst),
    .error             (write_error)
  );

  dmc_port_write_buffer u_write_buffer (
    .clk             (core_clk),
    .rst_n           (local_rst_n),
    .test_en         (scan_en),
    .write_en        (buffer_write_en),
    .write_tag       (buffer_write_tag),
    .write_beat      (buffer_write_beat),
    .write_data      (buffer_write_data),
    .write_strb      (buffer_write_strb),
    .write_par       (buffer_write_par),
    .take            (take),
    .next_tag        (next_tag),
    .free_count_next (free_count_next),
    .sch_wr_fetch    (sch_wr_fetch),
    .sch_wr_tag      (sch_wr_tag),
    .wd_valid        (wd_valid),
    .wd_data         (wd_data),
    .wd_strb         (wd_strb),
    .wd_par          (wd_par)
  );

  // read side
  localparam int AR_INDEX_W = $clog2(PORT_AR_DEPTH);

  logic [PORT_STAMP_W-1:0]        now;
  logic [AR_INDEX_W:0]            split_ptr;
  logic [AR_INDEX_W:0]            return_ptr;
  logic [AR_INDEX_W-1:0]          return_index;
  logic [PORT_RETURN_ENTRY_W-1:0] return_entry;
  logic [TAG_W:0]                 free_ptr;
  logic                           read_burst;
  logic                           read_error;
  logic                           first_taken;
  logic [PORT_STAMP_W-1:0]        first_stamp;

  dmc_port_read_queue u_read_queue (
    .clk          (core_clk),
    .rst_n        (local_rst_n),
    .test_en      (scan_en),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_arpar    (axi_arpar),
    .stopped      (stopped),
    .now          (now),
    .cand_valid   (read_valid),
    .cand_addr    (read_addr),
    .cand_tag     (read_tag),
    .grant        (read_grant),
    .split_ptr    (split_ptr),
    .return_ptr   (return_ptr),
    .free_ptr     (free_ptr),
    .return_index (return_index),
    .return_entry (return_entry),
    .accept       (read_burst),
    .error        (read_error)
  );

  dmc_port_read_return u_read_return (
    .clk          (core_clk),
    .rst_n        (local_rst_n),
    .test_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_beat      (rd_beat),
    .rd_data      (rd_data),
    .rd_par       (rd_par),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_rpar     (axi_rpar),
    .split_ptr    (split_ptr),
    .return_ptr   (return_ptr),
    .return_index (return_index),
    .return_entry (return_entry),
    .free_ptr     (free_ptr),
    .first_taken  (first_taken),
    .first_stamp  (first_stamp)
  );

  // counters
  dmc_port_counters u_counters (
    .clk           (core_clk),
    .rst_n         (local_rst_n),
    .read_burst    (read_burst),
    .write_burst   (write_burst),
    .read_error    (read_burst & read_error),
    .write_error   (write_burst & write_error),
    .first_taken   (first_taken),
    .first_stamp   (first_stamp),
    .now           (now),
    .csr_cnt_sel   (csr_cnt_sel),
    .csr_cnt_clear (csr_cnt_clear),
    .csr_cnt_data  (csr_cnt_data),
    .csr_addr_err  (csr_addr_err)
  );

endmodule
