// Arming of a module's assertions

// The checks start once the reset has been low for CYCLES cycles in a row.
// From a random start the reset path's registers, five deep at most, can read
// 0 before the real reset arrives, while the logic around is still random;
// the shortest reset is 32 cycles. Only assertions read the output, so
// synthesis removes these registers.
module dmc_checks_arm #(
  parameter int CYCLES = 6
) (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  localparam int COUNT_W = $clog2(CYCLES + 1);

  logic [COUNT_W-1:0] reset_cycles = '0;
  logic armed_q = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != COUNT_W'(CYCLES)) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (!rst_n && reset_cycles == COUNT_W'(CYCLES - 1)) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

endmodule
