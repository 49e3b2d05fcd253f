// AXI ready gate of one client port

module dmc_top_ready_gate (
  input  logic core_clk,
  input  logic core_sync_n,
  input  logic port_rst_n,
  input  logic port_awready,
  input  logic port_wready,
  input  logic port_arready,
  output logic axi_awready,
  output logic axi_wready,
  output logic axi_arready
);

  logic ready_enable;

  // Close the readies the cycle after the synchronised reset falls, before the
  // partition's own reset register acts, and open them only once the partition's
  // pin register has left reset.
  always_ff @(posedge core_clk) begin
    ready_enable <= core_sync_n & port_rst_n;
  end

  // gate the readies
  assign axi_awready = port_awready & ready_enable;
  assign axi_wready = port_wready & ready_enable;
  assign axi_arready = port_arready & ready_enable;

endmodule
