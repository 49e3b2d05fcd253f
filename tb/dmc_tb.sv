// Gyrolite-DMC top-level testbench

module dmc_tb;
  import dmc_pkg::*;
  import bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  real core_period = 1.25;
  real cfg_period = 10.008;
  real cfg_offset = 3.17;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(cfg_offset);
    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
  end

  // buses
  axi_port_if axi_bus0 (core_clk);
  axi_port_if axi_bus1 (core_clk);
  axi_port_if axi_bus2 (core_clk);
  axi_port_if axi_bus3 (core_clk);
  dfi_bus_if dfi_bus (core_clk);
  cfg_port_if cfg_bus (cfg_clk);
  logic [23:0] scan_out;
  logic [AXI_DATA_W-1:0] dfi_rddata = '0;

  `define AXI_PINS(n) \
    .axi``n``_awvalid (axi_bus``n``.awvalid), \
    .axi``n``_awready (axi_bus``n``.awready), \
    .axi``n``_awid    (axi_bus``n``.awid), \
    .axi``n``_awaddr  (axi_bus``n``.awaddr), \
    .axi``n``_awlen   (axi_bus``n``.awlen), \
    .axi``n``_awsize  (axi_bus``n``.awsize), \
    .axi``n``_awburst (axi_bus``n``.awburst), \
    .axi``n``_awpar   (axi_bus``n``.awpar), \
    .axi``n``_wvalid  (axi_bus``n``.wvalid), \
    .axi``n``_wready  (axi_bus``n``.wready), \
    .axi``n``_wdata   (axi_bus``n``.wdata), \
    .axi``n``_wstrb   (axi_bus``n``.wstrb), \
    .axi``n``_wlast   (axi_bus``n``.wlast), \
    .axi``n``_wpar    (axi_bus``n``.wpar), \
    .axi``n``_bvalid  (axi_bus``n``.bvalid), \
    .axi``n``_bready  (axi_bus``n``.bready), \
    .axi``n``_bid     (axi_bus``n``.bid), \
    .axi``n``_bresp   (axi_bus``n``.bresp), \
    .axi``n``_arvalid (axi_bus``n``.arvalid), \
    .axi``n``_arready (axi_bus``n``.arready), \
    .axi``n``_arid    (axi_bus``n``.arid), \
    .axi``n``_araddr  (axi_bus``n``.araddr), \
    .axi``n``_arlen   (axi_bus``n``.arlen), \
    .axi``n``_arsize  (axi_bus``n``.arsize), \
    .axi``n``_arburst (axi_bus``n``.arburst), \
    .axi``n``_arpar   (axi_bus``n``.arpar), \
    .axi``n``_rvalid  (axi_bus``n``.rvalid), \
    .axi``n``_rready  (axi_bus``n``.rready), \
    .axi``n``_rid     (axi_bus``n``.rid), \
    .axi``n``_rdata   (axi_bus``n``.rdata), \
    .axi``n``_rresp   (axi_bus``n``.rresp), \
    .axi``n``_rlast   (axi_bus``n``.rlast), \
    .axi``n``_rpar    (axi_bus``n``.rpar),

  dmc_top dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out),
    `AXI_PINS(0)
    `AXI_PINS(1)
    `AXI_PINS(2)
    `AXI_PINS(3)
    .dfi_address       (dfi_bus.address),
    .dfi_cs            (dfi_bus.cs),
    .dfi_wrdata        (dfi_bus.wrdata),
    .dfi_wrdata_mask   (dfi_bus.wrdata_mask),
    .dfi_wrdata_en     (dfi_bus.wrdata_en),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_bus.rddata_valid),
    .dfi_rddata_en     (dfi_bus.rddata_en),
    .dfi_reset_n       (dfi_bus.reset_n),
    .dfi_init_start    (dfi_bus.init_start),
    .dfi_init_complete (dfi_bus.init_complete),
    .dfi_ctrlupd_req   (dfi_bus.ctrlupd_req),
    .dfi_ctrlupd_ack   (dfi_bus.ctrlupd_ack),
    .dfi_phyupd_req    (dfi_bus.phyupd_req),
    .dfi_phyupd_ack    (dfi_bus.phyupd_ack),
    .cfg_req           (cfg_bus.req),
    .cfg_we            (cfg_bus.we),
    .cfg_addr          (cfg_bus.addr),
    .cfg_wdata         (cfg_bus.wdata),
    .cfg_ack           (cfg_bus.ack),
    .cfg_rdata         (cfg_bus.rdata),
    .cfg_err           (cfg_bus.err),
    .cfg_irq           (cfg_bus.irq)
  );

  `undef AXI_PINS

  // components
  bench_env env;
  int cycle = 0;
  int cycle_limit = 200000;
  string test_name;
  int seed = 1;

  initial begin
    env = new(axi_bus0, axi_bus1, axi_bus2, axi_bus3, dfi_bus, cfg_bus);
    dfi_bus.init_complete = 0;
    dfi_bus.rddata_valid = 0;
    dfi_bus.rddata = 0;
    dfi_bus.ctrlupd_ack = 0;
    dfi_bus.phyupd_req = 0;
  end

  always @(posedge core_clk) begin
    cycle++;
    env.sample(cycle, core_rst_n);
    if (cycle > cycle_limit) begin
      $display("ERROR [%0d] watchdog: run still going after %0d cycles", cycle, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Drive the read data pins from module scope. Written only through the
  // virtual interface, they left the netlist's parity gates unevaluated in Verilator.
  always @(negedge core_clk) begin
    env.drive(cycle);
    dfi_rddata = dfi_bus.rddata;
  end

  always @(posedge cfg_clk) env.regs.monitor(cfg_rst_n, core_rst_n);

  `include "bench_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    bench_log::seed(seed);
    begin
      int latency;
      int traced;
      if ($value$plusargs("phy_rdlat=%d", latency)) env.dram.return_latency = latency;
      void'($value$plusargs("max_errors=%d", bench_log::max_errors));
      void'($value$plusargs("trace_from=%d", env.dram.trace_from));
      if ($test$plusargs("w_after_aw")) foreach (env.port[p]) env.port[p].w_after_aw = 1;
      void'($value$plusargs("trace_to=%d", env.dram.trace_to));
      if ($value$plusargs("trace_block=%h", traced)) begin
        env.dram.trace_on = 1;
        env.dram.trace_key = block_t'(traced);
        env.board.trace_on = 1;
        env.board.trace_key = block_t'(traced);
      end
    end
    $display("[bench] run %s, seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns", test_name, seed, core_period, cfg_period);
    run_test(test_name);
    finish_run();
  end
endmodule
