// Reset synchronisers and core reset tree

module dmc_top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       cfg_clk,
  input  logic       cfg_rst_n,
  input  logic       scan_mode,
  output logic       core_sync_n,
  output logic [3:0] port_rst_n,
  output logic       sched_rst_n,
  output logic       hub_rst_n,
  output logic       csr_rst_n,
  output logic       cfg_front_rst_n,
  output logic       cfg_core_up
);

  // The tree registers are copies of one another. Synthesis must keep them
  // apart, so that each one can be placed beside the logic it resets.
  (* keep *) logic stage_n;
  (* keep *) logic port0_q;
  (* keep *) logic port1_q;
  (* keep *) logic port2_q;
  (* keep *) logic port3_q;
  (* keep *) logic sched_q;
  (* keep *) logic hub_q;
  (* keep *) logic csr_q;

  // synchronise the core reset
  dmc_reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_sync_n)
  );

  // register the tree root once
  always_ff @(posedge core_clk) begin
    stage_n <= core_sync_n;
  end

  // drive one register per partition and per group of the top
  always_ff @(posedge core_clk) begin
    port0_q <= stage_n;
    port1_q <= stage_n;
    port2_q <= stage_n;
    port3_q <= stage_n;
    sched_q <= stage_n;
    hub_q <= stage_n;
    csr_q <= stage_n;
  end

  assign port_rst_n = {port3_q, port2_q, port1_q, port0_q};
  assign sched_rst_n = sched_q;
  assign hub_rst_n = hub_q;
  assign csr_rst_n = csr_q;

  // synchronise the register port reset
  dmc_reset_sync u_cfg_sync (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_front_rst_n)
  );

  // see the core reset on the register port clock
  dmc_reset_sync u_core_on_cfg (
    .clk        (cfg_clk),
    .rst_pin_n  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_core_up)
  );

endmodule
