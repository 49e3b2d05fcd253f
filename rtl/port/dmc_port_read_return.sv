// Read return buffer and R channel

module dmc_port_read_return
  import dmc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_en,

  // read data from the top
  input  logic                             rd_valid,
  input  logic [TAG_W-1:0]                 rd_tag,
  input  logic                             rd_beat,
  input  logic [AXI_DATA_W-1:0]            rd_data,
  input  logic [AXI_STRB_W-1:0]            rd_par,

  // AXI read data channel
  output logic                             axi_rvalid,
  input  logic                             axi_rready,
  output logic [AXI_ID_W-1:0]              axi_rid,
  output logic [AXI_DATA_W-1:0]            axi_rdata,
  output logic [1:0]                       axi_rresp,
  output logic                             axi_rlast,
  output logic [AXI_STRB_W-1:0]            axi_rpar,

  // burst queue
  input  logic [$clog2(PORT_AR_DEPTH):0]   split_ptr,
  output logic [$clog2(PORT_AR_DEPTH):0]   return_ptr,
  output logic [$clog2(PORT_AR_DEPTH)-1:0] return_index,
  input  logic [PORT_RETURN_ENTRY_W-1:0]   return_entry,
  output logic [TAG_W:0]                   free_ptr,

  // first beat of a burst taken on R, one cycle late
  output logic                             first_taken,
  output logic [PORT_STAMP_W-1:0]          first_stamp
);

  localparam int AR_PTR_W = $clog2(PORT_AR_DEPTH) + 1;
  localparam int DATA_MACROS = AXI_DATA_W / MACRO_W;
  localparam int R_W = AXI_DATA_W + AXI_STRB_W + AXI_ID_W + 2 + 1 + 1 + PORT_STAMP_W;

  // capture the read data pins
  logic                  rd_valid_q;
  logic [TAG_W-1:0]      rd_tag_q;
  logic                  rd_beat_q;
  logic [AXI_DATA_W-1:0] rd_data_q;
  logic [AXI_STRB_W-1:0] rd_par_q;

  always_ff @(posedge clk) begin
    rd_valid_q <= rd_valid;
    rd_tag_q <= rd_tag;
    rd_beat_q <= rd_beat;
    rd_data_q <= rd_data;
    rd_par_q <= rd_par;
  end

  // next burst, read from the store ahead of its turn
  logic                         next_valid;
  logic                         next_error;
  logic [AXI_ID_W-1:0]          next_id;
  logic [AXI_LEN_W-1:0]         next_len;
  logic                         next_first_beat;
  logic [PORT_STAMP_W-1:0]      next_stamp;
  logic [AR_PTR_W-1:0]          fetch_ptr;
  logic                         next_load;
  logic                         next_take;

  // burst being returned
  logic                         r_active;
  logic                         r_error;
  logic [AXI_ID_W-1:0]          r_id;
  logic [PORT_BEAT_COUNT_W-1:0] r_left;
  logic                         r_beat;
  logic                         r_first;
  logic [PORT_STAMP_W-1:0]      r_stamp;
  logic [TAG_W:0]               head_ptr;
  logic                         r_last;
  logic                         r_end;

  // beats present in the buffer
  logic [BUFFER_BEATS-1:0] present;
  logic                    beat_here;
  logic                    release_block;
  logic                    issue;
  logic                    m_valid;
  logic                    m_push;
  logic                    stage_ready;

  assign beat_here = present[{head_ptr[TAG_W-1:0], r_beat}];
  assign release_block = (free_ptr != head_ptr) & present[{free_ptr[TAG_W-1:0], 1'b0}] & present[{free_ptr[TAG_W-1:0], 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      if (rd_valid_q) begin
        present[{rd_tag_q, rd_beat_q}] <= 1'b1;
      end
      if (release_block) begin
        present[{free_ptr[TAG_W-1:0], 1'b0}] <= 1'b0;
        present[{free_ptr[TAG_W-1:0], 1'b1}] <= 1'b0;
      end
    end
  end

  // issue one beat a cycle while the output side has room
  assign m_push = m_valid & stage_ready;
  assign issue = r_active & (~m_valid | m_push) & (r_error | beat_here);
  assign r_last = r_left == PORT_BEAT_COUNT_W'(1);
  assign r_end = issue & r_last;

  // move the next burst in as the current one ends, then refill it from the store
  assign next_take = next_valid & (~r_active | r_end);
  assign next_load = (~next_valid | next_take) & (fetch_ptr != split_ptr);
  assign return_index = fetch_ptr[AR_PTR_W-2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      fetch_ptr <= '0;
    end else begin
      if (next_take) begin
        next_valid <= 1'b0;
      end
      if (next_load) begin
        next_valid <= 1'b1;
        fetch_ptr <= fetch_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      {next_id, next_first_beat, next_len, next_error, next_stamp} <= return_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_active <= 1'b0;
      return_ptr <= '0;
      head_ptr <= '0;
      free_ptr <= '0;
    end else begin
      if (issue & ~r_error & (r_beat | r_last)) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (release_block) begin
        free_ptr <= free_ptr + 1'b1;
      end
      if (r_end) begin
        r_active <= 1'b0;
        return_ptr <= return_ptr + 1'b1;
      end
      if (next_take) begin
        r_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      r_error <= next_error;
      r_id <= next_id;
      r_left <= {1'b0, next_len} + 1'b1;
      r_beat <= next_first_beat;
      r_first <= 1'b1;
      r_stamp <= next_stamp;
    end else if (issue) begin
      r_left <= r_left - 1'b1;
      r_beat <= ~r_beat;
      r_first <= 1'b0;
    end
  end

  // read return buffer
  logic [MACRO_ADDR_W-1:0] write_addr;
  logic [MACRO_ADDR_W-1:0] read_addr;
  logic                    read_en;
  logic [AXI_DATA_W-1:0]   macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_W-1:0]      macro_side;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_addr = {rd_tag_q, rd_beat_q};
  assign read_addr = {head_ptr[TAG_W-1:0], r_beat};
  assign read_en = issue & ~r_error;

  for (genvar m = 0; m < DATA_MACROS; m++) begin : g_data
    dmc_regfile u_data (
      .clk     (clk),
      .wr_en   (rd_valid_q),
      .wr_addr (write_addr),
      .wr_data (rd_data_q[m*MACRO_W +: MACRO_W]),
      .wr_mask ({MACRO_W{1'b1}}),
      .rd_en   (read_en),
      .rd_addr (read_addr),
      .rd_data (macro_data[m*MACRO_W +: MACRO_W])
    );
  end

  // parity in the low half; the high half is not written
  dmc_regfile u_side (
    .clk     (clk),
    .wr_en   (rd_valid_q),
    .wr_addr (write_addr),
    .wr_data ({{(MACRO_W-AXI_STRB_W){1'b0}}, rd_par_q}),
    .wr_mask ({{(MACRO_W-AXI_STRB_W){1'b0}}, {AXI_STRB_W{1'b1}}}),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (macro_side)
  );

  // beat read from the buffer, waiting for the output stage
  logic                    m_zero;
  logic [AXI_ID_W-1:0]     m_id;
  logic                    m_last;
  logic                    m_first;
  logic [PORT_STAMP_W-1:0] m_stamp;
  logic                    m_clk;
  logic [AXI_DATA_W-1:0]   m_data;
  logic [AXI_STRB_W-1:0]   m_par;
  logic [1:0]              m_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= issue | (m_valid & ~m_push);
    end
  end

  dmc_clock_gate u_m_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (test_en),
    .gclk    (m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_zero <= r_error;
    m_id <= r_id;
    m_last <= r_last;
    m_first <= r_first;
    m_stamp <= r_stamp;
  end

  // answer an error burst with zero data and odd parity
  assign m_data = macro_data & {AXI_DATA_W{~m_zero}};
  assign m_par = macro_side[AXI_STRB_W-1:0] | {AXI_STRB_W{m_zero}};
  assign m_resp = m_zero ? AXI_RESP_SLVERR : AXI_RESP_OKAY;

  // R output register
  logic                    out_first;
  logic [PORT_STAMP_W-1:0] out_stamp;

  dmc_port_out_stage #(
    .WIDTH (R_W)
  ) u_r_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (m_push),
    .push_data ({m_data, m_par, m_id, m_resp, m_last, m_first, m_stamp}),
    .in_ready  (stage_ready),
    .out_valid (axi_rvalid),
    .out_ready (axi_rready),
    .out_data  ({axi_rdata, axi_rpar, axi_rid, axi_rresp, axi_rlast, out_first, out_stamp})
  );

  // see the R handshake one cycle late
  logic rready_q;
  logic rvalid_q;
  logic out_first_q;

  always_ff @(posedge clk) begin
    rready_q <= axi_rready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
    end else begin
      rvalid_q <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    out_first_q <= out_first;
    first_stamp <= out_stamp;
  end

  assign first_taken = rvalid_q & rready_q & out_first_q;

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // check the read data against the buffer state
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!rd_valid_q || !present[{rd_tag_q, rd_beat_q}]);
    end
  end

endmodule
