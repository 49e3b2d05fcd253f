// AXI response output stage

module dmc_port_out_stage #(
  parameter int WIDTH = 8,
  parameter int COPIES = 1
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

  localparam int SLICE = (WIDTH + COPIES - 1) / COPIES;

  // every copy of the read select must drive a slice
  if ((COPIES - 1) * SLICE >= WIDTH) begin : g_bad_copies
    $error("dmc_port_out_stage: COPIES too large for WIDTH");
  end

  // Note: out_ready is a pin and AXI needs the source to act on it in the
  // cycle it is seen. It only selects between two next states of the control
  // flops below, each computed from flops, so no clock gate enable and no wide
  // register depends on it. The two entries are written by push alone, and the
  // output is taken from the entry that the registered read select names.
  logic              full;
  logic              write_sel;
  logic [COPIES-1:0] read_sel;
  logic              valid_taken;
  logic              valid_held;
  logic              full_held;
  logic [COPIES-1:0] read_sel_taken;

  assign in_ready = ~full;

  // next state with ready high and with ready low
  assign valid_taken = push | full;
  assign valid_held = push | full | out_valid;
  assign full_held = full | (push & out_valid);
  assign read_sel_taken = read_sel ^ {COPIES{out_valid}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      full <= 1'b0;
      write_sel <= 1'b0;
      read_sel <= '0;
    end else begin
      out_valid <= out_ready ? valid_taken : valid_held;
      full <= out_ready ? 1'b0 : full_held;
      write_sel <= write_sel ^ push;
      read_sel <= out_ready ? read_sel_taken : read_sel;
    end
  end

  // write the two entries in turn
  logic             load_zero;
  logic             load_one;
  logic             zero_clk;
  logic             one_clk;
  logic [WIDTH-1:0] entry_zero;
  logic [WIDTH-1:0] entry_one;

  assign load_zero = push & ~write_sel;
  assign load_one = push & write_sel;

  dmc_clock_gate u_zero_gate (
    .clk     (clk),
    .en      (load_zero),
    .test_en (test_en),
    .gclk    (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    entry_zero <= push_data;
  end

  dmc_clock_gate u_one_gate (
    .clk     (clk),
    .en      (load_one),
    .test_en (test_en),
    .gclk    (one_clk)
  );

  always_ff @(posedge one_clk) begin
    entry_one <= push_data;
  end

  // Drive each slice of the output from its own copy of the read select, so
  // that no select flop fans out to the whole width on the way to the pins.
  for (genvar c = 0; c < COPIES; c++) begin : g_slice
    localparam int LOW = c * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH) ? LOW + SLICE : WIDTH;

    assign out_data[HIGH-1:LOW] = read_sel[c] ? entry_one[HIGH-1:LOW] : entry_zero[HIGH-1:LOW];
  end

  // check the handshake against the entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
      assert (read_sel == '0 || read_sel == '1);
    end
  end

endmodule
