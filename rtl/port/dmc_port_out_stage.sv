// AXI response output stage

module dmc_port_out_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             in_ready,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;

  // Note: out_ready is a pin and reaches the two valid flops and the output clock
  // gate through one gate level. AXI needs the source to act on ready in the
  // cycle it is seen, so this stage is the only place the pin is not flopped.
  assign advance = ~out_valid | out_ready;
  assign out_load = advance & (skid_valid | push);
  assign skid_load = push & out_valid;
  assign in_ready = ~skid_valid;

  // track the two entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= ~advance | skid_valid | push;
      skid_valid <= ~advance & (skid_valid | push);
    end
  end

  // load the output register
  dmc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  // park a beat that the client did not take
  dmc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
