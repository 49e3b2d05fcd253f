// Run sequences of the top-level testbench

  int worst_cmd_latency = NEVER;
  int worst_data_latency = NEVER;
  int judged_runs = 0;
  bit feeding = 0;
  int feed_burst [NUM_PORTS] = '{default: 0};

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cfg_cycles(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  function automatic int core_reset_cycles();
    int by_cfg = int'($ceil(CORE_RESET_MIN_CFG * cfg_period / core_period));
    return (by_cfg > CORE_RESET_MIN_CORE) ? by_cfg : CORE_RESET_MIN_CORE;
  endfunction

  // register port
  // the mirror follows at the start of the transfer, since the core may act on it before cfg_ack
  task automatic reg_write(bit [15:0] addr, bit [31:0] data, bit expect_err = 0);
    bit [31:0] rdata;
    bit err;
    bit ok;
    if (!expect_err) env.cfg.write(addr, data);
    if (addr == REG_CTRLUPD) env.dram.ctrlupd_changed_at = cycle;
    env.regs.access(1, addr, data, rdata, err, ok);
    if (!ok) bench_log::fail($sformatf("register write 0x%03h abandoned", addr));
    else if (err != expect_err) bench_log::fail($sformatf("register write 0x%03h answered cfg_err %0d", addr, err));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input bit expect_err = 0);
    bit err;
    bit ok;
    env.regs.access(0, addr, 0, data, err, ok);
    if (!ok) bench_log::fail($sformatf("register read 0x%03h abandoned", addr));
    else if (err != expect_err) bench_log::fail($sformatf("register read 0x%03h answered cfg_err %0d", addr, err));
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) bench_log::fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, value, mask));
  endtask

  // compare a port's counters with the client's own counts; only for an idle
  // port whose counters were neither reset nor cleared since power-on
  task automatic check_port_counters(int p);
    bit [15:0] base = REG_COUNTER_BASE + 16'(32 * p);
    reg_expect(base + 0, env.port[p].ar_accepts);
    reg_expect(base + 4, env.port[p].aw_accepts);
    reg_expect(base + 8, env.port[p].read_latency_sum);
    reg_expect(base + 12, env.port[p].reads_done);
    reg_expect(base + 16, env.port[p].worst_read_latency);
    reg_expect(base + 20, env.port[p].errors_accepted);
    reg_expect(base + 24, 0);
    reg_expect(base + 28, 0);
  endtask

  task automatic status(output bit [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  // power-on reset of both domains and the DFI initialisation
  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    wait_cycles(core_reset_cycles() + 8);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    wait_dram_ready();
  endtask

  task automatic wait_dram_ready();
    int limit = cycle + 3000;
    while (!(env.dram.ready && cycle > env.dram.frame_start + 2)) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        bench_log::fail("DFI initialisation did not complete");
        finish_run();
      end
    end
  endtask

  // commit check of the specification
  function automatic bit commit_accepted(bit [63:0] slot_map, int slot_cycles);
    int n_ref;
    int k;
    int refresh_slots = 0;
    if (slot_cycles < 8) return 0;
    if (env.cfg.trp + env.cfg.trfcpb >= 16 * slot_cycles) return 0;
    n_ref = (16 * 16 * slot_cycles + env.cfg.trefi - 1) / env.cfg.trefi;
    k = (env.cfg.trp + env.cfg.trfcpb + slot_cycles - 1) / slot_cycles;
    for (int s = 0; s < 16; s++) begin
      int kind = slot_map[4*s+2 +: 2];
      int owner = slot_map[4*s +: 2];
      if (kind == SLOT_REFRESH) refresh_slots++;
      if (kind == SLOT_RESERVED && !env.cfg.is_hi(owner)) return 0;
    end
    if (refresh_slots < n_ref) return 0;
    for (int owner = 0; owner < NUM_PORTS; owner++) begin
      bit owns_slot = 0;
      bit owns_bank = 0;
      int windows = 0;
      for (int s = 0; s < 16; s++) begin
        if (slot_map[4*s+2 +: 2] == SLOT_RESERVED && slot_map[4*s +: 2] == owner) owns_slot = 1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (env.cfg.private_owner(b) == owner) owns_bank = 1;
      end
      if (!owns_slot || !owns_bank) continue;
      for (int r = 0; r < 16; r++) begin
        bit clear = 1;
        if (slot_map[4*r+2 +: 2] != SLOT_REFRESH) continue;
        for (int j = 1; j <= k; j++) begin
          int s = (r + j) % 16;
          if (slot_map[4*s+2 +: 2] == SLOT_RESERVED && slot_map[4*s +: 2] == owner) clear = 0;
        end
        if (clear) windows++;
      end
      if (windows < n_ref) return 0;
    end

    // neighbouring slots of different owners, slot 15 next to slot 0
    if (2 * slot_cycles < env.cfg.twtr + env.cfg.trtw) begin
      for (int s = 0; s < 16; s++) begin
        int after = (s + 1) % 16;
        if (slot_map[4*s+2 +: 2] == SLOT_RESERVED && slot_map[4*after+2 +: 2] == SLOT_RESERVED
            && slot_map[4*s +: 2] != slot_map[4*after +: 2]) return 0;
      end
    end
    return 1;
  endfunction

  // write COMMIT clear of any frame boundary and tell the judge
  task automatic commit_now(bit [63:0] slot_map, int slot_cycles);
    bit [31:0] rdata;
    bit err;
    bit ok;
    bit expected = commit_accepted(slot_map, slot_cycles);
    if (env.judge.running) begin
      int boundary = env.judge.next_boundary(cycle);
      while (cycle < boundary + 2) @(posedge core_clk);
    end
    env.regs.access(1, REG_COMMIT, 32'h1, rdata, err, ok);
    if (!ok) begin
      bench_log::fail("COMMIT write abandoned");
      return;
    end
    if (env.judge.running && env.judge.boundary_between(env.regs.t_request, env.regs.t_ack + 8)) begin
      bench_log::fail("bench timing: the COMMIT transfer met a frame boundary");
    end
    if (err == expected) begin
      bench_log::fail($sformatf("COMMIT of table 0x%016h, %0d-cycle slots: cfg_err %0d, the commit check says %s",
        slot_map, slot_cycles, err, expected ? "accept" : "refuse"));
    end
    if (!err) env.judge.commit(slot_map, slot_cycles, env.regs.t_ack);
  endtask

  task automatic commit_table(bit [31:0] low, bit [31:0] high, int slot_cycles);
    reg_write(REG_SLOT_TABLE_LO, low);
    reg_write(REG_SLOT_TABLE_HI, high);
    reg_write(REG_SLOT_CYCLES, slot_cycles);
    commit_now({high, low}, slot_cycles);
  endtask

  // wait until the last accepted table is active at the pins
  // STATUS[3] is high only while a COMMIT write waits for its answer, so it reads 0 here
  task automatic wait_table_active();
    bit [31:0] value;
    status(value);
    if (value[3]) bench_log::fail($sformatf("STATUS 0x%08h: commit_pending high with no COMMIT write in progress", value));
    if (env.judge.epochs.size() != 0) begin
      while (cycle < env.judge.epochs[env.judge.epochs.size() - 1].start + 2) @(posedge core_clk);
    end
  endtask

  // traffic
  function automatic axi_txn read_block(int port, int bank, int row, int col, int len = 1);
    return env.port[port].read(make_addr(bank, row, col), len);
  endfunction

  function automatic axi_txn write_block(int port, int bank, int row, int col, int len = 1, bit random_strobes = 0);
    return env.port[port].write(make_addr(bank, row, col), len, random_strobes);
  endfunction

  task automatic wait_txn(axi_txn txn, int limit = 6000);
    int deadline = cycle + limit;
    while (!txn.done) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        bench_log::fail($sformatf("no response for %s after %0d cycles", txn.text(), limit));
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int deadline = cycle + limit;
    while (!env.ports_idle()) begin
      @(posedge core_clk);
      if (cycle > deadline) begin
        foreach (env.port[p]) begin
          if (!env.port[p].idle()) bench_log::fail($sformatf("port %0d still busy: %0d reads and %0d writes unanswered, %0d queued, %0d with W beats left, AW %s, AR %s",
            p, env.port[p].read_wait.size(), env.port[p].write_wait.size(), env.port[p].aw_queue.size() + env.port[p].ar_queue.size(),
            env.port[p].w_queue.size(), env.port[p].aw_active ? "offered" : "idle", env.port[p].ar_active ? "offered" : "idle"));
          for (int i = 0; i < env.port[p].w_queue.size() && i < 3; i++) begin
            axi_txn txn = env.port[p].w_queue[i];
            bench_log::info("bench", $sformatf("port %0d W queue %0d: %s, accepted %0d, %0d of %0d beats taken, done %0d", p, i, txn.text(), txn.t_accept, txn.w_accepted, txn.beats(), txn.done));
          end
        end
        return;
      end
    end
  endtask

  // one 512-byte burst a time per port through its bank group
  function automatic void feed_stream(int port, bit write_some, int depth = 4, int row_base = -1);
    while (env.port[port].aw_queue.size() + env.port[port].ar_queue.size() < depth) begin
      int n = feed_burst[port]++;
      int bank = 4 * port + (n / 8) % 4;
      int row = ((row_base < 0) ? 1024 * port : row_base) + n / 32;
      int col = 8 * (n % 8);
      if (write_some && n % 16 == 15) void'(write_block(port, bank, row, col, 15));
      else void'(read_block(port, bank, row, col, 15));
    end
  endfunction

  // read latency probe; counts in the figures only when uncontended
  task automatic probe(int port, int bank, int row, int col, string label, output int cmd_latency, output bit uncontended);
    axi_txn txn = read_block(port, bank, row, col, 1);
    int data_latency;
    string reason = "";
    txn.probe = 1;
    wait_txn(txn, 3000);
    cmd_latency = txn.t_first_cmd - txn.t_accept;
    data_latency = txn.t_first_valid - txn.t_dfi_data;
    uncontended = 1;

    // classify the sample by the specification's uncontended case
    foreach (env.dram.history[i]) begin
      dram_cmd_t cmd = env.dram.history[i];
      if (cmd.at > txn.t_accept - 1 && cmd.at < txn.t_first_cmd) begin
        uncontended = 0;
        reason = $sformatf("%s bank %0d in cycle %0d", cmd_name(cmd.kind), cmd.bank, cmd.at);
      end
      if (cmd.kind == DRAM_REF && cmd.bank == bank && cmd.at + env.cfg.trfcpb > txn.t_accept) begin
        uncontended = 0;
        reason = "refresh of the bank";
      end
    end
    if (env.dram.update_overlaps(txn.t_accept, txn.t_first_cmd)) begin
      uncontended = 0;
      reason = "update";
    end
    if (env.cfg.is_hi(port)) begin
      if (env.judge.owner_at(txn.t_first_cmd) != port) begin
        uncontended = 0;
        reason = "command outside the port's slot";
      end
    end else begin
      for (int u = txn.t_accept + PIN_DELAY; u <= txn.t_first_cmd; u++) begin
        if (env.judge.kind_at(u) > SLOT_FREE) begin
          uncontended = 0;
          reason = "reserved or refresh slot";
        end
      end
    end
    if (txn.t_first_cmd == NEVER || txn.t_dfi_data == NEVER || txn.t_first_valid == NEVER) begin
      bench_log::fail($sformatf("%s: latency probe %s left no command or data", label, txn.text()));
      uncontended = 0;
    end
    if (uncontended) begin
      if (cmd_latency > READ_CMD_BOUND) bench_log::fail($sformatf("%s: read command latency %0d cycles (%s)", label, cmd_latency, txn.text()));
      if (data_latency > READ_DATA_BOUND) bench_log::fail($sformatf("%s: read data latency %0d cycles (%s)", label, data_latency, txn.text()));
      if (cmd_latency > worst_cmd_latency) worst_cmd_latency = cmd_latency;
      if (data_latency > worst_data_latency) worst_data_latency = data_latency;
    end else if (reason != "") begin
      bench_log::note($sformatf("%s: contended sample skipped (%s)", label, reason));
    end
  endtask

  // end of a run
  task automatic finish_run();
    env.judge.flush();
    if (judged_runs != 0 || env.judge.slots_judged != 0) begin
      bench_log::info("slots", $sformatf("%0d reserved slots judged, %0d served, %0d excused, %0d lost",
        env.judge.slots_judged, env.judge.slots_served, env.judge.slots_excused, env.judge.slots_lost));
      $display("FIGURE reserved_slots_lost %0d", env.judge.slots_lost);
    end
    bench_log::info("bench", $sformatf("%0d cycles, %0d read beats and %0d write beats checked at AXI, DFI commands ACT %0d RD %0d WR %0d PRE %0d REF %0d, controller updates %0d (request cycle checked %0d, skipped %0d near a PHY update and %0d after a CTRLUPD write)",
      cycle, env.port[0].beats_read + env.port[1].beats_read + env.port[2].beats_read + env.port[3].beats_read,
      env.port[0].beats_written + env.port[1].beats_written + env.port[2].beats_written + env.port[3].beats_written,
      env.dram.command_count[DRAM_ACT], env.dram.command_count[DRAM_RD], env.dram.command_count[DRAM_WR],
      env.dram.command_count[DRAM_PRE] + env.dram.command_count[DRAM_PREA], env.dram.command_count[DRAM_REF],
      env.dram.ctrl_updates, env.dram.ctrl_rise_checked, env.dram.ctrl_rise_skipped_phy, env.dram.ctrl_rise_skipped_write));
    $display("FIGURE cycles %0d", cycle);
    if (bench_log::errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "slots":      test_slots();
      "mode":       test_mode();
      "hazard":     test_hazard();
      "refresh":    test_refresh();
      "table":      test_table();
      "errors":     test_errors();
      "reset_core": test_reset_core();
      "reset_cfg":  test_reset_cfg();
      "reset_both": test_reset_both();
      "random":     test_random();
      default: bench_log::fail({"unknown run ", name});
    endcase
  endtask

  `include "bench_runs.svh"
