// Counter select stage beside one port

module dmc_top_port_csr (
  input  logic        core_clk,
  input  logic        rst_n,

  // from the register bank
  input  logic [2:0]  cnt_sel,
  input  logic        cnt_clear,
  output logic [31:0] cnt_data,
  output logic        addr_err,

  // port pins
  output logic [2:0]  csr_cnt_sel,
  output logic        csr_cnt_clear,
  input  logic [31:0] csr_cnt_data,
  input  logic        csr_addr_err
);

  // copy the select and the clear pulse near the port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      csr_cnt_sel <= '0;
      csr_cnt_clear <= 1'b0;
    end else begin
      csr_cnt_sel <= cnt_sel;
      csr_cnt_clear <= cnt_clear;
    end
  end

  // capture the counter value
  always_ff @(posedge core_clk) begin
    cnt_data <= csr_cnt_data;
  end

  // capture the address error pulse
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      addr_err <= 1'b0;
    end else begin
      addr_err <= csr_addr_err;
    end
  end

endmodule
