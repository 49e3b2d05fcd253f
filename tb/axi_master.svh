// AXI4 client of one port

class axi_master;
  virtual axi_port_if vif;
  int port = 0;
  scoreboard board;
  slot_judge judge;

  axi_txn aw_queue [$];
  axi_txn ar_queue [$];
  axi_txn w_queue [$];
  axi_txn read_wait [$];
  axi_txn write_wait [$];
  axi_txn aw_shown;
  axi_txn ar_shown;
  bit aw_active = 0;
  bit ar_active = 0;
  bit w_shown = 0;

  // offer policy
  int gap_percent = 0;
  bit w_after_aw = 0;
  int rready_percent = 100;
  int bready_percent = 100;
  int max_blocks = 1 << 30;
  int blocks_out = 0;
  bit [AXI_ID_W-1:0] next_id = 0;

  // response stability
  bit r_stall = 0;
  bit [AXI_ID_W-1:0] r_id_last = 0;
  bit [AXI_DATA_W-1:0] r_data_last = 0;
  bit [1:0] r_resp_last = 0;
  bit r_last_last = 0;
  bit b_stall = 0;
  bit [AXI_ID_W-1:0] b_id_last = 0;
  bit [1:0] b_resp_last = 0;

  // core reset seen at the pins
  int reset_age = 0;

  // counts
  int reads_done = 0;
  int writes_done = 0;
  int beats_read = 0;
  int beats_written = 0;
  int worst_read_latency = 0;
  bit [31:0] read_latency_sum = 0;
  int aw_accepts = 0;
  int ar_accepts = 0;
  int errors_accepted = 0;

  function new(virtual axi_port_if vif, int port, scoreboard board, slot_judge judge);
    this.vif = vif;
    this.port = port;
    this.board = board;
    this.judge = judge;
    next_id = 8'(16 * port);
  endfunction

  function axi_txn read(bit [AXI_ADDR_W-1:0] addr, int len);
    axi_txn txn = new();
    txn.port = port;
    txn.write = 0;
    txn.id = next_id++;
    txn.addr = addr;
    txn.len = len[7:0];
    ar_queue.push_back(txn);
    return txn;
  endfunction

  function axi_txn write(bit [AXI_ADDR_W-1:0] addr, int len, bit random_strobes = 0);
    axi_txn txn = new();
    txn.port = port;
    txn.write = 1;
    txn.id = next_id++;
    txn.addr = addr;
    txn.len = len[7:0];
    for (int k = 0; k <= len; k++) begin
      bit [AXI_DATA_W-1:0] data;
      bit [AXI_STRB_W-1:0] strb;
      for (int w = 0; w < 8; w++) data[32*w +: 32] = bench_log::random();
      strb = random_strobes ? (bench_log::random() | (bench_log::random() & 32'h1)) : '1;
      if (random_strobes && (bench_log::below(4) == 0)) strb = '1;
      txn.data.push_back(data);
      txn.strb.push_back(strb);
      txn.wpar_flip.push_back('0);
    end
    aw_queue.push_back(txn);
    return txn;
  endfunction

  // hand over a prepared transaction
  function void issue(axi_txn txn);
    txn.port = port;
    if (txn.write) aw_queue.push_back(txn);
    else ar_queue.push_back(txn);
  endfunction

  function bit idle();
    return aw_queue.size() == 0 && ar_queue.size() == 0 && w_queue.size() == 0 &&
           read_wait.size() == 0 && write_wait.size() == 0 && !aw_active && !ar_active;
  endfunction

  function int outstanding();
    return read_wait.size() + write_wait.size() + aw_queue.size() + ar_queue.size();
  endfunction

  // the core domain entered reset: nothing accepted so far will be answered
  function void cut();
    foreach (read_wait[i]) read_wait[i].cut = 1;
    foreach (write_wait[i]) write_wait[i].cut = 1;
    read_wait.delete();
    write_wait.delete();
    for (int i = 0; i < w_queue.size(); i++) begin
      if (w_queue[i].t_accept != NEVER) begin
        w_queue[i].cut = 1;
        w_queue.delete(i);
        i--;
      end
    end
    w_shown = 0;
    blocks_out = 0;
    if (aw_active) blocks_out += aw_shown.blocks();
    if (ar_active) blocks_out += ar_shown.blocks();
    r_stall = 0;
    b_stall = 0;
  endfunction

  // scoreboard records of a write, made when its AW is accepted
  function void record_write(axi_txn txn, int t);
    if (board.trace_on) begin
      for (int k = 0; k < txn.beats(); k++) begin
        if (block_of(txn.beat_addr(k)) == board.trace_key) bench_log::info("trace", $sformatf("cycle %0d %s beat %0d strb 0x%08h flip 0x%08h data 0x%064h",
          t, txn.text(), k, txn.strb[k], txn.wpar_flip[k], txn.data[k]));
      end
    end
    for (int j = 0; j < txn.blocks(); j++) begin
      bit [511:0] data = 0;
      bit [63:0] mask = 0;
      for (int k = 0; k < txn.beats(); k++) begin
        bit [AXI_ADDR_W-1:0] addr = txn.beat_addr(k);
        if (block_of(addr) != txn.block(j)) continue;
        data[256*addr[5] +: 256] = txn.data[k];
        mask[32*addr[5] +: 32] = txn.strb[k] & ~txn.wpar_flip[k];
      end
      txn.records.push_back(board.add_write(txn.block(j), data, mask, t, port));
    end
  endfunction

  function void sample(int t, bit core_rst_n);
    bit in_reset;
    if (!core_rst_n) reset_age++;
    else reset_age = 0;
    in_reset = (reset_age > 0);

    // readies and valids while the core is in reset
    if (reset_age > READY_FALL_CYCLES) begin
      if (vif.awready || vif.wready || vif.arready) bench_log::fail($sformatf("port %0d: a ready is high %0d cycles into the core reset", port, reset_age));
    end
    if (reset_age > RESET_LOGIC_CYCLES) begin
      if (vif.rvalid || vif.bvalid) bench_log::fail($sformatf("port %0d: rvalid or bvalid high during the core reset", port));
    end

    // AW
    if (vif.awvalid && vif.awready && aw_active) begin
      axi_txn txn = aw_shown;
      aw_active = 0;
      aw_accepts++;
      txn.t_accept = t;
      if (in_reset) begin
        txn.cut = 1;
        blocks_out -= txn.blocks();
        foreach (w_queue[i]) begin
          if (w_queue[i] == txn) begin
            if (i == 0) w_shown = 0;
            w_queue.delete(i);
            break;
          end
        end
      end else begin
        if (!txn.expect_error()) begin
          record_write(txn, t);
          for (int j = 0; j < txn.blocks(); j++) void'(judge.add(txn, j, t));
        end else begin
          errors_accepted++;
        end
        write_wait.push_back(txn);
      end
    end

    // W
    // A beat taken at the reset edges is owed to a write that the reset cuts,
    // and the core drops it. It must not count for the write at the head of the
    // W queue, whose AW comes after the reset, so that beat is offered again.
    if (vif.wvalid && vif.wready && in_reset) begin
      if (w_shown) bench_log::info("bench", $sformatf("cycle %0d: port %0d W beat %0d of %s taken in the core reset, offered again after it",
        t, port, w_queue[0].w_accepted, w_queue[0].text()));
      else bench_log::info("bench", $sformatf("cycle %0d: port %0d W beat of a cut write taken in the core reset", t, port));
      w_shown = 0;
    end else if (vif.wvalid && vif.wready && w_shown) begin
      axi_txn txn = w_queue[0];
      w_shown = 0;
      if (txn.t_accept == NEVER) bench_log::fail($sformatf("port %0d: W beat %0d of %s accepted before its AW (AW offered from %0d)", port, txn.w_accepted, txn.text(), txn.t_offer));
      txn.w_accepted++;
      beats_written++;
      if (!txn.expect_error() && !txn.cut) begin
        bit [AXI_ADDR_W-1:0] addr = txn.beat_addr(txn.w_accepted - 1);
        if (addr[5] || txn.w_accepted == txn.beats()) judge.write_block_in(txn, int'(block_of(addr) - txn.block(0)), t);
      end
      if (txn.w_accepted == txn.beats()) void'(w_queue.pop_front());
    end

    // AR
    if (vif.arvalid && vif.arready && ar_active) begin
      axi_txn txn = ar_shown;
      ar_active = 0;
      ar_accepts++;
      txn.t_accept = t;
      if (in_reset) begin
        txn.cut = 1;
        blocks_out -= txn.blocks();
      end else begin
        if (!txn.expect_error()) begin
          for (int j = 0; j < txn.blocks(); j++) void'(judge.add(txn, j, t));
        end else begin
          errors_accepted++;
        end
        read_wait.push_back(txn);
      end
    end

    sample_r(t, in_reset);
    sample_b(t, in_reset);
  endfunction

  function void sample_r(int t, bit in_reset);
    axi_txn txn;
    if (!vif.rvalid) begin
      if (r_stall) bench_log::fail($sformatf("port %0d: rvalid fell before rready", port));
      r_stall = 0;
      return;
    end
    if (r_stall && (vif.rid != r_id_last || vif.rdata != r_data_last || vif.rresp != r_resp_last || vif.rlast != r_last_last)) begin
      bench_log::fail($sformatf("port %0d: R payload changed while stalled", port));
    end
    r_stall = !vif.rready;
    r_id_last = vif.rid;
    r_data_last = vif.rdata;
    r_resp_last = vif.rresp;
    r_last_last = vif.rlast;
    if (in_reset) return;
    if (read_wait.size() == 0) begin
      if (!r_stall) bench_log::fail($sformatf("port %0d: R beat with no read outstanding", port));
      return;
    end
    txn = read_wait[0];
    if (txn.t_first_valid == NEVER) txn.t_first_valid = t;
    if (!txn.expect_error()) begin
      int block_index = int'(block_of(txn.beat_addr(txn.beats_seen)) - txn.block(0));
      foreach (txn.requests[i]) begin
        if (txn.requests[i].block_index == block_index) judge.read_seen(txn.requests[i], t);
      end
    end
    if (!vif.rready) return;

    // one R transfer
    if (txn.t_first_beat == NEVER) begin
      txn.t_first_beat = t;
      if (t - txn.t_accept > worst_read_latency) worst_read_latency = t - txn.t_accept;
      read_latency_sum += 32'(t - txn.t_accept);
    end
    beats_read++;
    if (txn.data.size() < 64) txn.data.push_back(vif.rdata);
    if (vif.rid != txn.id) bench_log::fail($sformatf("port %0d: rid %0d, expected %0d (%s)", port, vif.rid, txn.id, txn.text()));
    if (vif.rpar != data_parity(vif.rdata)) bench_log::fail($sformatf("port %0d: rpar wrong on beat %0d of %s", port, txn.beats_seen, txn.text()));
    if (vif.rlast != (txn.beats_seen == txn.beats() - 1)) bench_log::fail($sformatf("port %0d: rlast %0d on beat %0d of %s", port, vif.rlast, txn.beats_seen, txn.text()));
    if (txn.expect_error()) begin
      if (vif.rresp != AXI_RESP_SLVERR) bench_log::fail($sformatf("port %0d: rresp %0d for an error read (%s)", port, vif.rresp, txn.text()));
      if (vif.rdata != 0) bench_log::fail($sformatf("port %0d: error read returned data (%s)", port, txn.text()));
    end else begin
      bit [AXI_ADDR_W-1:0] addr = txn.beat_addr(txn.beats_seen);
      string detail;
      if (vif.rresp != AXI_RESP_OKAY) bench_log::fail($sformatf("port %0d: rresp %0d (%s)", port, vif.rresp, txn.text()));
      if (!board.check_beat(block_of(addr), addr[5], vif.rdata, txn.t_accept, t, detail)) begin
        bench_log::fail($sformatf("port %0d: read data of %s beat %0d: %s", port, txn.text(), txn.beats_seen, detail));
      end
    end
    txn.beats_seen++;
    if (txn.beats_seen == txn.beats()) begin
      txn.done = 1;
      txn.t_done = t;
      if (!txn.expect_error()) judge.read_returned(txn, t);
      reads_done++;
      blocks_out -= txn.blocks();
      void'(read_wait.pop_front());
    end
  endfunction

  function void sample_b(int t, bit in_reset);
    axi_txn txn;
    if (!vif.bvalid) begin
      if (b_stall) bench_log::fail($sformatf("port %0d: bvalid fell before bready", port));
      b_stall = 0;
      return;
    end
    if (b_stall && (vif.bid != b_id_last || vif.bresp != b_resp_last)) bench_log::fail($sformatf("port %0d: B payload changed while stalled", port));
    b_stall = !vif.bready;
    b_id_last = vif.bid;
    b_resp_last = vif.bresp;
    if (in_reset) return;
    if (write_wait.size() == 0) begin
      if (!b_stall) bench_log::fail($sformatf("port %0d: B with no write outstanding", port));
      return;
    end
    txn = write_wait[0];
    if (txn.t_first_resp == NEVER) begin
      txn.t_first_resp = t;
      if (!txn.expect_error()) judge.write_response(txn, t);
    end
    if (!vif.bready) return;
    if (vif.bid != txn.id) bench_log::fail($sformatf("port %0d: bid %0d, expected %0d (%s)", port, vif.bid, txn.id, txn.text()));
    if (vif.bresp != (txn.expect_error() ? AXI_RESP_SLVERR : AXI_RESP_OKAY)) bench_log::fail($sformatf("port %0d: bresp %0d (%s)", port, vif.bresp, txn.text()));
    if (txn.w_accepted != txn.beats()) bench_log::fail($sformatf("port %0d: B before the last W beat (%s)", port, txn.text()));
    foreach (txn.records[i]) txn.records[i].t_end = t;
    txn.done = 1;
    txn.t_done = t;
    writes_done++;
    blocks_out -= txn.blocks();
    void'(write_wait.pop_front());
  endfunction

  // offer the next transfers for cycle t+1
  function void drive(int t);
    bit gap;
    bit offer;
    gap = gap_percent != 0 && (bench_log::below(100)) < gap_percent;

    // AW
    if (!aw_active) offer = aw_queue.size() != 0 && !gap;
    else offer = 0;
    if (offer) begin
      if (blocks_out + aw_queue[0].blocks() <= max_blocks) begin
        aw_shown = aw_queue.pop_front();
        aw_active = 1;
        aw_shown.t_offer = t + 1;
        blocks_out += aw_shown.blocks();
        w_queue.push_back(aw_shown);
      end
    end
    if (aw_active) begin
      vif.awvalid = 1;
      vif.awid = aw_shown.id;
      vif.awaddr = aw_shown.addr;
      vif.awlen = aw_shown.len;
      vif.awsize = aw_shown.size;
      vif.awburst = aw_shown.burst;
      vif.awpar = addr_parity(aw_shown.addr) ^ aw_shown.addr_par_flip;
    end else begin
      vif.awvalid = 0;
      vif.awaddr = {bench_log::random(), bench_log::random()};
    end

    // W
    if (!w_shown && w_queue.size() != 0 && !(gap_percent != 0 && (bench_log::below(100)) < gap_percent)) begin
      if (!w_after_aw || w_queue[0].t_accept != NEVER) w_shown = 1;
    end
    if (w_shown) begin
      axi_txn txn = w_queue[0];
      int k = txn.w_accepted;
      vif.wvalid = 1;
      vif.wdata = txn.data[k];
      vif.wstrb = txn.strb[k];
      vif.wlast = (k == txn.beats() - 1);
      vif.wpar = data_parity(txn.data[k]) ^ txn.wpar_flip[k];
    end else begin
      vif.wvalid = 0;
      vif.wdata = {8{bench_log::random()}};
      vif.wlast = 0;
    end

    // AR
    gap = gap_percent != 0 && (bench_log::below(100)) < gap_percent;
    if (!ar_active) offer = ar_queue.size() != 0 && !gap;
    else offer = 0;
    if (offer) begin
      if (blocks_out + ar_queue[0].blocks() <= max_blocks) begin
        ar_shown = ar_queue.pop_front();
        ar_active = 1;
        ar_shown.t_offer = t + 1;
        blocks_out += ar_shown.blocks();
      end
    end
    if (ar_active) begin
      vif.arvalid = 1;
      vif.arid = ar_shown.id;
      vif.araddr = ar_shown.addr;
      vif.arlen = ar_shown.len;
      vif.arsize = ar_shown.size;
      vif.arburst = ar_shown.burst;
      vif.arpar = addr_parity(ar_shown.addr) ^ ar_shown.addr_par_flip;
    end else begin
      vif.arvalid = 0;
      vif.araddr = {bench_log::random(), bench_log::random()};
    end

    // response readies
    vif.rready = (rready_percent >= 100) || ((bench_log::below(100)) < rready_percent);
    vif.bready = (bready_percent >= 100) || ((bench_log::below(100)) < bready_percent);
  endfunction
endclass
