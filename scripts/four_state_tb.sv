// Four-state reset testbench of dmc_top

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 0.625;
  localparam real CFG_HALF_NS = 5.0;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic dfi_init_complete = 1'b0;
  logic checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int outputs = 0;

  wire [23:0] scan_out;
  wire [3:0] awready, wready, arready, bvalid, rvalid;
  wire dfi_cs, dfi_wrdata_en, dfi_rddata_en, dfi_reset_n, dfi_init_start;
  wire dfi_ctrlupd_req, dfi_phyupd_ack;
  wire cfg_ack, cfg_err, cfg_irq;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(CFG_HALF_NS) cfg_clk = ~cfg_clk;

  // Every input not named here is tied low: valids idle, functional mode.
  dmc_top dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .scan_en (1'b0),
    .scan_mode (1'b0),
    .scan_in (24'd0),
    .scan_out (scan_out),
    .axi0_awvalid (1'b0), .axi0_awready (awready[0]), .axi0_awid ('0), .axi0_awaddr ('0), .axi0_awlen ('0),
    .axi0_awsize ('0), .axi0_awburst ('0), .axi0_awpar ('0), .axi0_wvalid (1'b0), .axi0_wready (wready[0]),
    .axi0_wdata ('0), .axi0_wstrb ('0), .axi0_wlast (1'b0), .axi0_wpar ('0), .axi0_bvalid (bvalid[0]),
    .axi0_bready (1'b1), .axi0_bid (), .axi0_bresp (), .axi0_arvalid (1'b0), .axi0_arready (arready[0]),
    .axi0_arid ('0), .axi0_araddr ('0), .axi0_arlen ('0), .axi0_arsize ('0), .axi0_arburst ('0), .axi0_arpar ('0),
    .axi0_rvalid (rvalid[0]), .axi0_rready (1'b1), .axi0_rid (), .axi0_rdata (), .axi0_rresp (), .axi0_rlast (),
    .axi0_rpar (),
    .axi1_awvalid (1'b0), .axi1_awready (awready[1]), .axi1_awid ('0), .axi1_awaddr ('0), .axi1_awlen ('0),
    .axi1_awsize ('0), .axi1_awburst ('0), .axi1_awpar ('0), .axi1_wvalid (1'b0), .axi1_wready (wready[1]),
    .axi1_wdata ('0), .axi1_wstrb ('0), .axi1_wlast (1'b0), .axi1_wpar ('0), .axi1_bvalid (bvalid[1]),
    .axi1_bready (1'b1), .axi1_bid (), .axi1_bresp (), .axi1_arvalid (1'b0), .axi1_arready (arready[1]),
    .axi1_arid ('0), .axi1_araddr ('0), .axi1_arlen ('0), .axi1_arsize ('0), .axi1_arburst ('0), .axi1_arpar ('0),
    .axi1_rvalid (rvalid[1]), .axi1_rready (1'b1), .axi1_rid (), .axi1_rdata (), .axi1_rresp (), .axi1_rlast (),
    .axi1_rpar (),
    .axi2_awvalid (1'b0), .axi2_awready (awready[2]), .axi2_awid ('0), .axi2_awaddr ('0), .axi2_awlen ('0),
    .axi2_awsize ('0), .axi2_awburst ('0), .axi2_awpar ('0), .axi2_wvalid (1'b0), .axi2_wready (wready[2]),
    .axi2_wdata ('0), .axi2_wstrb ('0), .axi2_wlast (1'b0), .axi2_wpar ('0), .axi2_bvalid (bvalid[2]),
    .axi2_bready (1'b1), .axi2_bid (), .axi2_bresp (), .axi2_arvalid (1'b0), .axi2_arready (arready[2]),
    .axi2_arid ('0), .axi2_araddr ('0), .axi2_arlen ('0), .axi2_arsize ('0), .axi2_arburst ('0), .axi2_arpar ('0),
    .axi2_rvalid (rvalid[2]), .axi2_rready (1'b1), .axi2_rid (), .axi2_rdata (), .axi2_rresp (), .axi2_rlast (),
    .axi2_rpar (),
    .axi3_awvalid (1'b0), .axi3_awready (awready[3]), .axi3_awid ('0), .axi3_awaddr ('0), .axi3_awlen ('0),
    .axi3_awsize ('0), .axi3_awburst ('0), .axi3_awpar ('0), .axi3_wvalid (1'b0), .axi3_wready (wready[3]),
    .axi3_wdata ('0), .axi3_wstrb ('0), .axi3_wlast (1'b0), .axi3_wpar ('0), .axi3_bvalid (bvalid[3]),
    .axi3_bready (1'b1), .axi3_bid (), .axi3_bresp (), .axi3_arvalid (1'b0), .axi3_arready (arready[3]),
    .axi3_arid ('0), .axi3_araddr ('0), .axi3_arlen ('0), .axi3_arsize ('0), .axi3_arburst ('0), .axi3_arpar ('0),
    .axi3_rvalid (rvalid[3]), .axi3_rready (1'b1), .axi3_rid (), .axi3_rdata (), .axi3_rresp (), .axi3_rlast (),
    .axi3_rpar (),
    .dfi_address (),
    .dfi_cs (dfi_cs),
    .dfi_wrdata (),
    .dfi_wrdata_mask (),
    .dfi_wrdata_en (dfi_wrdata_en),
    .dfi_rddata ('0),
    .dfi_rddata_valid (1'b0),
    .dfi_rddata_en (dfi_rddata_en),
    .dfi_reset_n (dfi_reset_n),
    .dfi_init_start (dfi_init_start),
    .dfi_init_complete (dfi_init_complete),
    .dfi_ctrlupd_req (dfi_ctrlupd_req),
    .dfi_ctrlupd_ack (1'b0),
    .dfi_phyupd_req (1'b0),
    .dfi_phyupd_ack (dfi_phyupd_ack),
    .cfg_req (1'b0),
    .cfg_we (1'b0),
    .cfg_addr (16'd0),
    .cfg_wdata (32'd0),
    .cfg_ack (cfg_ack),
    .cfg_rdata (),
    .cfg_err (cfg_err),
    .cfg_irq (cfg_irq)
  );

  // Complete the DFI init eight cycles after it starts, and stay complete. An
  // unknown start counts as low, so that the bench itself never drives X.
  logic [7:0] init_delay = '0;
  always @(posedge core_clk) begin
    init_delay <= {init_delay[6:0], dfi_init_start === 1'b1};
    dfi_init_complete <= dfi_init_complete | init_delay[7];
  end

  // report one control output
  task automatic look(input string name, input logic value);
    if (samples == 1) outputs++;
    if ($isunknown(value)) begin
      unknown++;
      $display("UNKNOWN %0t ps %s", $time, name);
    end
  endtask

  // sample every control output before each rising core edge
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int port = 0; port < 4; port++) begin
        look($sformatf("axi%0d_awready", port), awready[port]);
        look($sformatf("axi%0d_wready", port), wready[port]);
        look($sformatf("axi%0d_arready", port), arready[port]);
        look($sformatf("axi%0d_bvalid", port), bvalid[port]);
        look($sformatf("axi%0d_rvalid", port), rvalid[port]);
      end
      look("dfi_cs", dfi_cs);
      look("dfi_wrdata_en", dfi_wrdata_en);
      look("dfi_rddata_en", dfi_rddata_en);
      look("dfi_reset_n", dfi_reset_n);
      look("dfi_init_start", dfi_init_start);
      look("dfi_ctrlupd_req", dfi_ctrlupd_req);
      look("dfi_phyupd_ack", dfi_phyupd_ack);
      look("cfg_ack", cfg_ack);
      look("cfg_err", cfg_err);
      look("cfg_irq", cfg_irq);
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        look($sformatf("scan_out[%0d]", bit_index), scan_out[bit_index]);
      end
    end
  end

  // Hold both resets for the specification's minimum and more, then check from
  // the end of that minimum through the release and the DFI init.
  initial begin
    repeat (RESET_CFG_CYCLES) @(posedge cfg_clk);
    $display("four_state: resets held %0d cfg_clk cycles, checking from %0t ps", RESET_CFG_CYCLES, $time);
    checking = 1'b1;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    $display("four_state: resets released at %0t ps", $time);
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("four_state: dfi_init_start %b, dfi_init_complete %b at the end", dfi_init_start, dfi_init_complete);
    $display("FOUR_STATE samples %0d outputs %0d unknown %0d", samples, outputs, unknown);
    $finish;
  end

endmodule
