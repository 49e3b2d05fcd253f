// Read return FIFO

module dmc_top_rd_fifo
  import dmc_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,

  // scheduler command register
  input  logic              cmd_valid,
  input  logic [2:0]        cmd_code,
  input  logic [PORT_W-1:0] cmd_port,
  input  logic [TAG_W-1:0]  cmd_tag,

  // head of the FIFO
  input  logic              pop,
  output logic              empty,
  output logic [PORT_W-1:0] head_port,
  output logic [TAG_W-1:0]  head_tag
);

  localparam int INDEX_W = RETURN_FIFO_INDEX_W;

  logic [PORT_W-1:0] entry_port [RETURN_FIFO_DEPTH];
  logic [TAG_W-1:0]  entry_tag [RETURN_FIFO_DEPTH];
  logic [INDEX_W:0]  write_ptr;
  logic [INDEX_W:0]  read_ptr;
  logic              push;
  logic              full;

  assign push = cmd_valid & (cmd_code == CMD_RD);
  assign empty = write_ptr == read_ptr;
  assign full = (write_ptr[INDEX_W] != read_ptr[INDEX_W]) & (write_ptr[INDEX_W-1:0] == read_ptr[INDEX_W-1:0]);

  // write the port and tag of each read issued
  always_ff @(posedge core_clk) begin
    if (push) begin
      entry_port[write_ptr[INDEX_W-1:0]] <= cmd_port;
      entry_tag[write_ptr[INDEX_W-1:0]] <= cmd_tag;
    end
  end

  // move the pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  assign head_port = entry_port[read_ptr[INDEX_W-1:0]];
  assign head_tag = entry_tag[read_ptr[INDEX_W-1:0]];

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (core_clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // reads in flight stay within the FIFO depth: at the largest read latency
  // the FIFO is full when a push meets the pop of its oldest entry
  always_ff @(posedge core_clk) begin
    if (checks_on && rst_n && push) begin
      assert (!full || pop);
    end
  end

endmodule
