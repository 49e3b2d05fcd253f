// One AXI burst of a client

class axi_txn;
  static int next_serial = 0;
  int serial = 0;
  int port = 0;
  bit write = 0;
  bit [AXI_ID_W-1:0] id = 0;
  bit [AXI_ADDR_W-1:0] addr = 0;
  bit [AXI_LEN_W-1:0] len = 0;
  bit [2:0] size = 0;
  bit [1:0] burst = 0;
  bit [AXI_ADDR_PAR_W-1:0] addr_par_flip = 0;
  bit [AXI_DATA_W-1:0] data [$];
  bit [AXI_STRB_W-1:0] strb [$];
  bit [AXI_STRB_W-1:0] wpar_flip [$];

  // progress at the pins
  int t_offer = 0;
  int t_accept = 0;
  int t_done = 0;
  int t_first_beat = 0;
  int t_first_valid = 0;
  int t_first_cmd = 0;
  int t_dfi_data = 0;
  int t_first_resp = 0;
  int beats_seen = 0;
  int w_sent = 0;
  int w_accepted = 0;
  bit cut = 0;
  bit done = 0;
  bit probe = 0;
  write_record records [$];
  judge_request requests [$];

  function new();
    serial = next_serial++;
    size = AXI_SIZE_FULL;
    burst = AXI_BURST_INCR;
    t_offer = NEVER;
    t_accept = NEVER;
    t_done = NEVER;
    t_first_beat = NEVER;
    t_first_valid = NEVER;
    t_first_cmd = NEVER;
    t_dfi_data = NEVER;
    t_first_resp = NEVER;
  endfunction

  function bit expect_error();
    return addr_par_flip != 0 || size != AXI_SIZE_FULL || burst != AXI_BURST_INCR || addr[39:32] != 0;
  endfunction

  function int beats();
    return int'(len) + 1;
  endfunction

  // address of beat k; bits [4:0] are ignored and the block address simply increments
  function bit [AXI_ADDR_W-1:0] beat_addr(int k);
    bit [AXI_ADDR_W-1:0] base_addr = {addr[AXI_ADDR_W-1:5], 5'd0};
    return base_addr + 40'(32 * k);
  endfunction

  function int blocks();
    return (int'(addr[5]) + beats() + 1) / 2;
  endfunction

  function block_t block(int k);
    return block_t'(addr[31:6]) + block_t'(k);
  endfunction

  function string text();
    return $sformatf("%s p%0d id %0d addr 0x%010h len %0d", write ? "write" : "read", port, id, addr, len);
  endfunction
endclass
