// Reset synchroniser

module dmc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // sample the pin on the clock: scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  // pass the pin straight through for scan test
  assign rst_sync_n = scan_mode ? rst_pin_n : stage2;

endmodule
