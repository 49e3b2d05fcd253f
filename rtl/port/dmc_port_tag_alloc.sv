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

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // check the allocator against its users
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!take || free_map[next_tag]);
      assert (!free || !free_map[free_tag]);
    end
  end

endmodule
