// AXI address check

module dmc_port_addr_check
  import dmc_pkg::*;
(
  input  logic [AXI_ADDR_W-1:0]     addr,
  input  logic [AXI_ADDR_PAR_W-1:0] par,
  input  logic [2:0]                size,
  input  logic [1:0]                burst,
  output logic                      error
);

  logic [AXI_ADDR_PAR_W-1:0] byte_odd;
  logic                      parity_error;
  logic                      size_error;
  logic                      burst_error;
  logic                      range_error;

  // check odd parity of each address byte
  always_comb begin
    for (int i = 0; i < AXI_ADDR_PAR_W; i++) begin
      byte_odd[i] = ^{addr[8*i +: 8], par[i]};
    end
  end

  assign parity_error = ~&byte_odd;
  assign size_error = size != AXI_SIZE_FULL;
  assign burst_error = burst != AXI_BURST_INCR;
  assign range_error = |addr[AXI_ADDR_W-1:ADDR_TOP_LSB];
  assign error = parity_error | size_error | burst_error | range_error;

endmodule
