// ASAP7 clock gate models

// The kit's Liberty describes its ICG cells by a statetable, which Yosys's
// read_liberty leaves out. This follows that table: the latch is open while
// CLK is low and stores ENA | SE, and GCLK = CLK & latch. Every drive and Vt
// flavour of the plain ICG cells has the same function.
module asap7_icg_latch (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// cells by drive and flavour
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_icg_latch u_latch (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
