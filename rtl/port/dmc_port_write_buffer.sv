// Write buffer and write data fetch

module dmc_port_write_buffer
  import dmc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // beat from the W channel
  input  logic                  write_en,
  input  logic [TAG_W-1:0]      write_tag,
  input  logic                  write_beat,
  input  logic [AXI_DATA_W-1:0] write_data,
  input  logic [AXI_STRB_W-1:0] write_strb,
  input  logic [AXI_STRB_W-1:0] write_par,

  // block allocation
  input  logic                  take,
  output logic [TAG_W-1:0]      next_tag,
  output logic [TAG_W:0]        free_count_next,

  // fetch from the scheduler
  input  logic                  sch_wr_fetch,
  input  logic [TAG_W-1:0]      sch_wr_tag,

  // write data to the top
  output logic                  wd_valid,
  output logic [AXI_DATA_W-1:0] wd_data,
  output logic [AXI_STRB_W-1:0] wd_strb,
  output logic [AXI_STRB_W-1:0] wd_par
);

  localparam int DATA_MACROS = AXI_DATA_W / MACRO_W;

  logic                     fetch_q;
  logic [TAG_W-1:0]         fetch_tag_q;
  logic                     fetch_d;
  logic [TAG_W-1:0]         fetch_tag_d;
  logic                     fetch_dd;
  logic [BUFFER_BEATS-1:0]  written;
  logic                     beat0_written;
  logic                     beat1_written;
  logic                     read_en;
  logic [MACRO_ADDR_W-1:0]  read_addr;
  logic [MACRO_ADDR_W-1:0]  write_addr;
  logic [AXI_DATA_W-1:0]    macro_data;
  logic [MACRO_W-1:0]       macro_side;
  logic                     beat_ok;
  logic                     wd_load;
  logic                     wd_clk;

  // capture the fetch
  always_ff @(posedge clk) begin
    fetch_q <= sch_wr_fetch;
    fetch_tag_q <= sch_wr_tag;
  end

  // step the fetch through the two macro reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_d <= 1'b0;
      fetch_dd <= 1'b0;
    end else begin
      fetch_d <= fetch_q;
      fetch_dd <= fetch_d;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      fetch_tag_d <= fetch_tag_q;
      beat0_written <= written[{fetch_tag_q, 1'b0}];
      beat1_written <= written[{fetch_tag_q, 1'b1}];
    end
  end

  // mark beats present, clear a block once it is read out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      if (write_en) begin
        written[{write_tag, write_beat}] <= 1'b1;
      end
      if (fetch_d) begin
        written[{fetch_tag_d, 1'b0}] <= 1'b0;
        written[{fetch_tag_d, 1'b1}] <= 1'b0;
      end
    end
  end

  dmc_port_tag_alloc u_alloc (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take),
    .free            (fetch_d),
    .free_tag        (fetch_tag_d),
    .next_tag        (next_tag),
    .free_count_next (free_count_next)
  );

  // read beat 0 at the end of f+1 and beat 1 at the end of f+2
  assign read_en = fetch_q | fetch_d;
  assign read_addr = fetch_q ? {fetch_tag_q, 1'b0} : {fetch_tag_d, 1'b1};
  assign write_addr = {write_tag, write_beat};

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    dmc_regfile u_data (
      .clk     (clk),
      .wr_en   (write_en),
      .wr_addr (write_addr),
      .wr_data (write_data[m*MACRO_W +: MACRO_W]),
      .wr_mask ({MACRO_W{1'b1}}),
      .rd_en   (read_en),
      .rd_addr (read_addr),
      .rd_data (macro_data[m*MACRO_W +: MACRO_W])
    );
  end

  dmc_regfile u_side (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data ({write_par, write_strb}),
    .wr_mask ({MACRO_W{1'b1}}),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (macro_side)
  );

  // send a beat the burst did not cover as zero data, good parity, no strobes
  assign beat_ok = fetch_d ? beat0_written : beat1_written;
  assign wd_load = fetch_d | fetch_dd;

  dmc_clock_gate u_wd_gate (
    .clk     (clk),
    .en      (wd_load),
    .test_en (test_en),
    .gclk    (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    wd_data <= macro_data & {AXI_DATA_W{beat_ok}};
    wd_strb <= macro_side[AXI_STRB_W-1:0] & {AXI_STRB_W{beat_ok}};
    wd_par <= macro_side[MACRO_W-1:AXI_STRB_W] | {AXI_STRB_W{~beat_ok}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid <= 1'b0;
    end else begin
      wd_valid <= wd_load;
    end
  end

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // fetches come at least two cycles apart
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(fetch_q && fetch_d));
    end
  end

endmodule
