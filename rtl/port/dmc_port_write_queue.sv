// Write bursts, W beats and B responses

module dmc_port_write_queue
  import dmc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_en,

  // AXI write channels
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [AXI_ID_W-1:0]           axi_awid,
  input  logic [AXI_ADDR_W-1:0]         axi_awaddr,
  input  logic [AXI_LEN_W-1:0]          axi_awlen,
  input  logic [2:0]                    axi_awsize,
  input  logic [1:0]                    axi_awburst,
  input  logic [AXI_ADDR_PAR_W-1:0]     axi_awpar,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [AXI_DATA_W-1:0]         axi_wdata,
  input  logic [AXI_STRB_W-1:0]         axi_wstrb,
  input  logic [AXI_STRB_W-1:0]         axi_wpar,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [AXI_ID_W-1:0]           axi_bid,
  output logic [1:0]                    axi_bresp,

  // stop seen at the request interface
  input  logic                          stopped,

  // write buffer
  output logic                          buffer_write_en,
  output logic [TAG_W-1:0]              buffer_write_tag,
  output logic                          buffer_write_beat,
  output logic [AXI_DATA_W-1:0]         buffer_write_data,
  output logic [AXI_STRB_W-1:0]         buffer_write_strb,
  output logic [AXI_STRB_W-1:0]         buffer_write_par,
  output logic                          take,
  input  logic [TAG_W-1:0]              next_tag,
  input  logic [TAG_W:0]                free_count_next,

  // block request
  output logic                          cand_valid,
  output logic [PORT_BLOCK_ADDR_W-1:0]  cand_addr,
  output logic [TAG_W-1:0]              cand_tag,
  input  logic                          grant,

  // counter events
  output logic                          accept,
  output logic                          error
);

  localparam int AW_INDEX_W = $clog2(PORT_AW_DEPTH);
  localparam int AW_PTR_W = AW_INDEX_W + 1;
  localparam int BLOCK_INDEX_W = $clog2(PORT_WRITE_QUEUE_DEPTH);
  localparam int BLOCK_PTR_W = BLOCK_INDEX_W + 1;
  localparam int OWED_W = AXI_LEN_W + AW_PTR_W + 1;

  // decoded AW
  logic [AXI_ID_W-1:0]           aw_id;
  logic [PORT_BLOCK_ADDR_W-1:0]  aw_block_addr;
  logic                          aw_first_beat;
  logic [AXI_LEN_W-1:0]          aw_len;
  logic [PORT_BLOCK_COUNT_W-1:0] unused_blocks;
  logic                          aw_ready_next;

  dmc_port_addr_front u_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_valid  (axi_awvalid),
    .axi_ready  (axi_awready),
    .axi_id     (axi_awid),
    .axi_addr   (axi_awaddr),
    .axi_len    (axi_awlen),
    .axi_size   (axi_awsize),
    .axi_burst  (axi_awburst),
    .axi_par    (axi_awpar),
    .ready_next (aw_ready_next),
    .accept     (accept),
    .id         (aw_id),
    .block_addr (aw_block_addr),
    .first_beat (aw_first_beat),
    .len        (aw_len),
    .blocks     (unused_blocks),
    .error      (error)
  );

  // burst queue pointers
  logic [AW_PTR_W-1:0] aw_wr_ptr;
  logic [AW_PTR_W-1:0] aw_wr_ptr_next;
  logic [AW_PTR_W-1:0] w_ptr;
  logic [AW_PTR_W-1:0] b_ptr;
  logic [AW_PTR_W-1:0] aw_used_next;
  logic                b_push;

  assign aw_wr_ptr_next = aw_wr_ptr + AW_PTR_W'(accept);
  assign aw_used_next = aw_wr_ptr_next - b_ptr;

  // keep room for the AW in flight and one more
  assign aw_ready_next = ~stopped & ({1'b0, aw_used_next} + (AW_PTR_W+1)'(axi_awready) < (AW_PTR_W+1)'(PORT_AW_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_wr_ptr <= '0;
      b_ptr <= '0;
    end else begin
      aw_wr_ptr <= aw_wr_ptr_next;
      if (b_push) begin
        b_ptr <= b_ptr + 1'b1;
      end
    end
  end

  // burst store for the W side and for the B side
  logic [AW_PTR_W-1:0]           w_load_ptr;
  logic [PORT_WRITE_ENTRY_W-1:0] w_entry;
  logic [PORT_BLOCK_ADDR_W-1:0]  load_addr;
  logic                          load_first_beat;
  logic [AXI_LEN_W-1:0]          load_len;
  logic                          load_error;
  logic [AXI_ID_W-1:0]           b_id;
  logic                          b_error;

  dmc_port_entry_array #(
    .DEPTH (PORT_AW_DEPTH),
    .WIDTH (PORT_WRITE_ENTRY_W)
  ) u_burst (
    .clk      (clk),
    .test_en  (test_en),
    .wr_en    (accept),
    .wr_index (aw_wr_ptr[AW_INDEX_W-1:0]),
    .wr_data  ({aw_block_addr, aw_first_beat, aw_len, error}),
    .rd_index (w_load_ptr[AW_INDEX_W-1:0]),
    .rd_data  (w_entry)
  );

  assign {load_addr, load_first_beat, load_len, load_error} = w_entry;

  dmc_port_entry_array #(
    .DEPTH (PORT_AW_DEPTH),
    .WIDTH (PORT_RESPONSE_ENTRY_W)
  ) u_response (
    .clk      (clk),
    .test_en  (test_en),
    .wr_en    (accept),
    .wr_index (aw_wr_ptr[AW_INDEX_W-1:0]),
    .wr_data  ({aw_id, error}),
    .rd_index (b_ptr[AW_INDEX_W-1:0]),
    .rd_data  ({b_id, b_error})
  );

  // capture the W pins
  logic w_valid_q;
  logic w_ready_q;
  logic w_clk;
  logic w_accept;

  always_ff @(posedge clk) begin
    w_valid_q <= axi_wvalid;
  end

  dmc_clock_gate u_w_gate (
    .clk     (clk),
    .en      (axi_wready),
    .test_en (test_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    buffer_write_data <= axi_wdata;
    buffer_write_strb <= axi_wstrb;
    buffer_write_par <= axi_wpar;
  end

  assign w_accept = w_valid_q & w_ready_q;

  // current burst on W
  logic                         w_active;
  logic                         w_error;
  logic [PORT_BEAT_COUNT_W-1:0] w_left;
  logic                         w_beat;
  logic                         w_open;
  logic [TAG_W-1:0]             w_tag;
  logic [PORT_BLOCK_ADDR_W-1:0] w_addr;
  logic                         w_last;
  logic                         w_end;
  logic                         w_load;
  logic                         block_done;
  logic                         block_push;
  logic [TAG_W-1:0]             tag_use;

  assign w_last = w_left == PORT_BEAT_COUNT_W'(1);
  assign w_end = w_accept & w_last;
  assign w_load_ptr = w_end ? w_ptr + 1'b1 : w_ptr;
  assign w_load = (~w_active | w_end) & (w_load_ptr != aw_wr_ptr);
  assign tag_use = w_open ? w_tag : next_tag;
  assign block_done = w_beat | w_last;
  assign block_push = w_accept & ~w_error & block_done;

  assign buffer_write_en = w_accept & ~w_error;
  assign buffer_write_tag = tag_use;
  assign buffer_write_beat = w_beat;
  assign take = w_accept & ~w_error & ~w_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_active <= 1'b0;
      w_ptr <= '0;
      w_open <= 1'b0;
    end else begin
      if (w_accept) begin
        w_open <= ~w_error & ~block_done;
      end
      if (w_end) begin
        w_active <= 1'b0;
        w_ptr <= w_ptr + 1'b1;
      end
      if (w_load) begin
        w_active <= 1'b1;
        w_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_error <= load_error;
      w_left <= {1'b0, load_len} + 1'b1;
      w_beat <= load_first_beat;
      w_addr <= load_addr;
    end else if (w_accept) begin
      w_left <= w_left - 1'b1;
      w_beat <= ~w_beat;
      if (w_beat) begin
        w_addr <= w_addr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_accept) begin
      w_tag <= tag_use;
    end
  end

  // complete blocks waiting for a request slot
  logic [BLOCK_PTR_W-1:0]        block_wr_ptr;
  logic [BLOCK_PTR_W-1:0]        block_rd_ptr;
  logic [BLOCK_PTR_W-1:0]        block_used_next;
  logic [PORT_BLOCK_ENTRY_W-1:0] block_entry;
  logic [AW_INDEX_W-1:0]         head_burst;
  logic                          head_last;

  dmc_port_entry_array #(
    .DEPTH (PORT_WRITE_QUEUE_DEPTH),
    .WIDTH (PORT_BLOCK_ENTRY_W)
  ) u_blocks (
    .clk      (clk),
    .test_en  (test_en),
    .wr_en    (block_push),
    .wr_index (block_wr_ptr[BLOCK_INDEX_W-1:0]),
    .wr_data  ({tag_use, w_addr, w_ptr[AW_INDEX_W-1:0], w_last}),
    .rd_index (block_rd_ptr[BLOCK_INDEX_W-1:0]),
    .rd_data  (block_entry)
  );

  assign {cand_tag, cand_addr, head_burst, head_last} = block_entry;
  assign cand_valid = block_rd_ptr != block_wr_ptr;
  assign block_used_next = block_wr_ptr + BLOCK_PTR_W'(block_push) - block_rd_ptr - BLOCK_PTR_W'(grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_wr_ptr <= '0;
      block_rd_ptr <= '0;
    end else begin
      if (block_push) begin
        block_wr_ptr <= block_wr_ptr + 1'b1;
      end
      if (grant) begin
        block_rd_ptr <= block_rd_ptr + 1'b1;
      end
    end
  end

  // count W beats still owed by accepted AWs
  logic [OWED_W-1:0] owed;
  logic [OWED_W-1:0] owed_next;
  logic [OWED_W-1:0] owed_add;
  logic [1:0]        need;
  logic              beats_ok;
  logic              blocks_ok;
  logic              slots_ok;

  assign owed_add = accept ? OWED_W'(aw_len) + 1'b1 : '0;
  assign owed_next = owed + owed_add - OWED_W'(w_accept);

  // promise W only what the beat in flight and one more can use
  assign need = axi_wready ? 2'd2 : 2'd1;
  assign beats_ok = owed_next >= OWED_W'(need);
  assign blocks_ok = free_count_next >= (TAG_W+1)'(need);
  assign slots_ok = (BLOCK_PTR_W+1)'(block_used_next) + (BLOCK_PTR_W+1)'(need) <= (BLOCK_PTR_W+1)'(PORT_WRITE_QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      axi_wready <= 1'b0;
      w_ready_q <= 1'b0;
    end else begin
      owed <= owed_next;
      axi_wready <= beats_ok & blocks_ok & slots_ok;
      w_ready_q <= axi_wready;
    end
  end

  // answer a burst once it is done
  logic [PORT_AW_DEPTH-1:0] done;
  logic                     b_in_ready;
  logic [1:0]               b_resp;

  assign b_push = done[b_ptr[AW_INDEX_W-1:0]] & b_in_ready;
  assign b_resp = b_error ? AXI_RESP_SLVERR : AXI_RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      if (grant & head_last) begin
        done[head_burst] <= 1'b1;
      end
      if (w_end & w_error) begin
        done[w_ptr[AW_INDEX_W-1:0]] <= 1'b1;
      end
      if (b_push) begin
        done[b_ptr[AW_INDEX_W-1:0]] <= 1'b0;
      end
    end
  end

  dmc_port_out_stage #(
    .WIDTH (AXI_ID_W + 2)
  ) u_b_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .push      (b_push),
    .push_data ({b_id, b_resp}),
    .in_ready  (b_in_ready),
    .out_valid (axi_bvalid),
    .out_ready (axi_bready),
    .out_data  ({axi_bid, axi_bresp})
  );

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // check the W side against the AXI rules it relies on
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!w_accept || w_active);
      assert (!accept || aw_used_next <= AW_PTR_W'(PORT_AW_DEPTH));
    end
  end

endmodule
