// Read bursts and block split

module dmc_port_read_queue
  import dmc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_en,

  // AXI read address channel
  input  logic                           axi_arvalid,
  output logic                           axi_arready,
  input  logic [AXI_ID_W-1:0]            axi_arid,
  input  logic [AXI_ADDR_W-1:0]          axi_araddr,
  input  logic [AXI_LEN_W-1:0]           axi_arlen,
  input  logic [2:0]                     axi_arsize,
  input  logic [1:0]                     axi_arburst,
  input  logic [AXI_ADDR_PAR_W-1:0]      axi_arpar,

  // stop seen at the request interface, time stamp
  input  logic                           stopped,
  input  logic [PORT_STAMP_W-1:0]        now,

  // block request
  output logic                           cand_valid,
  output logic [PORT_BLOCK_ADDR_W-1:0]   cand_addr,
  output logic [TAG_W-1:0]               cand_tag,
  input  logic                           grant,

  // return side
  output logic [$clog2(PORT_AR_DEPTH):0] split_ptr,
  input  logic [$clog2(PORT_AR_DEPTH):0] return_ptr,
  input  logic [TAG_W:0]                 free_ptr,
  input  logic [$clog2(PORT_AR_DEPTH)-1:0] return_index,
  output logic [PORT_RETURN_ENTRY_W-1:0] return_entry,

  // counter events
  output logic                           accept,
  output logic                           error
);

  localparam int AR_INDEX_W = $clog2(PORT_AR_DEPTH);
  localparam int AR_PTR_W = AR_INDEX_W + 1;

  // decoded AR
  logic [AXI_ID_W-1:0]           ar_id;
  logic [PORT_BLOCK_ADDR_W-1:0]  ar_block_addr;
  logic                          ar_first_beat;
  logic [AXI_LEN_W-1:0]          ar_len;
  logic [PORT_BLOCK_COUNT_W-1:0] ar_blocks;
  logic                          ar_ready_next;

  dmc_port_addr_front u_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .axi_valid  (axi_arvalid),
    .axi_ready  (axi_arready),
    .axi_id     (axi_arid),
    .axi_addr   (axi_araddr),
    .axi_len    (axi_arlen),
    .axi_size   (axi_arsize),
    .axi_burst  (axi_arburst),
    .axi_par    (axi_arpar),
    .ready_next (ar_ready_next),
    .accept     (accept),
    .id         (ar_id),
    .block_addr (ar_block_addr),
    .first_beat (ar_first_beat),
    .len        (ar_len),
    .blocks     (ar_blocks),
    .error      (error)
  );

  // burst queue pointers
  logic [AR_PTR_W-1:0] ar_wr_ptr;
  logic [AR_PTR_W-1:0] ar_wr_ptr_next;
  logic [AR_PTR_W-1:0] ar_used_next;

  assign ar_wr_ptr_next = ar_wr_ptr + AR_PTR_W'(accept);
  assign ar_used_next = ar_wr_ptr_next - return_ptr;

  // keep room for the AR in flight and one more
  assign ar_ready_next = ~stopped & ({1'b0, ar_used_next} + (AR_PTR_W+1)'(axi_arready) < (AR_PTR_W+1)'(PORT_AR_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_wr_ptr <= '0;
    end else begin
      ar_wr_ptr <= ar_wr_ptr_next;
    end
  end

  // burst store for the split and for the R side
  logic [PORT_READ_ENTRY_W-1:0]  split_entry;
  logic [PORT_BLOCK_ADDR_W-1:0]  stored_addr;
  logic [PORT_BLOCK_COUNT_W-1:0] stored_blocks;
  logic                          stored_error;

  dmc_port_entry_array #(
    .DEPTH (PORT_AR_DEPTH),
    .WIDTH (PORT_READ_ENTRY_W)
  ) u_split (
    .clk      (clk),
    .test_en  (test_en),
    .wr_en    (accept),
    .wr_index (ar_wr_ptr[AR_INDEX_W-1:0]),
    .wr_data  ({ar_block_addr, ar_blocks, error}),
    .rd_index (split_ptr[AR_INDEX_W-1:0]),
    .rd_data  (split_entry)
  );

  assign {stored_addr, stored_blocks, stored_error} = split_entry;

  dmc_port_entry_array #(
    .DEPTH (PORT_AR_DEPTH),
    .WIDTH (PORT_RETURN_ENTRY_W)
  ) u_return (
    .clk      (clk),
    .test_en  (test_en),
    .wr_en    (accept),
    .wr_index (ar_wr_ptr[AR_INDEX_W-1:0]),
    .wr_data  ({ar_id, ar_first_beat, ar_len, error, now}),
    .rd_index (return_index),
    .rd_data  (return_entry)
  );

  // burst being split
  logic                          cur_valid;
  logic [PORT_BLOCK_ADDR_W-1:0]  cur_addr;
  logic [PORT_BLOCK_COUNT_W-1:0] cur_left;
  logic                          cur_last;
  logic                          cur_free;
  logic                          split_pending;
  logic                          bypass;
  logic                          source_valid;
  logic [PORT_BLOCK_ADDR_W-1:0]  source_addr;
  logic [PORT_BLOCK_COUNT_W-1:0] source_blocks;
  logic                          source_error;
  logic                          load;
  logic                          bypass_sent;
  logic [PORT_BLOCK_ADDR_W-1:0]  next_addr;
  logic [PORT_BLOCK_COUNT_W-1:0] next_left;
  logic [TAG_W:0]                alloc_ptr;
  logic [TAG_W:0]                blocks_used;

  assign cur_last = cur_left == PORT_BLOCK_COUNT_W'(1);
  assign cur_free = ~cur_valid | (grant & cur_last);
  assign split_pending = split_ptr != ar_wr_ptr;

  // take the next burst from the store, or straight from the decoder when the store is drained
  assign source_valid = split_pending | accept;
  assign source_addr = split_pending ? stored_addr : ar_block_addr;
  assign source_blocks = split_pending ? stored_blocks : ar_blocks;
  assign source_error = split_pending ? stored_error : error;
  assign load = cur_free & source_valid;

  // send the first block of a new burst in the cycle after its handshake
  assign bypass = ~cur_valid & ~split_pending & accept & ~error;
  assign bypass_sent = bypass & grant;

  // offer a block while the read buffer has room
  assign blocks_used = alloc_ptr - free_ptr;
  assign cand_valid = (cur_valid | bypass) & ~blocks_used[TAG_W];
  assign cand_addr = cur_valid ? cur_addr : ar_block_addr;
  assign cand_tag = alloc_ptr[TAG_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      split_ptr <= '0;
      alloc_ptr <= '0;
    end else begin
      if (grant) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (cur_valid & grant & cur_last) begin
        cur_valid <= 1'b0;
      end
      if (load) begin
        split_ptr <= split_ptr + 1'b1;
        cur_valid <= ~source_error & ~(bypass_sent & source_blocks == PORT_BLOCK_COUNT_W'(1));
      end
    end
  end

  // step past the block sent straight from the decoder; the sums come from its flops
  assign next_addr = ar_block_addr + 1'b1;
  assign next_left = ar_blocks - 1'b1;

  always_ff @(posedge clk) begin
    if (load) begin
      cur_addr <= bypass_sent ? next_addr : source_addr;
      cur_left <= bypass_sent ? next_left : source_blocks;
    end else if (cur_valid & grant) begin
      cur_addr <= cur_addr + 1'b1;
      cur_left <= cur_left - 1'b1;
    end
  end

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // check the queue limits
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!accept || ar_used_next <= AR_PTR_W'(PORT_AR_DEPTH));
      assert (!grant || cand_valid);
    end
  end

endmodule
