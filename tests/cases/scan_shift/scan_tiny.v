// Scan shift check test design: two stitched chains

module scan_tiny (core_clk, rst_n, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk, q0n, q1n, q2n, link, d1, q3n, q3i, q4n;

  // chain 0 behind a clock gate that only the test enable opens
  ICGx2_ASAP7_75t_L gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L flop0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0n));
  AND2x2_ASAP7_75t_L reset_and (.A(q0n), .B(rst_n), .Y(d1));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(q0n), .QN(q1n));
  BUFx2_ASAP7_75t_L link_buffer (.A(q1n), .Y(link));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(gated_clk), .D(q1n), .SE(scan_en), .SI(link), .QN(q2n));
  assign scan_out[0] = q2n;

  // chain 1 with an inverter in the link
  SDFHx1_ASAP7_75t_L flop3 (.CLK(core_clk), .D(q2n), .SE(scan_en), .SI(scan_in[1]), .QN(q3n));
  INVx1_ASAP7_75t_L link_inverter (.A(q3n), .Y(q3i));
  SDFHx1_ASAP7_75t_L flop4 (.CLK(core_clk), .D(q3n), .SE(scan_en), .SI(q3i), .QN(q4n));
  assign scan_out[1] = q4n;
  assign data_out = q4n;
endmodule

// Level above with one chain of its own
module scan_tiny_top (core_clk, rst_n, scan_en, scan_mode, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data_in;
  output data_out;
  wire inner_out, top_q;

  scan_tiny u_tiny (.core_clk(core_clk), .rst_n(rst_n), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]), .data_in(data_in), .data_out(inner_out));
  SDFHx1_ASAP7_75t_L top_flop (.CLK(core_clk), .D(inner_out), .SE(scan_en), .SI(scan_in[2]), .QN(top_q));
  assign scan_out[2] = top_q;
  assign data_out = top_q;
endmodule
