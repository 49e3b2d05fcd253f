// Write buffer block allocator

module dmc_port_tag_alloc
  import dmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             take,
  input  logic             free,
  input  logic [TAG_W-1:0] free_tag,
  output logic [TAG_W-1:0] next_tag,
  output logic [TAG_W:0]   free_count_next
);

  logic [BUFFER_BLOCKS-1:0] free_map;
  logic [BUFFER_BLOCKS-1:0] free_map_next;
  logic [TAG_W:0]           free_count;
  logic [TAG_W-1:0]         lowest_free;

  // update the map of free blocks
  always_comb begin
    free_map_next = free_map;
    if (take) begin
      free_map_next[next_tag] = 1'b0;
    end
    if (free) begin
      free_map_next[free_tag] = 1'b1;
    end
  end

  // find the lowest free block for the next take
  always_comb begin
    lowest_free = '0;
    for (int i = BUFFER_BLOCKS - 1; i >= 0; i--) begin
      if (free_map_next[i]) begin
        lowest_free = TAG_W'(i);
      end
    end
  end

  assign free_count_next = free_count - {{TAG_W{1'b0}}, take} + {{TAG_W{1'b0}}, free};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= (TAG_W+1)'(BUFFER_BLOCKS);
      next_tag <= '0;
    end else begin
      free_map <= free_map_next;
      free_count <= free_count_next;
      next_tag <= lowest_free;
    end
  end

  // The checks below start once the reset has been low for six cycles in a
  // row. From a random start the reset path's registers, five deep at most,
  // can read 0 before the real reset arrives, while the logic around is still
  // random; the shortest reset is 32 cycles. Only the checks read these
  // registers.
  logic [2:0] reset_cycles = '0;
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (!rst_n && reset_cycles == 3'd5) begin
      checks_on <= 1'b1;
    end
  end

  // check the allocator against its users
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!take || free_map[next_tag]);
      assert (!free || !free_map[free_tag]);
    end
  end

endmodule
