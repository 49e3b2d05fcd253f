// AXI address channel front end

module dmc_port_addr_front
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // address channel pins
  input  logic                          axi_valid,
  output logic                          axi_ready,
  input  logic [AXI_ID_W-1:0]           axi_id,
  input  logic [AXI_ADDR_W-1:0]         axi_addr,
  input  logic [AXI_LEN_W-1:0]          axi_len,
  input  logic [2:0]                    axi_size,
  input  logic [1:0]                    axi_burst,
  input  logic [AXI_ADDR_PAR_W-1:0]     axi_par,

  // ready for the next cycle
  input  logic                          ready_next,

  // decoded burst, the cycle after its handshake
  output logic                          accept,
  output logic [AXI_ID_W-1:0]           id,
  output logic [PORT_BLOCK_ADDR_W-1:0]  block_addr,
  output logic                          first_beat,
  output logic [AXI_LEN_W-1:0]          len,
  output logic [PORT_BLOCK_COUNT_W-1:0] blocks,
  output logic                          error
);

  logic                      valid_q;
  logic                      ready_q;
  logic [AXI_ID_W-1:0]       id_q;
  logic [AXI_ADDR_W-1:0]     addr_q;
  logic [AXI_LEN_W-1:0]      len_q;
  logic [2:0]                size_q;
  logic [1:0]                burst_q;
  logic [AXI_ADDR_PAR_W-1:0] par_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AXI_LEN_W+1:0]      beat_span;
  /* verilator lint_on UNUSEDSIGNAL */

  // capture the pins
  always_ff @(posedge clk) begin
    valid_q <= axi_valid;
    id_q <= axi_id;
    addr_q <= axi_addr;
    len_q <= axi_len;
    size_q <= axi_size;
    burst_q <= axi_burst;
    par_q <= axi_par;
  end

  // drive ready from a flop and keep the value seen at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_ready <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      axi_ready <= ready_next;
      ready_q <= axi_ready;
    end
  end

  assign accept = valid_q & ready_q;
  assign id = id_q;
  assign block_addr = addr_q[ADDR_TOP_LSB-1:ADDR_COL_LSB];
  assign first_beat = addr_q[ADDR_BEAT_LSB];
  assign len = len_q;

  // count the blocks the burst touches
  assign beat_span = {2'b00, len_q} + {{(AXI_LEN_W+1){1'b0}}, first_beat} + (AXI_LEN_W+2)'(2);
  assign blocks = beat_span[AXI_LEN_W:1];

  dmc_port_addr_check u_check (
    .addr  (addr_q),
    .par   (par_q),
    .size  (size_q),
    .burst (burst_q),
    .error (error)
  );

endmodule
