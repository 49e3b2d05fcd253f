// Flat timing check test design: two partition instances under a top

module flat_tiny_part (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] in_data,
  output logic [3:0] out_data
);

  logic [3:0] captured;
  logic       local_clk;

  // a clock buffer, so that the partition's registers see a later clock
  BUFx4_ASAP7_75t_L u_clock_buffer (.A(core_clk), .Y(local_clk));

  // register the input, add one, register the output
  always_ff @(posedge local_clk) begin
    if (!rst_n) begin
      captured <= '0;
      out_data <= '0;
    end else begin
      captured <= in_data;
      out_data <= captured + 4'd1;
    end
  end

endmodule

module flat_tiny_top (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic [3:0] data_in,
  output logic [3:0] data_out
);

  logic [3:0] a_out;
  logic [3:0] b_out;
  logic [3:0] hub;

  flat_tiny_part u_a (.core_clk(core_clk), .rst_n(rst_n), .in_data(data_in), .out_data(a_out));
  flat_tiny_part u_b (.core_clk(core_clk), .rst_n(rst_n), .in_data(a_out ^ hub), .out_data(b_out));

  // a register of the top between the partitions
  always_ff @(posedge core_clk) begin
    hub <= b_out;
  end

  assign data_out = hub;

endmodule
