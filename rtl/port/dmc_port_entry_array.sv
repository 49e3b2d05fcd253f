// Clock-gated entry array

module dmc_port_entry_array #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     test_en,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_index,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic [$clog2(DEPTH)-1:0] rd_index,
  output logic [WIDTH-1:0]         rd_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_en;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_en = wr_en & (wr_index == i);

    dmc_clock_gate u_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry[i] = value;
  end

  assign rd_data = entry[rd_index];

endmodule
