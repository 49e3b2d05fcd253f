// Scheduler queue age matrix

module dmc_sched_age
  import dmc_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [QUEUE_DEPTH-1:0]                  allocate,

  // older[j][i]: entry j was written before entry i
  output logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older
);

  // only the upper triangle is stored: above[i][j] (i < j) means i is older;
  // entries written in one cycle are ordered by entry number
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_column
      if (i < j) begin : g_stored
        logic above_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            above_q <= 1'b1;
          end else if (allocate[j]) begin
            above_q <= 1'b1;
          end else if (allocate[i]) begin
            above_q <= 1'b0;
          end
        end

        assign older[i][j] = above_q;
        assign older[j][i] = !above_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
    end
  end

endmodule
