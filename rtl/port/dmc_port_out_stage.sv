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

  // Note: out_ready is a pin and AXI needs the source to act on it in the
  // cycle it is seen. It selects between two next states computed from flops,
  // at the D input of the output register and of the two valid flops, and never
  // reaches a clock gate enable: a gate sits near the root of the clock tree,
  // so a pin path into its enable would lose the whole insertion delay.
  logic             skid_valid;
  logic             valid_taken;
  logic             valid_held;
  logic             skid_held;

  assign in_ready = ~skid_valid;

  // next state with ready high and with ready low
  assign valid_taken = push | skid_valid;
  assign valid_held = push | skid_valid | out_valid;
  assign skid_held = skid_valid | (push & out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? valid_taken : valid_held;
      skid_valid <= out_ready ? 1'b0 : skid_held;
    end
  end

  // park a beat that arrives while the output register is busy
  logic             skid_load;
  logic             skid_clk;
  logic [WIDTH-1:0] skid_data;

  assign skid_load = push & out_valid;

  dmc_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  // Load the output register through a hold mux. Its clock runs whenever a
  // beat is waiting, and the register drives the pins with no logic after it.
  logic             out_load;
  logic             out_clk;
  logic [WIDTH-1:0] data_taken;
  logic [WIDTH-1:0] data_held;

  assign out_load = push | skid_valid;
  assign data_taken = skid_valid ? skid_data : push_data;
  assign data_held = out_valid ? out_data : data_taken;

  dmc_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_ready ? data_taken : data_held;
  end

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // check the handshake against the skid entry
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(push && skid_valid));
      assert (!skid_valid || out_valid);
    end
  end

endmodule
