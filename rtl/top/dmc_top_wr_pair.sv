// Write data merge of two ports

module dmc_top_wr_pair
  import dmc_pkg::*;
(
  input  logic                  a_valid,
  input  logic [AXI_DATA_W-1:0] a_data,
  input  logic [AXI_STRB_W-1:0] a_strb,
  input  logic [AXI_STRB_W-1:0] a_par,
  input  logic                  b_valid,
  input  logic [AXI_DATA_W-1:0] b_data,
  input  logic [AXI_STRB_W-1:0] b_strb,
  input  logic [AXI_STRB_W-1:0] b_par,
  output logic                  merged_valid,
  output logic [AXI_DATA_W-1:0] merged_data,
  output logic [AXI_STRB_W-1:0] merged_strb,
  output logic [AXI_STRB_W-1:0] merged_par
);

  // AND-OR by valid: at most one port sends a beat in a cycle
  assign merged_valid = a_valid | b_valid;
  assign merged_data = ({AXI_DATA_W{a_valid}} & a_data) | ({AXI_DATA_W{b_valid}} & b_data);
  assign merged_strb = ({AXI_STRB_W{a_valid}} & a_strb) | ({AXI_STRB_W{b_valid}} & b_strb);
  assign merged_par = ({AXI_STRB_W{a_valid}} & a_par) | ({AXI_STRB_W{b_valid}} & b_par);

endmodule
