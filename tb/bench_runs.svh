// Test runs

  // background traffic: streams and sporadic single blocks
  bit stream_on [NUM_PORTS] = '{default: 0};
  bit stream_writes [NUM_PORTS] = '{default: 0};
  int stream_row [NUM_PORTS] = '{-1, -1, -1, -1};
  bit sporadic_on [NUM_PORTS] = '{default: 0};
  int sporadic_percent [NUM_PORTS] = '{10, 10, 10, 10};
  int sporadic_write_percent [NUM_PORTS] = '{default: 0};
  int sporadic_max [NUM_PORTS] = '{2, 2, 2, 2};
  bit [15:0] sporadic_banks [NUM_PORTS] = '{default: 0};
  int sporadic_rows [NUM_PORTS] = '{4, 4, 4, 4};
  int sporadic_len [NUM_PORTS] = '{1, 1, 1, 1};
  int sporadic_row_base [NUM_PORTS] = '{512, 528, 544, 560};

  always @(posedge core_clk) begin
    #0.1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (stream_on[p]) feed_stream(p, stream_writes[p], 4, stream_row[p]);
      if (sporadic_on[p] && env.port[p].outstanding() < sporadic_max[p] && bench_log::below(100) < sporadic_percent[p]) begin
        automatic int bank = 0;
        automatic int row = sporadic_row_base[p] + bench_log::below(sporadic_rows[p]);
        automatic int col = bench_log::below(64);
        automatic int len = bench_log::below(sporadic_len[p]) + 1;
        do bank = bench_log::below(16); while (!sporadic_banks[p][bank]);
        if (col + (len + 1) / 2 > 64) col = 64 - (len + 1) / 2;
        if (bench_log::below(100) < sporadic_write_percent[p]) void'(write_block(p, bank, row, col, len, bench_log::below(4) == 0));
        else void'(read_block(p, bank, row, col, len));
      end
    end
  end

  // stop the background traffic, let everything finish, then start it again
  task automatic quiesce();
    bit streams [NUM_PORTS] = stream_on;
    bit singles [NUM_PORTS] = sporadic_on;
    traffic_off();
    drain();
    stream_on = streams;
    sporadic_on = singles;
  endtask

  // wait until every answered write has also left for the DRAM, so that a timing register can change
  task automatic settle(int limit = 4000);
    int deadline = cycle + limit;
    bit busy = 1;
    while (busy) begin
      busy = env.dram.writes_in_flight() || env.dram.reads_in_flight();
      foreach (env.port[p]) if (env.judge.pending_of(p) != 0) busy = 1;
      if (!busy) break;
      @(posedge core_clk);
      if (cycle > deadline) begin
        bench_log::fail("requests still pending in the scheduler after the ports went idle");
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic traffic_off();
    foreach (stream_on[p]) begin
      stream_on[p] = 0;
      sporadic_on[p] = 0;
    end
  endtask

  // wait for a safe point just after the sample of cycle c
  task automatic sync_to(int target);
    while (cycle < target) @(posedge core_clk);
    #0.1;
  endtask

  task automatic progress(string tag);
    bench_log::info(tag, $sformatf("cycle %0d: %0d slots judged, %0d lost, %0d reads and %0d writes done",
      cycle, env.judge.slots_judged, env.judge.slots_lost,
      env.port[0].reads_done + env.port[1].reads_done + env.port[2].reads_done + env.port[3].reads_done,
      env.port[0].writes_done + env.port[1].writes_done + env.port[2].writes_done + env.port[3].writes_done));
  endtask

  task automatic run_frames(string tag, int frames);
    for (int f = 0; f < frames; f++) begin
      wait_cycles(256);
      if (f % 4 == 3) progress(tag);
    end
  endtask

  // port 0 HI with banks 0 to 3 private, slots 0 to 3, refresh slots 4 and 7
  task automatic setup_owner0();
    reg_write(REG_PORT_CLASS, 32'h0000_0081);
    reg_write(REG_BANK_OWNER, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    commit_table(32'h8008_4444, 32'h0, 16);
    wait_table_active();
    judged_runs++;
  endtask

  // ports 0 and 1 HI, banks 0-3 and 4-7 private, alternating slots 0 to 3
  task automatic setup_two_owners(bit [31:0] actions = 0);
    reg_write(REG_PORT_CLASS, 32'h0000_8181 | actions);
    reg_write(REG_BANK_OWNER, 32'h0000_5500);
    reg_write(REG_BANK_RESERVED, 32'h0000_00FF);
    commit_table(32'h0088_5454, 32'h0, 16);
    wait_table_active();
    judged_runs++;
  endtask

  // mode change by CTRL and STATUS; returns the boundary at which the mode took effect
  task automatic await_mode(int mode, output int boundary, input int limit = 6000);
    bit [31:0] value;
    int deadline = cycle + limit;
    boundary = NEVER;
    forever begin
      status(value);
      if (value[1:0] == mode) begin
        boundary = env.judge.last_boundary(env.regs.t_ack);
        return;
      end
      if (cycle > deadline) begin
        bench_log::fail($sformatf("STATUS mode stays %0d, waiting for %0d", value[1:0], mode));
        return;
      end
    end
  endtask

  // wait until STATUS shows one of the modes in the mask
  task automatic await_modes(bit [3:0] modes, output int boundary, output int seen, input int limit = 6000);
    bit [31:0] value;
    int deadline = cycle + limit;
    boundary = NEVER;
    seen = -1;
    forever begin
      status(value);
      if (modes[value[1:0]]) begin
        boundary = env.judge.last_boundary(env.regs.t_ack);
        seen = value[1:0];
        return;
      end
      if (cycle > deadline) begin
        bench_log::fail($sformatf("STATUS mode stays %0d, waiting for one of 0x%0h", value[1:0], modes));
        return;
      end
    end
  endtask

  task automatic enter_degraded(bit [3:0] drop_ports, bit [3:0] throttle_ports);
    int boundary;
    env.judge.set_actions(drop_ports, throttle_ports);
    reg_write(REG_CTRL, 32'h1);
    await_mode(MODE_DEGRADED, boundary);
    if (boundary != NEVER) env.judge.enter_degraded(boundary, drop_ports, throttle_ports);
  endtask

  task automatic leave_degraded(string tag);
    int boundary;
    reg_write(REG_CTRL, 32'h2);
    await_mode(MODE_NORMAL, boundary);
    if (boundary != NEVER) begin
      env.judge.leave_degraded(boundary);
      bench_log::info(tag, $sformatf("normal mode from the frame boundary at %0d", boundary));
    end
  endtask

  // wait for an LO write's WR16, then check that it followed its row's
  // opening by at most tRTW, the pipeline and the given slack
  task automatic check_write_turn(axi_txn written, int slack);
    int deadline = cycle + 2000;
    judge_request request;
    int open_at;
    bit refreshed = 0;
    if (written.requests.size() == 0) return;
    request = written.requests[0];
    while (request.t_column == NEVER && cycle < deadline) @(posedge core_clk);
    open_at = request.t_first_cmd + ((request.t_first_cmd == request.t_column) ? 0 : env.cfg.trcd);
    bench_log::info("latency", $sformatf("LO write to bank %0d accepted in cycle %0d: first command %0d, WR16 %0d", request.bank, written.t_accept, request.t_first_cmd, request.t_column));
    foreach (env.dram.history[h]) begin
      if (env.dram.history[h].bank == request.bank && env.dram.history[h].kind inside {DRAM_PRE, DRAM_REF}
          && env.dram.history[h].at >= request.t_first_cmd && env.dram.history[h].at < request.t_column) refreshed = 1;
    end
    if (refreshed) bench_log::note($sformatf("LO write to bank %0d: a refresh of the bank came first, sample skipped", request.bank));
    else if (request.t_column == NEVER || request.t_column > open_at + env.cfg.trtw + 10 + slack) begin
      bench_log::fail($sformatf("LO write to bank %0d: WR16 in cycle %0d, its row open from %0d, LO reads streaming", request.bank, request.t_column, open_at));
    end
  endtask

  // sustained workload of the specification
  task automatic test_workload();
    int window = 4000;
    int first;
    real percent;
    power_on();
    setup_owner0();
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_on[p] = 1;
      stream_writes[p] = (p != 0);
    end

    // start the window once every port has data flowing
    while (env.port[0].reads_done < 2 || env.port[1].reads_done < 2 || env.port[2].reads_done < 2 || env.port[3].reads_done < 2) begin
      wait_cycles(16);
      if (cycle > 20000) begin
        bench_log::fail("workload: a port has no data flowing");
        finish_run();
      end
    end
    wait_cycles(256);
    first = cycle + 1;
    env.dram.data_cycles = 0;
    env.dram.count_from = first;
    env.dram.count_to = first + window;
    bench_log::info("workload", $sformatf("window of %0d cycles from %0d", window, first));
    for (int step = 0; step < window / 1000; step++) begin
      wait_cycles(1000);
      bench_log::info("workload", $sformatf("cycle %0d: %0.1f%% data beats so far", cycle, 100.0 * env.dram.data_cycles / (cycle - first + 1)));
    end
    wait_cycles(2);
    percent = 100.0 * env.dram.data_cycles / window;
    $display("FIGURE dfi_data_beat_pct %0.1f", percent);
    traffic_off();
    drain();
    progress("workload");

    // port counters after many bursts
    wait_cycles(8);
    for (int p = 0; p < NUM_PORTS; p++) check_port_counters(p);
  endtask

  // One close-on-idle sample: port 2 opens bank in a free cycle, and
  // IDLE_CLOSE puts its precharge due at offset from port 0's next slot. With
  // owner_case 1 port 0 reads open bank 2 in the slot, with 2 closed bank 3,
  // and with 3 port 0 opens bank itself, so that its precharge is not held.
  // Result 0: judged, 1: spoiled by refresh or a late opener, 2: failed.
  task automatic idle_close_sample(int sample, int bank, int offset, int owner_case, int row, output int result);
    int window = env.cfg.trc + env.cfg.trp;
    int frame_first = env.judge.next_boundary(cycle + 80);
    int slot_first = env.judge.next_boundary(frame_first);
    int slot_last = slot_first + env.cfg.slot_cycles - 1;
    int held_to = slot_last;
    int last_at;
    int precharge_at = NEVER;
    bit refresh_next = 0;
    axi_txn opener;
    axi_txn owner_read = null;

    // open the bank; the idle time puts the due cycle at the offset
    reg_write(REG_IDLE_CLOSE, slot_first + offset - (frame_first + 33));
    sync_to(frame_first + 10);
    opener = read_block((owner_case == 3) ? 0 : 2, bank, row, 0);
    wait_txn(opener, 200);
    last_at = opener.requests[0].t_column;
    if (last_at > frame_first + 60) begin
      bench_log::note($sformatf("close-on-idle sample %0d: the opener's RD16 of bank %0d only in cycle %0d, taken again", sample, bank, last_at));
      sync_to(last_at + env.cfg.idle_close + 20);
      result = 1;
      return;
    end
    if (owner_case == 1) begin
      sync_to(frame_first + 100);
      void'(read_block(0, 2, 410, 0));
    end

    // port 0's read in its slot: a RD16 on open bank 2, or an ACT of closed bank 3
    if (owner_case == 1 || owner_case == 2) begin
      sync_to(slot_first - PIN_DELAY);
      owner_read = (owner_case == 1) ? read_block(0, 2, 410, 1) : read_block(0, 3, row + 20, 1);
    end
    sync_to(dram_view::max2(slot_last, last_at + env.cfg.idle_close) + 80);
    if (owner_read != null) begin
      int column_at = owner_read.requests[0].t_column;
      if (owner_case == 1 && (column_at < slot_first || column_at > slot_last)) bench_log::fail($sformatf("bench timing: port 0's RD16 in cycle %0d, outside its slot %0d-%0d", column_at, slot_first, slot_last));
      if (column_at >= slot_first && column_at <= slot_last && column_at + 2 < held_to) held_to = column_at + 2;
    end

    // the first precharge of the bank after port 2's RD16, and whether refresh issued it
    foreach (env.dram.history[h]) begin
      dram_cmd_t cmd = env.dram.history[h];
      if (cmd.bank != bank || cmd.at <= last_at) continue;
      if (precharge_at == NEVER && cmd.kind == DRAM_PRE) precharge_at = cmd.at;
      else if (precharge_at != NEVER) begin
        refresh_next = (cmd.kind == DRAM_REF);
        break;
      end
    end
    if (precharge_at == NEVER) begin
      bench_log::fail($sformatf("close-on-idle sample %0d: bank %0d still open in cycle %0d, last command %0d, IDLE_CLOSE %0d", sample, bank, cycle, last_at, env.cfg.idle_close));
      result = 2;
      return;
    end
    if (refresh_next) begin
      bench_log::note($sformatf("close-on-idle sample %0d: the precharge of bank %0d in cycle %0d was refresh's, taken again", sample, bank, precharge_at));
      result = 1;
      return;
    end
    result = 0;
    if (precharge_at - last_at < env.cfg.idle_close) begin
      bench_log::fail($sformatf("close-on-idle sample %0d: bank %0d precharged in cycle %0d, %0d cycles after its last command with IDLE_CLOSE %0d", sample, bank, precharge_at, precharge_at - last_at, env.cfg.idle_close));
    end
    if (owner_case == 3) begin
      if (precharge_at > last_at + env.cfg.idle_close + 30) begin
        bench_log::fail($sformatf("close-on-idle sample %0d: PREpb of bank %0d (port 0's own row) in cycle %0d, due in %0d", sample, bank, precharge_at, last_at + env.cfg.idle_close));
      end
    end else if (precharge_at >= slot_first - window && precharge_at <= held_to) begin
      bench_log::fail($sformatf("close-on-idle sample %0d: PREpb of bank %0d (port 2's row) in cycle %0d, held for port 0's slot %0d-%0d from %0d to %0d",
        sample, bank, precharge_at, slot_first, slot_last, slot_first - window, held_to));
    end
    bench_log::info("latency", $sformatf("close-on-idle sample %0d, bank %0d: due in cycle %0d, PREpb in %0d, held from %0d to %0d", sample, bank, last_at + env.cfg.idle_close, precharge_at, slot_first - window, held_to));
  endtask

  // uncontended read latency, close on idle, slot phase sweep
  task automatic test_latency();
    int latency;
    bit counted;
    int slot_first;
    int worst_loaded = NEVER;
    power_on();

    // LO ports in free cycles, bank closed and then open on the row
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe(p, 4 * p + 1, 100 + p, 0, "latency", latency, counted);
      probe(p, 4 * p + 1, 100 + p, 1, "latency", latency, counted);
      wait_cycles(20);
    end
    bench_log::info("latency", $sformatf("LO probes done, worst %0d command and %0d data cycles", worst_cmd_latency, worst_data_latency));

    // the same in degraded mode, port 2 throttled to 4 bursts a frame and the others kept
    bench_log::info("latency", "LO probes in degraded mode");
    begin
      int boundary;
      reg_write(REG_THROTTLE, 32'h0004_0000);
      reg_write(REG_PORT_CLASS, 32'h0002_0000);
      env.judge.set_actions(4'b0000, 4'b0100);
      reg_write(REG_CTRL, 32'h1);
      await_mode(MODE_DEGRADED, boundary);
      if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0000, 4'b0100);
      for (int p = 0; p < NUM_PORTS; p++) begin
        probe(p, 4 * p + 2, 110 + p, 0, "latency in degraded mode", latency, counted);
        probe(p, 4 * p + 2, 110 + p, 1, "latency in degraded mode", latency, counted);
        wait_cycles(20);
      end

      // A throttled port's column command in the last cycle of a frame counts
      // for that frame, so the port still gets its whole limit in the next one.
      bench_log::info("latency", "throttled port's read in the last cycle of a frame");
      begin
        bit edge_seen = 0;
        for (int d = -2; d <= 4 && !edge_seen; d++) begin
          int frame_first = env.judge.next_boundary(cycle + 40);
          axi_txn last_read;
          axi_txn follow [$];
          int in_frame = 0;
          axi_txn opener;
          sync_to(frame_first - 64);
          opener = read_block(2, 10, 110, 1);
          wait_txn(opener, 200);
          sync_to(frame_first - PIN_DELAY - 2 + d);
          last_read = read_block(2, 10, 110, 2);
          for (int n = 0; n < 6; n++) follow.push_back(read_block(2, 10, 110, 3 + n));
          foreach (follow[n]) wait_txn(follow[n]);
          if (last_read.requests.size() == 0 || last_read.requests[0].t_column != frame_first - 1) continue;
          edge_seen = 1;
          foreach (follow[n]) begin
            if (follow[n].requests[0].t_column >= frame_first && follow[n].requests[0].t_column < frame_first + 256) in_frame++;
          end
          if (in_frame != env.cfg.throttle_limit(2)) begin
            bench_log::fail($sformatf("throttled port 2 issued %0d column commands in the frame from %0d after its RD16 in cycle %0d, limit %0d",
              in_frame, frame_first, frame_first - 1, env.cfg.throttle_limit(2)));
          end
        end
        if (!edge_seen) bench_log::fail("bench timing: no RD16 of port 2 in the last cycle of a frame");
      end
      leave_degraded("latency");
      reg_write(REG_PORT_CLASS, 32'h0);
      reg_write(REG_THROTTLE, 32'h0);
    end

    // An LO write older than the age cap turns the bus, and so does a write
    // batch. Once such a write is a column candidate, LO reads wait for it,
    // so its WR16 follows within tRTW and the pipeline, however long the read
    // stream of port 2 goes on. No slot is reserved yet, so no guard holds
    // the writes back.
    bench_log::info("latency", "LO writes aged behind an LO read stream");
    stream_on[2] = 1;
    stream_writes[2] = 0;
    wait_cycles(300);
    for (int i = 0; i < 4; i++) begin
      axi_txn written = write_block(3, 12 + i, 130, i);
      wait_txn(written, 400);
      check_write_turn(written, 0);
      wait_cycles(50);
    end
    stream_on[2] = 0;
    traffic_off();
    drain();

    // the same for write batches, ports 3 and 2 in turn writing to their own
    // bank group while the other streams reads
    reg_write(REG_WRITE_BATCH, 32'h0000_0004);
    for (int writer = 3; writer >= 2; writer--) begin
      bench_log::info("latency", $sformatf("LO write batches of port %0d behind an LO read stream, WRITE_BATCH high 4 and low 0", writer));
      stream_on[5 - writer] = 1;
      stream_writes[5 - writer] = 0;
      wait_cycles(300);
      for (int round = 0; round < 2; round++) begin
        axi_txn batch [$];
        for (int i = 0; i < 4; i++) batch.push_back(write_block(writer, 4 * writer + i, 140 + round, i));
        foreach (batch[i]) wait_txn(batch[i], 400);
        foreach (batch[i]) check_write_turn(batch[i], 4 * env.cfg.tccd_l);
        wait_cycles(100);
      end
      stream_on[5 - writer] = 0;
      traffic_off();
      drain();
    end
    reg_write(REG_WRITE_BATCH, 32'h0000_040C);

    // Traffic that leaves rows open, then idle past a short IDLE_CLOSE. A
    // close-on-idle PREpb comes no earlier than IDLE_CLOSE cycles after the
    // bank's last command; a refresh's precharge, followed by its REFpb, may.
    begin
      int idle_from = cycle;
      reg_write(REG_IDLE_CLOSE, 32'd24);
      for (int b = 0; b < BANKS; b++) void'(read_block(b % 4, b, 300 + b, 5));
      drain();
      wait_cycles(env.cfg.idle_close + 30);
      for (int b = 0; b < BANKS; b++) begin
        int last_at = NEVER;
        if (env.dram.view.open_bank[b]) bench_log::fail($sformatf("bank %0d still open %0d cycles after its last command", b, env.cfg.idle_close + 30));
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          bit refresh_next = 0;
          if (cmd.bank != b || cmd.at < idle_from) continue;
          for (int later = h + 1; later < env.dram.history.size(); later++) begin
            if (env.dram.history[later].bank == b) begin
              refresh_next = (env.dram.history[later].kind == DRAM_REF);
              break;
            end
          end
          if (cmd.kind == DRAM_PRE && last_at != NEVER && !refresh_next && cmd.at - last_at < env.cfg.idle_close) begin
            bench_log::fail($sformatf("bank %0d precharged in cycle %0d, %0d cycles after its last command with IDLE_CLOSE %0d", b, cmd.at, cmd.at - last_at, env.cfg.idle_close));
          end
          last_at = cmd.at;
        end
      end
    end
    reg_write(REG_IDLE_CLOSE, 32'd64);
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe(p, 4 * p + 1, 700, 3, "latency after idle", latency, counted);
      wait_cycles(8);
    end

    // HI port in its own slot, arrival swept over the slot and just before it
    setup_owner0();
    for (int k = -3; k < 16; k++) begin
      slot_first = env.judge.next_boundary(cycle + 12);
      sync_to(slot_first + k - PIN_DELAY - 1);
      begin
        axi_txn txn = read_block(0, (k + 3) % 4, 40 + k + 3, k + 3, 1);
        txn.probe = 1;
        wait_txn(txn, 3000);
        latency = txn.t_first_cmd - txn.t_accept;
        if (env.judge.owner_at(txn.t_first_cmd) == 0 && !env.dram.update_overlaps(txn.t_accept, txn.t_first_cmd)) begin
          int data_latency = txn.t_first_valid - txn.t_dfi_data;
          if (latency > READ_CMD_BOUND) bench_log::fail($sformatf("HI read accepted at slot phase %0d: command latency %0d", k, latency));
          if (data_latency > READ_DATA_BOUND) bench_log::fail($sformatf("HI read accepted at slot phase %0d: data latency %0d", k, data_latency));
          if (latency > worst_cmd_latency) worst_cmd_latency = latency;
          if (data_latency > worst_data_latency) worst_data_latency = data_latency;
        end
        if (k % 4 == 3) bench_log::info("latency", $sformatf("HI sweep phase %0d: command latency %0d", k, latency));
      end
    end

    // the same sweep with LO traffic present; the judge asserts owner priority
    stream_on[2] = 1;
    stream_on[3] = 1;
    stream_writes[3] = 1;
    wait_cycles(600);
    for (int k = -3; k < 16; k++) begin
      slot_first = env.judge.next_boundary(cycle + 12);
      sync_to(slot_first + k - PIN_DELAY - 1);
      begin
        axi_txn txn = read_block(0, (k + 3) % 4, 80 + k + 3, k + 3, 1);
        wait_txn(txn, 3000);
        latency = txn.t_first_cmd - txn.t_accept;
        if (latency > worst_loaded) worst_loaded = latency;
        if (k % 4 == 3) bench_log::info("latency", $sformatf("HI sweep under LO traffic, phase %0d: command latency %0d", k, latency));
      end
    end
    bench_log::info("latency", $sformatf("worst HI command latency under LO traffic %0d cycles", worst_loaded));

    // The same over the owner's four slots with its row already open, so that
    // its first command is a RD16, which an LO WR16 in the slot would hold
    // back for tWTR. Each port in turn owns slots 0 to 3 and its bank group,
    // and the next two ports only write. The judge asserts the slots.
    traffic_off();
    drain();
    reg_write(REG_IDLE_CLOSE, 32'd255);
    for (int owner = 0; owner < NUM_PORTS; owner++) begin
      bench_log::info("latency", $sformatf("row hits of owner %0d over its slots under LO writes", owner));
      worst_loaded = NEVER;
      reg_write(REG_PORT_CLASS, 32'h81 << (8 * owner));
      reg_write(REG_BANK_OWNER, 32'h5555_5555 * owner);
      reg_write(REG_BANK_RESERVED, 32'hF << (4 * owner));
      commit_table(32'h8008_0000 | (32'h1111 * (4 + owner)), 32'h0, 16);
      wait_table_active();
      for (int j = 1; j < 3; j++) begin
        int p = (owner + j) % NUM_PORTS;
        sporadic_on[p] = 1;
        sporadic_banks[p] = 16'hFFFF & ~(16'hF << (4 * owner));
        sporadic_percent[p] = 50;
        sporadic_write_percent[p] = 100;
        sporadic_max[p] = 6;
        sporadic_len[p] = 2;
      end
      wait_cycles(300);
      for (int k = 0; k < 61; k += 5) begin
        int frame_first = env.judge.next_boundary(cycle + 120);
        int bank = 4 * owner + k % 4;
        axi_txn opener;
        axi_txn txn;
        sync_to(frame_first - 100);
        opener = read_block(owner, bank, 120 + k, 0);
        wait_txn(opener, 600);
        sync_to(frame_first + k - PIN_DELAY - 1);
        txn = read_block(owner, bank, 120 + k, 1 + k % 60);
        wait_txn(txn, 3000);
        latency = txn.t_first_cmd - txn.t_accept;
        if (latency > worst_loaded) worst_loaded = latency;
      end
      bench_log::info("latency", $sformatf("worst row-hit command latency of owner %0d under LO writes %0d cycles", owner, worst_loaded));
      traffic_off();
      drain();
    end
    reg_write(REG_IDLE_CLOSE, 32'd64);
    setup_owner0();

    // With tRAS 52 a write's tWR ends before tRAS does, and port 0's read of
    // another row must then have its PREpb at tRAS exactly, inside slots 0 to 5.
    // Every bank is used, banks 0 to 3 private, the rest shared, in two
    // passes 16 frames apart, so that a bank's refresh can spoil only one of
    // its samples. A third pass with tRCD 40 holds each bank's first column
    // command that long.
    for (int pass = 0; pass < 3; pass++) begin
      bench_log::info("latency", (pass < 2) ? "precharge at tRAS after a write, tRAS 52" : "column commands after tRCD 40");
      settle();
      reg_write(REG_TIMING0, (pass < 2) ? 32'h3F34_0F0F : 32'h3F30_0F28);
      if (pass == 0) begin
        commit_table(32'h8844_4444, 32'h0, 16);
        wait_table_active();
      end
      for (int i = 0; i < BANKS; i++) begin
        int boundary = env.judge.next_boundary(cycle + 40);
        axi_txn written;
        axi_txn txn;
        int bank = (4 * i + 1 + i / 4) % BANKS;
        sync_to(boundary - 10 + 3 * (i % 4));
        written = write_block(0, bank, 200 + 16 * pass + i, 8 * (i % 8));
        wait_txn(written, 400);
        txn = read_block(0, bank, 260 + 16 * pass + i, 8 * (i % 8));
        wait_txn(txn, 600);
      end
    end
    settle();
    reg_write(REG_TIMING0, 32'h3022_0F0F);

    // Port 0's read of three blocks of shared bank 8 passes through its first
    // three queue entries and leaves. Port 1 then reads bank 12 and another
    // row of closed bank 8 just before port 0's slots. Port 0 has nothing
    // queued, so the bank part protects no row of bank 8, and both ACTs go in
    // the free cycles, the second one tRRD after the first. A mark left by
    // an entry that has gone would hold that ACT through port 0's slots.
    bench_log::info("latency", "LO reads of a shared bank before port 0's slots, port 0's reads of another row gone");
    begin
      axi_txn owner_read = read_block(0, 8, 470, 0, 5);
      int judged = 0;
      wait_txn(owner_read);
      for (int k = 0; k < 3; k++) begin
        int boundary = env.judge.next_boundary(cycle + env.cfg.idle_close + 60);
        axi_txn other_bank;
        axi_txn txn;
        bit spoiled = 0;
        sync_to(boundary - 16 - PIN_DELAY);
        other_bank = read_block(1, 12, 480 + k, 0);
        txn = read_block(1, 8, 471 + k, 0);
        wait_txn(txn, 600);
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          if (!(cmd.bank inside {8, 12}) || cmd.at > txn.t_accept + READ_CMD_BOUND + env.cfg.trrd) continue;
          if (cmd.kind == DRAM_REF && cmd.at + env.cfg.trfcpb > txn.t_accept) spoiled = 1;
          if (cmd.kind inside {DRAM_PRE, DRAM_PREA} && cmd.at + env.cfg.trp > txn.t_accept) spoiled = 1;
        end
        if (spoiled || txn.requests.size() == 0 || txn.requests[0].t_first_cmd == txn.requests[0].t_column) begin
          bench_log::note($sformatf("shared bank sample %0d: bank 8 or 12 open, precharged or refreshed late, skipped", k));
          continue;
        end
        judged++;
        if (txn.t_first_cmd == NEVER || txn.t_first_cmd - txn.t_accept > READ_CMD_BOUND + env.cfg.trrd) begin
          bench_log::fail($sformatf("LO read of shared bank 8 accepted in cycle %0d: ACT in cycle %0d, port 0's slot from %0d, port 0 has nothing queued",
            txn.t_accept, txn.t_first_cmd, boundary));
        end
        bench_log::info("latency", $sformatf("shared bank sample %0d: ACT of bank 12 in cycle %0d, of bank 8 in %0d, port 0's slot from %0d",
          k, other_bank.t_first_cmd, txn.t_first_cmd, boundary));
      end
      if (judged == 0) bench_log::fail("bench timing: no shared bank sample judged");
    end

    // Run the same samples with three reads of bank 12 and one of bank 13
    // ahead of the read of bank 8, so that it waits in port 1's fifth queue
    // entry and its ACT follows the other two by tRRD each.
    bench_log::info("latency", "LO reads of a shared bank before port 0's slots behind four reads of other banks");
    begin
      int judged = 0;
      for (int k = 0; k < 3; k++) begin
        int boundary = env.judge.next_boundary(cycle + env.cfg.idle_close + 60);
        axi_txn ahead [$];
        axi_txn txn;
        bit spoiled = 0;
        sync_to(boundary - 20 - PIN_DELAY);
        for (int n = 0; n < 3; n++) ahead.push_back(read_block(1, 12, 484 + k, n));
        ahead.push_back(read_block(1, 13, 484 + k, 0));
        txn = read_block(1, 8, 474 + k, 0);
        wait_txn(txn, 600);
        foreach (ahead[n]) wait_txn(ahead[n], 600);
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          if (!(cmd.bank inside {8, 12, 13}) || cmd.at > txn.t_accept + READ_CMD_BOUND + 2 * env.cfg.trrd) continue;
          if (cmd.kind == DRAM_REF && cmd.at + env.cfg.trfcpb > ahead[0].t_accept) spoiled = 1;
          if (cmd.kind inside {DRAM_PRE, DRAM_PREA} && cmd.at + env.cfg.trp > ahead[0].t_accept) spoiled = 1;
        end
        if (spoiled || txn.requests.size() == 0 || txn.requests[0].t_first_cmd == txn.requests[0].t_column) begin
          bench_log::note($sformatf("shared bank sample %0d behind four reads: bank 8, 12 or 13 open, precharged or refreshed late, skipped", k));
          continue;
        end
        judged++;
        if (txn.t_first_cmd == NEVER || txn.t_first_cmd - txn.t_accept > READ_CMD_BOUND + 2 * env.cfg.trrd) begin
          bench_log::fail($sformatf("LO read of shared bank 8 accepted in cycle %0d behind reads of banks 12 and 13: ACT in cycle %0d, port 0's slot from %0d, port 0 has nothing queued",
            txn.t_accept, txn.t_first_cmd, boundary));
        end
        bench_log::info("latency", $sformatf("shared bank sample %0d behind four reads: ACT of bank 12 in cycle %0d, of bank 13 in %0d, of bank 8 in %0d (accepted in %0d), port 0's slot from %0d",
          k, ahead[0].t_first_cmd, ahead[3].t_first_cmd, txn.t_first_cmd, txn.t_accept, boundary));
      end
      if (judged == 0) bench_log::fail("bench timing: no shared bank sample behind four reads judged");
    end

    // No slot of port 0 is running or ahead, so nothing guards its private
    // banks, and an LO read of one has the uncontended bound. With 8-cycle
    // slots, tRC 63 and tRP 63 the bank part's window of tRC + tRP reaches
    // 15 slots ahead, so a guard that saw a slot of port 0 a frame ahead
    // would delay these reads. tRFCpb 64 keeps tRP + tRFCpb within a frame.
    bench_log::info("latency", "LO reads of banks private to port 0, which owns no slot, 8-cycle slots, tRC 63, tRP 63");
    reg_write(REG_TIMING3, 32'h000C_3040);
    reg_write(REG_TIMING0, 32'h3F22_3F0F);
    reg_write(REG_PORT_CLASS, 32'h0000_0081);
    reg_write(REG_BANK_OWNER, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    commit_table(32'h0000_0008, 32'h0, 8);
    wait_table_active();
    for (int k = 0; k < 16; k++) begin
      int frame_first = env.judge.next_boundary(cycle + 20);
      sync_to(frame_first + 16 + k);
      probe(2 + k % 2, k % 4, 150, k, "LO read of a bank private to port 0 without slots", latency, counted);
    end
    settle();
    reg_write(REG_TIMING0, 32'h3022_0F0F);
    reg_write(REG_TIMING3, 32'h000C_3070);

    // Close-on-idle precharges of a bank private to port 0 whose row port 2
    // used last. Port 0 owns slot 0 alone, so the precharge is held from
    // tRC + tRP before the slot to its end, or until port 0's RD16 in the slot
    // has been on the pins for 3 cycles. Bank 1 takes samples before, at the
    // start of, inside and after the hold, with a RD16 of port 0 in the slot
    // (a row hit on bank 2) or only an ACT (bank 3), and with a row that port
    // 0 opened itself, whose precharge is port 0's and not held.
    bench_log::info("latency", "close-on-idle precharges of port 0's private banks after port 2's reads, near port 0's only slot");
    commit_table(32'h8008_0004, 32'h0, 16);
    wait_table_active();
    begin
      int offsets [10] = '{-70, -63, -30, 0, 15, 20, -10, -10, -30, 0};
      int cases [10] = '{0, 0, 0, 0, 0, 0, 1, 2, 3, 3};
      int judged = 0;
      int attempts = 0;
      int result;

      // a sample that refresh spoils is taken again, 20 attempts in all
      for (int k = 0; k < 10 && attempts < 20; attempts++) begin
        idle_close_sample(k, 1, offsets[k], cases[k], 400 + k, result);
        if (result == 0) judged++;
        if (result != 1) k++;
      end
      if (judged < 10) bench_log::fail($sformatf("bench timing: %0d of 10 close-on-idle samples of bank 1 judged in %0d attempts", judged, attempts));

      // The hold is built once for each bank, so every bank in turn is port
      // 0's only private bank, with the precharge due inside the hold.
      for (int b = 0; b < BANKS; b++) begin
        reg_write(REG_BANK_RESERVED, 32'h1 << b);
        result = 1;
        for (int attempt = 0; attempt < 3 && result == 1; attempt++) idle_close_sample(10 + b, b, -30, 0, 430 + b, result);
        if (result == 1) bench_log::fail($sformatf("bench timing: no close-on-idle sample of bank %0d judged in 3 attempts", b));
      end
      reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    end
    settle();
    reg_write(REG_IDLE_CLOSE, 32'd64);

    // Port 0's RD16 at the start of its only slot serves the slot, and a
    // served slot is not guarded. Port 2 then reads a closed shared bank at
    // each later cycle of the slot, so each ACT must meet the 6-cycle bound.
    // A sample counts once the guard has seen port 0's RD16 when port 2's
    // request arrives.
    bench_log::info("latency", "LO reads of shared banks in port 0's served slot");
    begin
      int judged = 0;
      int worst = 0;
      for (int k = 0; k < 16; k++) begin
        int slot_first = env.judge.next_boundary(cycle + 60);
        int bank = 8 + k % 8;
        axi_txn opener;
        axi_txn owner_read;
        axi_txn txn;
        bit spoiled = 0;
        sync_to(slot_first - 40);
        opener = read_block(0, 1, 520 + k, 0);
        sync_to(slot_first - PIN_DELAY - 1);
        owner_read = read_block(0, 1, 520 + k, 1);
        sync_to(slot_first + k - 2);
        txn = read_block(2, bank, 540 + k, 0);
        wait_txn(txn, 600);
        wait_txn(owner_read, 300);
        wait_txn(opener, 300);
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          if (cmd.bank != bank || cmd.at > txn.t_accept + READ_CMD_BOUND) continue;
          if (cmd.kind == DRAM_REF && cmd.at + env.cfg.trfcpb > txn.t_accept) spoiled = 1;
          if (cmd.kind inside {DRAM_PRE, DRAM_PREA} && cmd.at + env.cfg.trp > txn.t_accept) spoiled = 1;
        end
        if (spoiled || env.dram.update_overlaps(txn.t_accept, txn.t_first_cmd) || txn.requests.size() == 0
            || txn.requests[0].t_first_cmd == txn.requests[0].t_column || owner_read.t_first_cmd < slot_first
            || owner_read.t_first_cmd > txn.t_accept) begin
          bench_log::note($sformatf("served slot sample %0d: bank %0d open, refreshed or updated, or port 0's RD16 in cycle %0d not ahead, skipped",
            k, bank, owner_read.t_first_cmd));
          continue;
        end
        judged++;
        if (txn.t_first_cmd - txn.t_accept > worst) worst = txn.t_first_cmd - txn.t_accept;
        if (txn.t_first_cmd == NEVER || txn.t_first_cmd - txn.t_accept > READ_CMD_BOUND) begin
          bench_log::fail($sformatf("LO read of bank %0d accepted in cycle %0d: ACT in cycle %0d, port 0's slot %0d-%0d served by its RD16 in cycle %0d",
            bank, txn.t_accept, txn.t_first_cmd, slot_first, slot_first + 15, owner_read.t_first_cmd));
        end
      end
      bench_log::info("latency", $sformatf("%0d served slot samples judged, worst command latency %0d cycles", judged, worst));
      if (judged < 8) bench_log::fail($sformatf("bench timing: %0d of 16 served slot samples judged", judged));
    end
    $display("FIGURE read_cmd_latency_cycles %0d", worst_cmd_latency);
    $display("FIGURE read_data_latency_cycles %0d", worst_data_latency);

    // aged reads behind row hits, the longest read latency, and aged reads
    // among aged row hits, each from a reset
    aged_behind_row_hits_step();
    long_read_latency_step();
    aged_among_aged_row_hits_step(0, 1);
  endtask

  // slot ownership in both modes with traffic aimed at the owners
  task automatic test_slots();
    power_on();
    setup_two_owners(32'h0204_0000);
    for (int p = 0; p < 2; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = 16'h000F << (4 * p);
      sporadic_percent[p] = 6;
      sporadic_write_percent[p] = 30;
      sporadic_max[p] = 3;
    end

    // LO activates and accesses aimed at the owners' private banks
    bench_log::info("slots", "phase 1: LO traffic on the owners' banks");
    for (int p = 2; p < 4; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = 16'h00FF;
      sporadic_percent[p] = 40;
      sporadic_write_percent[p] = 40;
      sporadic_max[p] = 6;
      sporadic_rows[p] = 8;
    end
    run_frames("slots", 10);

    // LO write streams while the owners read
    bench_log::info("slots", "phase 2: LO write streams against owner reads");
    for (int p = 0; p < 2; p++) sporadic_write_percent[p] = 0;
    for (int p = 2; p < 4; p++) begin
      sporadic_on[p] = 0;
      stream_on[p] = 1;
      stream_writes[p] = 1;
    end
    feed_burst[2] = 15;
    feed_burst[3] = 15;
    run_frames("slots", 8);

    // one owner's writes against the next owner's reads
    bench_log::info("slots", "phase 3: port 0 writes, port 1 reads");
    sporadic_write_percent[0] = 100;
    sporadic_write_percent[1] = 0;
    sporadic_percent[0] = 15;
    run_frames("slots", 8);

    // degraded mode: port 2 dropped, port 3 throttled
    bench_log::info("slots", "phase 4: degraded mode");
    sporadic_write_percent[0] = 30;
    reg_write(REG_THROTTLE, 32'h0600_0000);
    enter_degraded(4'b0100, 4'b1000);
    run_frames("slots", 8);
    leave_degraded("slots");
    run_frames("slots", 2);
    traffic_off();
    drain();

    // Port 1 writes in its slot 0 and port 0 owns slot 8, with tRTW 40, so
    // one LO read before port 1's slot would push its writes past the slot.
    // Ports 2 and 3 stream reads. Refresh slots 1, 2, 9 and 10 give each
    // owner its refresh windows.
    bench_log::info("slots", "phase 5: owner writes with tRTW 40, the other owner eight slots later");
    settle();
    reg_write(REG_THROTTLE, 32'h0);
    reg_write(REG_PORT_CLASS, 32'h0000_8181);
    reg_write(REG_TIMING2, 32'h2813_0402);
    commit_table(32'h0000_0885, 32'h0000_0884, 16);
    wait_table_active();
    sporadic_on[0] = 1;
    sporadic_banks[0] = 16'h000F;
    sporadic_percent[0] = 4;
    sporadic_write_percent[0] = 0;
    sporadic_on[1] = 1;
    sporadic_banks[1] = 16'h00F0;
    sporadic_percent[1] = 6;
    sporadic_write_percent[1] = 100;
    sporadic_max[1] = 4;
    for (int p = 2; p < 4; p++) begin
      stream_on[p] = 1;
      stream_writes[p] = 0;
    end
    run_frames("slots", 16);
    traffic_off();
    drain();
    settle();
    reg_write(REG_TIMING2, 32'h0C13_0402);

    // Port 3 owns slot 8 and reads another row of shared bank 5, which ports
    // 1 and 2 keep open with a stream of writes. Each WR16 moves the PREpb
    // that port 3 needs to tWR after it, so the guard's bank part must stop
    // the writes once one more would push that PREpb past the slot. tWR is
    // set to 29 so that the boundary between the last write let through and
    // the first one held also falls at an odd distance from the slot end.
    bench_log::info("slots", "phase 6: owner's precharge on a shared bank behind LO writes, tWR 29");
    reg_write(REG_TIMING1, 32'h1004_061D);
    reg_write(REG_WRITE_BATCH, 32'h0000_0001);
    reg_write(REG_PORT_CLASS, 32'h8100_0000);
    reg_write(REG_BANK_RESERVED, 32'h0);
    commit_table(32'h0008_0008, 32'h0000_0007, 16);
    wait_table_active();
    for (int p = 1; p < 3; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = 16'h0020;
      sporadic_row_base[p] = 900;
      sporadic_rows[p] = 1;
      sporadic_percent[p] = 100;
      sporadic_write_percent[p] = 100;
      sporadic_max[p] = 6;
      sporadic_len[p] = 1;
    end
    wait_cycles(200);
    for (int f = 0; f < 16; f++) begin
      int slot_first = env.judge.next_boundary(cycle + 200) + 8 * 16;
      axi_txn owner_read;
      sync_to(slot_first - 120);
      owner_read = read_block(3, 5, 1000 + f, f);
      wait_txn(owner_read, 1000);
      if (owner_read.t_first_cmd > slot_first + 15) begin
        bench_log::fail($sformatf("port 3's read of shared bank 5 row %0d, queued before its slot at %0d-%0d, had its first command in cycle %0d",
          1000 + f, slot_first, slot_first + 15, owner_read.t_first_cmd));
      end
    end

    // Port 3's read now arrives 34 to 49 cycles before its slot ends, while
    // the writes go on. From the WR16 on the pins 6 cycles after the AR, the
    // guard must stop the writes before one pushes port 3's precharge past
    // the slot, and the sweep brings every distance from tWR to the slot's
    // last cycle. A sample counts when no earlier WR16 has already pushed
    // the precharge past the slot, nor an earlier REFpb the ACT.
    begin
      int judged = 0;
      for (int f = 0; f < 16; f++) begin
        int slot_first = env.judge.next_boundary(cycle + 200) + 8 * 16;
        int last_write = -1;
        int last_refresh = -1;
        axi_txn owner_read;
        sync_to(slot_first + 15 - 51 + f);
        owner_read = read_block(3, 5, 1020 + f, f);
        wait_txn(owner_read, 1000);
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          if (cmd.kind == DRAM_WR && cmd.bank == 5 && cmd.at < owner_read.t_accept + PIN_DELAY) last_write = cmd.at;
          if (cmd.kind == DRAM_REF && cmd.bank == 5 && cmd.at < owner_read.t_accept + PIN_DELAY) last_refresh = cmd.at;
        end
        if (last_write + env.cfg.twr > slot_first + 15) begin
          bench_log::note($sformatf("late read %0d of port 3: WR16 of bank 5 in cycle %0d before the AR in %0d, skipped", f, last_write, owner_read.t_accept));
          continue;
        end

        // a REFpb selected before the AR keeps the bank shut past the slot
        if (last_refresh >= 0 && last_refresh + env.cfg.trfcpb > slot_first + 15) begin
          bench_log::note($sformatf("late read %0d of port 3: REFpb of bank 5 in cycle %0d before the AR in %0d, skipped", f, last_refresh, owner_read.t_accept));
          continue;
        end
        judged++;
        if (owner_read.t_first_cmd == NEVER || owner_read.t_first_cmd > slot_first + 15) begin
          bench_log::fail($sformatf("port 3's read of shared bank 5 row %0d, accepted in cycle %0d before its slot at %0d-%0d, had its first command in cycle %0d",
            1020 + f, owner_read.t_accept, slot_first, slot_first + 15, owner_read.t_first_cmd));
        end
      end
      bench_log::info("slots", $sformatf("%0d of 16 late reads of port 3 judged", judged));
      if (judged < 8) bench_log::fail($sformatf("bench timing: %0d of 16 late reads of port 3 judged", judged));
    end
    traffic_off();
    drain();
    settle();
    reg_write(REG_WRITE_BATCH, 32'h0000_040C);
    reg_write(REG_TIMING1, 32'h1004_061C);

    // Port 1 owns slot 0 and port 0 slot 8, with tRRD 40. Port 2's LO ACT
    // arrives 12 to 24 cycles before port 1's slot, and port 1's read of a
    // closed private bank just before the slot. The next slot of another
    // owner is eight slots after port 1's, so port 1's ACT deadline is the
    // end of its own slot, and the guard must hold the LO ACT, which would
    // push port 1's ACT past it.
    bench_log::info("slots", "phase 7: LO ACT before port 1's slot, tRRD 40, the other owner eight slots later");
    reg_write(REG_PORT_CLASS, 32'h0000_8181);
    reg_write(REG_BANK_RESERVED, 32'h0000_00FF);
    reg_write(REG_TIMING1, 32'h1028_061C);
    commit_table(32'h0000_0885, 32'h0000_0884, 16);
    wait_table_active();
    for (int f = 0; f < 4; f++) begin
      int slot_first = env.judge.next_boundary(cycle + 200);
      axi_txn owner_read;
      axi_txn other_read;
      sync_to(slot_first - 24 + 4 * f);
      other_read = read_block(2, 8, 1100 + f, f);
      sync_to(slot_first - 6);
      owner_read = read_block(1, 4, 1100 + f, f);
      wait_txn(owner_read, 1000);
      wait_txn(other_read, 1000);
      bench_log::info("slots", $sformatf("sample %0d: port 2's ACT in cycle %0d, port 1's first command in cycle %0d, slot %0d-%0d",
        f, other_read.t_first_cmd, owner_read.t_first_cmd, slot_first, slot_first + 15));
      if (owner_read.t_first_cmd == NEVER || owner_read.t_first_cmd > slot_first + 15) begin
        bench_log::fail($sformatf("port 1's read of private bank 4 row %0d, accepted in cycle %0d before its slot at %0d-%0d, had its first command in cycle %0d after port 2's ACT in cycle %0d",
          1100 + f, owner_read.t_accept, slot_first, slot_first + 15, owner_read.t_first_cmd, other_read.t_first_cmd));
      end
    end
    traffic_off();
    drain();
    settle();
    reg_write(REG_TIMING1, 32'h1004_061C);
  endtask

  // mode changes with dropped and throttled ports
  task automatic test_mode();
    axi_txn write_txn;
    axi_txn read_txn;
    int accepts;
    int boundary;
    bit [31:0] value;

    // +hi_row_hits_alone runs the last step alone, where the steps before it
    // end the run first (release 1.2's RTL)
    if ($test$plusargs("hi_row_hits_alone")) begin
      hi_read_behind_hi_row_hits_step();
      return;
    end
    power_on();

    // port 1 drops, port 2 throttles to 4 bursts a frame, port 3 keeps
    reg_write(REG_THROTTLE, 32'h0004_0000);
    reg_write(REG_PORT_CLASS, 32'h0002_0481);
    reg_write(REG_BANK_OWNER, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    reg_write(REG_IRQ_ENABLE, 32'h10);
    reg_write(REG_IDLE_CLOSE, 32'd255);
    commit_table(32'h8008_4444, 32'h0, 16);
    wait_table_active();
    judged_runs++;
    sporadic_on[0] = 1;
    sporadic_banks[0] = 16'h000F;
    sporadic_percent[0] = 5;
    stream_on[3] = 1;

    // a dropped port's queued write to a block that a HI port then reads
    bench_log::info("mode", "dropped port's write read by a HI port across the change");
    write_txn = write_block(1, 5, 900, 7);
    wait_txn(write_txn);
    env.judge.set_actions(4'b0010, 4'b0100);
    fork
      reg_write(REG_CTRL, 32'h1);
      begin
        wait_cycles(4);
        read_txn = read_block(0, 5, 900, 7);
      end
    join
    wait_txn(read_txn);
    await_mode(MODE_DEGRADED, boundary);
    if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10);
    if (!cfg_bus.irq) bench_log::fail("cfg_irq low with mode_done set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h7F);

    // dropped port stalls, throttled port stays within its limit
    accepts = env.port[1].ar_accepts + env.port[1].aw_accepts;
    void'(read_block(1, 6, 910, 0, 3));
    stream_on[2] = 1;

    // The HI port reads blocks that the throttled port's queued reads also
    // read. Reads of one block are not ordered, so the HI reads never wait
    // for the throttled port's spent limit.
    bench_log::info("mode", "HI reads of blocks that the throttled port has queued");
    begin
      int stop_at = cycle + 6 * 256;
      int pick = 0;
      while (cycle < stop_at) begin
        if (env.judge.queued[2].size() != 0) begin
          judge_request other_read = env.judge.queued[2][pick % env.judge.queued[2].size()];
          pick++;
          if (!other_read.write) begin
            axi_txn txn = read_block(0, other_read.bank, other_read.row, other_read.col);
            wait_txn(txn, 1500);
          end
        end
        wait_cycles(40);
      end
      progress("mode");
    end

    if (env.port[1].ar_accepts + env.port[1].aw_accepts != accepts) bench_log::fail("dropped port accepted a request in degraded mode");
    leave_degraded("mode");
    reg_expect(REG_IRQ_STATUS, 32'h10, 32'h10);
    run_frames("mode", 2);
    stream_on[2] = 0;
    quiesce();

    // a dropped port's read behind a throttled port's older write (deadlock case)
    bench_log::info("mode", "dropped read behind a throttled write");
    write_txn = write_block(2, 9, 920, 3);
    wait_txn(write_txn);
    read_txn = read_block(1, 9, 920, 3);
    reg_write(REG_CTRL, 32'h1);
    wait_txn(read_txn);
    await_mode(MODE_DEGRADED, boundary);
    if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
    leave_degraded("mode");
    quiesce();

    // credits held by a port that is dropped while it streams
    bench_log::info("mode", "drop during a read stream");
    stream_on[1] = 1;
    wait_cycles(400);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(16);
    stream_on[1] = 0;
    await_mode(MODE_DEGRADED, boundary);
    if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
    run_frames("mode", 3);

    // CTRL[0] while returning cancels the return
    bench_log::info("mode", "degraded request while returning");
    sync_to(env.judge.next_boundary(cycle) + 4);
    begin
      int first = cycle;
      reg_write(REG_CTRL, 32'h2);
      reg_expect(REG_STATUS, 32'(MODE_RETURNING), 32'h3);
      reg_write(REG_CTRL, 32'h1);
      if (env.judge.boundary_between(first, env.regs.t_ack)) bench_log::fail("bench timing: the cancelled return met a frame boundary");
      sync_to(env.judge.next_boundary(cycle) + 8);
      reg_expect(REG_STATUS, 32'(MODE_DEGRADED), 32'h3);
    end

    // CTRL[1] and CTRL[0] together while degraded: the normal request acts
    reg_write(REG_CTRL, 32'h3);
    await_mode(MODE_NORMAL, boundary);
    if (boundary != NEVER) env.judge.leave_degraded(boundary);
    quiesce();

    // CTRL[1] during the change is remembered
    bench_log::info("mode", "normal request during the change");
    stream_on[1] = 1;
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h2);
    begin
      int seen;
      await_modes(4'b1100, boundary, seen);
      if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
      await_modes(4'b0001, boundary, seen);
      if (boundary != NEVER) env.judge.leave_degraded(boundary);
    end
    stream_on[1] = 0;
    quiesce();

    // an overrun of the HI port starts the change
    bench_log::info("mode", "overrun of the HI port");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    commit_table(32'h0000_0088, 32'h0, 16);
    reg_write(REG_PORT_CLASS, 32'h0002_0401);
    reg_write(REG_BANK_RESERVED, 32'h0);
    reg_write(REG_OVERRUN_LIMIT, 32'd40);
    wait_table_active();
    stream_on[2] = 1;
    stream_on[3] = 1;
    stream_writes[3] = 1;
    sporadic_percent[0] = 20;
    sporadic_banks[0] = 16'h0F00;
    begin
      int deadline = cycle + 8000;
      do begin
        status(value);
      end while (value[1:0] == MODE_NORMAL && cycle < deadline);
      if (value[1:0] == MODE_NORMAL) bench_log::fail("no mode change from an overrun with OVERRUN_LIMIT 40");
    end
    reg_expect(REG_IRQ_STATUS, 32'h1, 32'h1);
    env.judge.set_actions(4'b0010, 4'b0100);
    await_mode(MODE_DEGRADED, boundary);
    if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
    traffic_off();
    reg_write(REG_OVERRUN_LIMIT, 32'd512);
    leave_degraded("mode");
    drain();

    // Rows of the dropped and the throttled port open on all 16 banks when the
    // change starts, each bank once for each port. No bank is private now, and
    // close-on-idle waits 255 cycles, so only the drain can close them in time.
    bench_log::info("mode", "rows of dropped and throttled ports open on every bank");
    for (int round = 0; round < 2; round++) begin
      axi_txn reads [$];
      sync_to(env.judge.next_boundary(cycle) + 40);
      for (int b = 0; b < BANKS; b++) reads.push_back(read_block((b + round) % 2 ? 1 : 2, b, 950 + round, b));
      foreach (reads[i]) wait_txn(reads[i]);
      env.judge.set_actions(4'b0010, 4'b0100);
      reg_write(REG_CTRL, 32'h1);
      await_mode(MODE_DEGRADED, boundary);
      if (boundary != NEVER) env.judge.enter_degraded(boundary, 4'b0010, 4'b0100);
      leave_degraded("mode");
    end
    drain();

    // A HI read behind a throttled port's write during the change. Port 1's
    // two earlier writes keep its first two queue entries, so the blocking
    // write sits in its third entry. The write must join the drain and reach
    // the pins before degraded mode takes effect.
    bench_log::info("mode", "HI read behind a throttled write in the port's third entry");
    reg_write(REG_PORT_CLASS, 32'h0004_0201);
    reg_write(REG_THROTTLE, 32'h0000_0200);
    env.judge.set_actions(4'b0100, 4'b0010);
    sync_to(env.judge.next_boundary(cycle) + 2);
    reg_write(REG_CTRL, 32'h1);
    begin
      axi_txn earlier [$];
      int change_start = env.regs.t_ack;
      int read_sent;

      // queue the throttled writes, then the HI read of the last one
      for (int col = 1; col <= 2; col++) begin
        earlier.push_back(write_block(1, 10, 931, col));
        wait_txn(earlier[earlier.size() - 1]);
      end
      write_txn = write_block(1, 9, 930, 5);
      wait_txn(write_txn);
      read_sent = cycle;
      read_txn = read_block(0, 9, 930, 5);
      wait_txn(read_txn);
      await_mode(MODE_DEGRADED, boundary);
      if (boundary != NEVER) begin
        int column_at = write_txn.requests[0].t_column;
        env.judge.enter_degraded(boundary, 4'b0100, 4'b0010);
        bench_log::info("mode", $sformatf("change from %0d, HI read sent at %0d, throttled WR16 at %0d, degraded from %0d",
          change_start, read_sent, column_at, boundary));
        if (read_sent + 64 > boundary) bench_log::fail("bench timing: the HI read came too close to the degraded boundary");
        else if (column_at == NEVER || column_at >= boundary) bench_log::fail("throttled write that a HI read waits for did not issue during the change");
      end
      foreach (earlier[i]) wait_txn(earlier[i]);
    end
    leave_degraded("mode");
    drain();

    // Throttled ports' ACTs are on the pins and their RD16s are not when the
    // change starts. tRCD 63 leaves the change time to start in between. The
    // RD16s are new and wait for degraded mode, so each row that an ACT
    // opened is the throttled port's and must be precharged before the
    // boundary. Ports 2 and 3 read four banks each in a round, until every
    // bank has been caught in this state once.
    bench_log::info("mode", "throttled ports' rows opened by their ACTs alone when the change starts, tRCD 63");
    settle();
    reg_write(REG_PORT_CLASS, 32'h0202_0001);
    reg_write(REG_THROTTLE, 32'h0404_0000);
    reg_write(REG_TIMING0, 32'h3F30_0F3F);
    begin
      bit [BANKS-1:0] caught = '0;
      for (int round = 0; round < 4 && caught != '1; round++) begin
        axi_txn reads [$];
        int banks [$];
        int deadline;
        int change_ack;
        for (int b = 0; b < BANKS && banks.size() < 8; b++) if (!caught[b]) banks.push_back(b);
        env.judge.set_actions(4'b0000, 4'b1100);
        sync_to(env.judge.next_boundary(cycle) + 40);
        foreach (banks[i]) reads.push_back(read_block(2 + i % 2, banks[i], 970 + round, i));

        // start the change once half of the ACTs are on the pins
        deadline = cycle + 200;
        while (cycle < deadline) begin
          int acts = 0;
          foreach (reads[i]) if (reads[i].t_first_cmd != NEVER) acts++;
          if (2 * acts >= reads.size()) break;
          @(posedge core_clk);
        end
        reg_write(REG_CTRL, 32'h1);
        change_ack = env.regs.t_ack;
        await_mode(MODE_DEGRADED, boundary);
        if (boundary == NEVER) break;
        env.judge.enter_degraded(boundary, 4'b0000, 4'b1100);
        foreach (reads[i]) wait_txn(reads[i]);

        // a bank counts once its ACT came before the boundary and its RD16 after it
        foreach (reads[i]) begin
          int bank = banks[i];
          int act_at = reads[i].t_first_cmd;
          int column_at = (reads[i].requests.size() != 0) ? reads[i].requests[0].t_column : NEVER;
          bit closed = 0;
          if (act_at == NEVER || act_at >= boundary || column_at < boundary) continue;
          caught[bank] = 1;
          foreach (env.dram.history[h]) begin
            dram_cmd_t cmd = env.dram.history[h];
            if (((cmd.kind == DRAM_PRE && cmd.bank == bank) || cmd.kind == DRAM_PREA) && cmd.at > act_at && cmd.at < boundary) closed = 1;
          end
          if (!closed) bench_log::fail($sformatf("bank %0d opened by throttled port %0d in cycle %0d still open when degraded mode took effect at %0d",
            bank, reads[i].port, act_at, boundary));
        end
        bench_log::info("mode", $sformatf("round %0d: CTRL[0] answered in %0d, degraded from %0d, banks caught 0x%04h", round, change_ack, boundary, caught));
        leave_degraded("mode");
        drain();
      end
      if (caught != '1) bench_log::fail($sformatf("bench timing: banks 0x%04h never caught between a throttled ACT and its RD16", ~caught));
    end
    settle();
    reg_write(REG_TIMING0, 32'h3022_0F0F);

    // A throttled port's row on a bank private to port 0 is still open at
    // the first frame boundary of the change, because the guard holds its
    // drain precharge from tRC + tRP before port 0's slots 0 to 3 to their
    // end. The drain is not complete there, so degraded mode must wait for
    // the next boundary, which the judge checks. Each bank in turn is port
    // 0's only private bank, and each is taken with its last RD16 an even
    // and an odd number of cycles before the boundary.
    bench_log::info("mode", "throttled port's row on port 0's private bank held open at the boundary, every bank");
    reg_write(REG_PORT_CLASS, 32'h0002_0001);
    reg_write(REG_THROTTLE, 32'h0004_0000);
    reg_write(REG_BANK_OWNER, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0000_0001);
    commit_table(32'h8008_4444, 32'h0, 16);
    wait_table_active();
    env.judge.set_actions(4'b0000, 4'b0100);
    for (int b = 0; b < BANKS; b++) begin
      bit [1:0] judged = '0;
      int offset = 0;
      reg_write(REG_BANK_RESERVED, 32'h1 << b);
      for (int attempt = 0; attempt < 6 && judged != '1; attempt++) begin
        int frame_first = env.judge.next_boundary(cycle + 140);
        int column_at;
        int change_ack;
        bit open_at_boundary = 1;
        axi_txn txn;
        sync_to(frame_first - 125 - offset);
        txn = read_block(2, b, 980 + attempt, b);
        wait_txn(txn, 600);
        sync_to(frame_first - 70);
        reg_write(REG_CTRL, 32'h1);
        change_ack = env.regs.t_ack;
        column_at = (txn.requests.size() != 0) ? txn.requests[0].t_column : NEVER;
        await_mode(MODE_DEGRADED, boundary);
        if (boundary == NEVER) break;
        env.judge.enter_degraded(boundary, 4'b0000, 4'b0100);
        foreach (env.dram.history[h]) begin
          dram_cmd_t cmd = env.dram.history[h];
          if (((cmd.kind inside {DRAM_PRE, DRAM_REF} && cmd.bank == b) || cmd.kind == DRAM_PREA) && cmd.at > column_at && cmd.at < frame_first) open_at_boundary = 0;
        end
        if (column_at != NEVER && column_at < frame_first - env.cfg.trc - env.cfg.trp && open_at_boundary && change_ack < frame_first - 8) begin
          judged[(frame_first - column_at) % 2] = 1;
          offset = 1 - offset;
        end
        bench_log::info("mode", $sformatf("bank %0d: RD16 in cycle %0d, CTRL[0] answered in %0d, boundary %0d, degraded from %0d", b, column_at, change_ack, frame_first, boundary));
        leave_degraded("mode");
      end
      if (judged != '1) bench_log::fail($sformatf("bench timing: bank %0d not held open at a boundary of the change with both parities (0x%0h)", b, judged));
    end
    reg_write(REG_BANK_RESERVED, 32'h0);
    drain();

    // DR-42 comes last, so the steps above keep their traffic
    aged_step();
    aged_runs_step(0);
    aged_runs_step(1);

    // ports throttled to 0, drains and HI reads behind row hits, each from a reset
    throttle_zero_drain_step();
    throttle_zero_stop_step();
    drain_behind_row_hits_step();
    hi_read_behind_hi_row_hits_step();
    dropped_blocker_step();
    aged_among_aged_row_hits_step(1, 3);
  endtask

  // same-block ordering at the pins
  task automatic test_hazard();
    axi_txn first;
    axi_txn second;
    axi_txn check;
    bit [511:0] one;
    bit [511:0] two;
    power_on();
    setup_owner0();

    // HI read behind an LO write to its block while another LO port streams row hits
    bench_log::info("hazard", "HI read behind an LO write, LO row hits streaming");
    stream_on[3] = 1;
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      first = write_block(1, 2, 1500 + i, 9);
      wait_txn(first);
      check = read_block(0, 2, 1500 + i, 9);
      wait_txn(check, 1500);
      if (check.t_first_cmd != NEVER && check.t_done - check.t_accept > 600) bench_log::fail($sformatf("HI read behind an LO write took %0d cycles", check.t_done - check.t_accept));
      wait_cycles(37 * i);
    end
    stream_on[3] = 0;
    drain();

    // The LO write reaches the queue while the guard already keeps the owner's
    // private bank for its slot, and the owner's read of the block arrives
    // inside the slot. The write is then the owner's root blocker and must
    // issue in that slot. Ports 0 and 1 own slots 0 and 1 and banks 0 to 7.
    bench_log::info("hazard", "LO write on a private bank, owner's read of its block inside the slot");
    setup_two_owners();
    for (int i = 0; i < 8; i++) begin
      int owner = i % 2;
      int bank = 4 * owner + (i / 2) % 4;
      int slot_first = env.judge.next_boundary(cycle + 80) + 16 * owner;
      sync_to(slot_first - 50);
      first = write_block(2, bank, 1550 + i, 3 + i);
      wait_txn(first, 200);
      sync_to(slot_first + 2 * (i / 2));
      check = read_block(owner, bank, 1550 + i, 3 + i);
      wait_txn(check, 1500);
      if (check.t_first_cmd > slot_first + 15) begin
        bench_log::fail($sformatf("read of port %0d behind a root blocker on bank %0d had its first command in cycle %0d, after its slot %0d-%0d",
          owner, bank, check.t_first_cmd, slot_first, slot_first + 15));
      end
    end
    drain();

    // The same with the private banks of two owners interleaved in pairs:
    // ports 0 and 2 own slots 0 and 1, port 0 banks 0, 1, 4 and 5, port 2
    // banks 2, 3, 6 and 7. Ports 1 and 3 write.
    bench_log::info("hazard", "LO write on a private bank, owners' banks interleaved");
    reg_write(REG_PORT_CLASS, 32'h0081_0081);
    reg_write(REG_BANK_OWNER, 32'h0000_A0A0);
    reg_write(REG_BANK_RESERVED, 32'h0000_00FF);
    commit_table(32'h0088_6464, 32'h0, 16);
    wait_table_active();
    for (int i = 0; i < 16; i++) begin
      int bank = i % 8;
      int owner = bank[1] ? 2 : 0;
      int slot_first = env.judge.next_boundary(cycle + 80) + (bank[1] ? 16 : 0);
      sync_to(slot_first - 50);
      first = write_block((i < 8) ? 1 : 3, bank, 1560 + i, 3 + i);
      wait_txn(first, 200);
      sync_to(slot_first + 2 * (i % 4));
      check = read_block(owner, bank, 1560 + i, 3 + i);
      wait_txn(check, 1500);
      if (check.t_first_cmd > slot_first + 15) begin
        bench_log::fail($sformatf("read of port %0d behind a root blocker on bank %0d had its first command in cycle %0d, after its slot %0d-%0d",
          owner, bank, check.t_first_cmd, slot_first, slot_first + 15));
      end
    end
    drain();
    setup_owner0();

    // AR against AW of one port, both orders free deadline a response
    bench_log::info("hazard", "AR against AW of one port");
    for (int i = 0; i < 8; i++) begin
      first = write_block(2, 8 + i % 4, 1600, i, 1 + i % 3);
      second = read_block(2, 8 + i % 4, 1600, i, 1 + i % 3);
      wait_txn(first);
      wait_txn(second);
      check = read_block(2, 8 + i % 4, 1600, i, 1 + i % 3);
      wait_txn(check);
    end

    // write issued after the last R beat leaves that read alone
    first = read_block(2, 10, 1601, 0, 3);
    wait_txn(first);
    second = write_block(2, 10, 1601, 0, 3);
    wait_txn(second);

    // two ports write one block: the block ends up wholly one of them
    bench_log::info("hazard", "two ports on one block");
    for (int i = 0; i < 8; i++) begin
      first = write_block(2, 12, 1700, i);
      second = write_block(3, 12, 1700, i);
      wait_txn(first);
      wait_txn(second);
      check = read_block(1, 12, 1700, i);
      wait_txn(check);
      one = {first.data[1], first.data[0]};
      two = {second.data[1], second.data[0]};
      if (check.done && check.data.size() == 2 && {check.data[1], check.data[0]} != one && {check.data[1], check.data[0]} != two) begin
        bench_log::fail($sformatf("block written by two ports holds a mix of both writes (column %0d)", i));
      end
    end

    // read after write and write after read across ports
    for (int i = 0; i < 8; i++) begin
      first = write_block(2, 13, 1800, i, 1, 1);
      wait_txn(first);
      check = read_block(3, 13, 1800, i);
      second = write_block(1, 13, 1800, i);
      wait_txn(check);
      wait_txn(second);
      check = read_block(0, 13, 1800, i);
      wait_txn(check);
    end

    // two writes of one port to one block execute in AW order
    for (int i = 0; i < 8; i++) begin
      first = write_block(3, 14, 1900, i, 1, 1);
      second = write_block(3, 14, 1900, i, 1, 1);
      wait_txn(second);
      check = read_block(3, 14, 1900, i);
      wait_txn(check);
    end

    // many ports on few blocks
    bench_log::info("hazard", "random traffic on eight blocks");
    for (int i = 0; i < 160; i++) begin
      int p = bench_log::below(4);
      int col = bench_log::below(8);
      if (p == 0) void'(read_block(0, 1, 2000, col, 1));
      else if (bench_log::below(2) == 0) void'(write_block(p, 11, 2000, col, 1 + bench_log::below(2), 1));
      else void'(read_block(p, 11, 2000, col, 1 + bench_log::below(2)));
      wait_cycles(bench_log::below(12));
    end
    drain();

    // A burst that starts on beat 1 or ends on beat 0 still writes its blocks
    // whole, with the unused beat masked, and a read drops the unused beat.
    bench_log::info("hazard", "bursts that start on beat 1 or end on beat 0");
    for (int p = 0; p < NUM_PORTS; p++) begin
      int starts [8] = '{1, 1, 1, 1, 0, 0, 1, 0};
      int lengths [8] = '{0, 1, 2, 7, 0, 2, 4, 4};
      for (int i = 0; i < 8; i++) begin
        bit [AXI_ADDR_W-1:0] addr = make_addr(4 * p + 3, 2100 + i, 4 * i);
        addr[ADDR_BEAT_LSB] = starts[i];
        first = env.port[p].write(addr, lengths[i], i % 2);
        wait_txn(first);
        check = env.port[p].read(addr, lengths[i]);
        second = read_block(p, 4 * p + 3, 2100 + i, 4 * i, 2 * first.blocks() - 1);
        wait_txn(check);
        wait_txn(second);
      end
    end
    drain();

    // A read burst is split into the blocks it touches, so each port must
    // issue exactly one RD16 a block. Bursts of 9 to 64 blocks run first one
    // at a time and then queued behind each other, because the port takes the
    // first block of a burst that meets an idle split straight from the
    // decoder and the others from its burst store.
    bench_log::info("hazard", "long read bursts split into the blocks they touch");
    for (int p = 0; p < NUM_PORTS; p++) begin
      int starts [6] = '{0, 1, 0, 1, 0, 1};
      int lengths [6] = '{16, 17, 18, 31, 47, 126};
      for (int queued = 0; queued < 2; queued++) begin
        axi_txn reads [$];
        int expected = 0;
        int reads_before = env.dram.command_count[DRAM_RD];
        for (int i = 0; i < 6; i++) begin
          bit [AXI_ADDR_W-1:0] addr = make_addr(4 * p + 2, 2160 + 10 * queued + i, 0);
          addr[ADDR_BEAT_LSB] = starts[i];
          reads.push_back(env.port[p].read(addr, lengths[i]));
          expected += reads[i].blocks();
          if (!queued) wait_txn(reads[i], 8000);
        end
        foreach (reads[i]) wait_txn(reads[i], 8000);
        drain();
        bench_log::info("hazard", $sformatf("port %0d, %s bursts: %0d RD16 for %0d blocks", p, queued ? "queued" : "single",
          env.dram.command_count[DRAM_RD] - reads_before, expected));
        if (env.dram.command_count[DRAM_RD] - reads_before != expected) begin
          bench_log::fail($sformatf("port %0d: %0d RD16 for %0d read blocks of %s bursts of 9 to 64 blocks", p,
            env.dram.command_count[DRAM_RD] - reads_before, expected, queued ? "queued" : "single"));
        end
      end
    end

    // Reads of all four ports in one cycle behind a write of port 2 that has
    // answered B but still waits in the queue: every read must see it. Port 2
    // first parks two reads on port 0's private bank 1, which the guard holds
    // for port 0's slots, so that the write waits behind free LO reads.
    bench_log::info("hazard", "reads of four ports in one cycle behind a queued write");
    for (int i = 0; i < 4; i++) begin
      int frame_first = env.judge.next_boundary(cycle + 100);
      axi_txn held [$];
      axi_txn reads [$];
      axi_txn written;
      sync_to(frame_first - 64);
      for (int n = 0; n < 2; n++) held.push_back(read_block(2, 1, 2240 + n, i));
      wait_cycles(4);
      written = write_block(2, 9 + i % 2, 2250, i, 1, 1);
      wait_txn(written, 200);
      for (int p = 0; p < NUM_PORTS; p++) reads.push_back(read_block(p, 9 + i % 2, 2250, i));
      foreach (reads[p]) wait_txn(reads[p]);
      foreach (held[n]) wait_txn(held[n]);
      if (written.requests.size() != 0 && written.requests[0].t_column < reads[0].t_accept) bench_log::note("the write left the queue before the reads arrived");
    end
    drain();

    // Reads of one block do not wait for each other, so an LO read that the
    // owner's read of the same block meets stays another port's command, and
    // the guard holds it on the owner's private bank while the owner's slots
    // run. Port 2 fills its six queue entries with five writes and then the
    // read, on port 0's bank, once port 0 has opened the row in slot 0.
    // Port 0 reads the same block in slot 1 or 2. Both return paths are
    // empty, so R follows the RD16 order, and port 0's data must come first.
    bench_log::info("hazard", "owner's read of a block that a held LO read of port 2 also reads");
    for (int i = 0; i < 4; i++) begin
      int frame_first = env.judge.next_boundary(cycle + 100);
      axi_txn opener;
      axi_txn held [$];
      axi_txn other_read;
      axi_txn owner_read;
      sync_to(frame_first - PIN_DELAY + 2);
      opener = read_block(0, i, 2300 + i, 0);
      wait_cycles(4);
      for (int n = 0; n < 5; n++) held.push_back(write_block(2, i, 2300 + i, 1 + n));
      foreach (held[n]) wait_txn(held[n], 200);
      other_read = read_block(2, i, 2300 + i, 8);
      wait_cycles(4);
      owner_read = read_block(0, i, 2300 + i, 8);
      wait_txn(owner_read, 600);
      wait_txn(other_read, 600);
      if (owner_read.t_accept - frame_first > 40) bench_log::fail($sformatf("bench timing: port 0's read accepted %0d cycles into the frame", owner_read.t_accept - frame_first));
      if (other_read.t_first_valid <= owner_read.t_first_valid) begin
        bench_log::fail($sformatf("port 2's read of bank %0d row %0d, held on port 0's private bank, returned R in cycle %0d, before port 0's read of the block in its slot (R in cycle %0d)",
          i, 2300 + i, other_read.t_first_valid, owner_read.t_first_valid));
      end
    end
    drain();

    // the bus direction for aged and pressing requests, and for aged LO
    // requests of both directions, each from a reset
    // +skip_aged_direction runs the pressing step alone, where the aged step
    // would end the run first (release 1.2's RTL starves its HI reads)
    if (!$test$plusargs("skip_aged_direction")) aged_direction_step();
    pressing_direction_step();
    aged_among_aged_other_direction_step(0, 4000);
    aged_among_aged_other_direction_step(1, 3000);
  endtask

  // refresh under a nearly full table and the commit check
  task automatic test_refresh();
    // Power on with a slow PHY initialisation, so that tREFI 3264 is written
    // before DRAM ready. Bank b is due at refresh tick b + 1, ticks every
    // floor(tREFI / 16) cycles from DRAM ready, so on an idle controller no
    // REFpb of the first round comes before its tick.
    bench_log::info("refresh", "first refresh round with tREFI 3264 written during initialisation");
    env.dram.init_cycles = 400;
    core_rst_n = 0;
    cfg_rst_n = 0;
    wait_cycles(core_reset_cycles() + 8);
    @(negedge core_clk);
    core_rst_n = 1;
    cfg_rst_n = 1;
    reg_write(REG_TIMING3, 32'h000C_C070);
    if (env.dram.ready) bench_log::fail("bench timing: DRAM ready before TIMING3 was written");
    wait_dram_ready();
    env.dram.init_cycles = 16;
    begin
      int period = env.cfg.trefi / 16;
      int first_ref [BANKS] = '{default: NEVER};
      while (cycle < env.dram.init_first + 17 * period + 20) @(posedge core_clk);
      foreach (env.dram.history[h]) begin
        dram_cmd_t cmd = env.dram.history[h];
        if (cmd.kind == DRAM_REF && first_ref[cmd.bank] == NEVER) first_ref[cmd.bank] = cmd.at;
      end
      for (int b = 0; b < BANKS; b++) begin
        int due = env.dram.init_first + 1 + (b + 1) * period;
        if (first_ref[b] == NEVER) bench_log::fail($sformatf("no REFpb of bank %0d in the first refresh round", b));
        else if (first_ref[b] < due) bench_log::fail($sformatf("REFpb of bank %0d in cycle %0d, before its tick in cycle %0d", b, first_ref[b], due));
      end
    end
    reg_write(REG_TIMING3, 32'h000C_3070);

    // refused commits
    reg_write(REG_PORT_CLASS, 32'h0000_8181);
    reg_write(REG_BANK_OWNER, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    bench_log::info("refresh", "commits that the check refuses");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    commit_table(32'h8008_4444, 32'h0, 7);
    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h42);
    commit_table(32'h0000_4444, 32'h0, 16);
    commit_table(32'h0004_0884, 32'h0004_0004, 16);
    commit_table(32'h8008_4646, 32'h0, 16);
    commit_table(32'h8888_8888, 32'h8888_8888, 200);
    for (int s = 0; s < 16; s++) begin
      bit [63:0] slot_map = 0;
      slot_map[4 * ((s + 14) % 16) +: 4] = 4'h8;
      slot_map[4 * ((s + 15) % 16) +: 4] = 4'h8;
      slot_map[4 * s +: 4] = 4'h4;
      commit_table(slot_map[31:0], slot_map[63:32], 16);
    end

    // a single reserved slot of a LO port, at every position, is refused
    reg_write(REG_PORT_CLASS, 32'h0000_0081);
    for (int p = 1; p < NUM_PORTS; p++) begin
      for (int s = 0; s < 16; s++) begin
        bit [63:0] slot_map = 0;
        bit [31:0] rdata;
        bit err;
        bit ok;
        slot_map[4 * ((s + 1) % 16) +: 4] = 4'h8;
        slot_map[4 * ((s + 2) % 16) +: 4] = 4'h8;
        slot_map[4 * s +: 4] = 4'(4 + p);
        reg_write(REG_SLOT_TABLE_LO, slot_map[31:0]);
        reg_write(REG_SLOT_TABLE_HI, slot_map[63:32]);
        env.regs.access(1, REG_COMMIT, 32'h1, rdata, err, ok);
        if (!ok || !err) bench_log::fail($sformatf("COMMIT of table 0x%016h with a reserved slot of LO port %0d was not refused", slot_map, p));
      end
    end

    // In 12-cycle slots the neighbour rule looks only at reserved slots of two
    // owners. Port 0's slots alternate with free slots whose port field names
    // port 1, at both parities and with the refresh slot at 0 and at 8. Port 0
    // owns no private bank here, so the refresh-window rule does not apply.
    bench_log::info("refresh", "short slots next to free slots with other port fields");
    reg_write(REG_BANK_RESERVED, 32'h0);
    for (int table_index = 0; table_index < 4; table_index++) begin
      bit [63:0] slot_map = 0;
      int refresh_slot = (table_index < 2) ? 0 : 8;
      for (int s = 0; s < 16; s++) begin
        if (s == refresh_slot) slot_map[4 * s +: 4] = 4'h9;
        else if (s % 2 == table_index % 2) slot_map[4 * s +: 4] = 4'h4;
        else slot_map[4 * s +: 4] = 4'h1;
      end
      commit_table(slot_map[31:0], slot_map[63:32], 12);
    end
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);

    reg_write(REG_PORT_CLASS, 32'h0000_8181);
    reg_write(REG_TIMING3, 32'h000C_30F8);
    commit_table(32'h8008_4444, 32'h0, 16);
    reg_write(REG_TIMING3, 32'h000C_3070);
    reg_expect(REG_STATUS, 32'h0, 32'h8);

    // six slots of port 0, two refresh slots, the rest port 1
    bench_log::info("refresh", "nearly full table with HI traffic");
    reg_write(REG_IRQ_STATUS, 32'h7F);
    commit_table(32'h8844_4444, 32'h5555_5555, 16);
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h42);
    wait_table_active();
    judged_runs++;

    // a refused commit while none is pending changes nothing
    commit_table(32'h8008_4444, 32'h0, 7);
    sporadic_on[0] = 1;
    sporadic_banks[0] = 16'h000F;
    sporadic_percent[0] = 20;
    sporadic_max[0] = 4;
    sporadic_on[1] = 1;
    sporadic_banks[1] = 16'hFFF0;
    sporadic_percent[1] = 20;
    sporadic_max[1] = 4;
    sporadic_write_percent[1] = 30;
    stream_on[2] = 1;
    stream_writes[2] = 1;
    for (int f = 0; f < 28; f++) begin
      wait_cycles(256);
      if (f % 7 == 6) bench_log::info("refresh", $sformatf("cycle %0d: %0d REFpb, %0d slots judged, %0d lost",
        cycle, env.dram.command_count[DRAM_REF], env.judge.slots_judged, env.judge.slots_lost));
    end
    if (env.dram.command_count[DRAM_REF] < 16) bench_log::fail($sformatf("only %0d REFpb in %0d cycles", env.dram.command_count[DRAM_REF], cycle));
    traffic_off();
    drain();

    // Port 2 owns slots 11 and 15 and banks 8 to 11, so only refresh slots 1
    // and 2 give it refresh windows. Free and refresh slots carry port fields,
    // which must be ignored; a port 2 field in free slot 7 would close both
    // windows and starve the refresh of banks 8 to 11.
    bench_log::info("refresh", "port fields in free and refresh slots, refresh windows of port 2");
    settle();
    reg_write(REG_PORT_CLASS, 32'h0001_8181);
    reg_write(REG_BANK_OWNER, 32'h00AA_0000);
    reg_write(REG_BANK_RESERVED, 32'h0000_0F0F);
    commit_table(32'h2001_3B81, 32'h6221_6131, 16);
    wait_table_active();
    sporadic_on[2] = 1;
    sporadic_banks[2] = 16'h0F00;
    sporadic_percent[2] = 20;
    sporadic_max[2] = 4;
    sporadic_write_percent[2] = 30;
    sporadic_on[1] = 1;
    sporadic_banks[1] = 16'h00F0;
    stream_on[3] = 1;
    for (int f = 0; f < 28; f++) begin
      wait_cycles(256);
      if (f % 7 == 6) bench_log::info("refresh", $sformatf("cycle %0d: %0d REFpb, %0d slots judged, %0d lost",
        cycle, env.dram.command_count[DRAM_REF], env.judge.slots_judged, env.judge.slots_lost));
    end
    traffic_off();
    drain();

    // Row hits of LO ports keep banks 3 and 6 open for 3 x tREFI, with a
    // command to each bank well within IDLE_CLOSE, so only a refresh's own
    // precharge can close them. Each bank is due every tREFI and urgent half
    // a tREFI later, so each must have at least two REFpb in that time.
    bench_log::info("refresh", "LO row hits keep banks 3 and 6 open for 3 x tREFI");
    settle();
    reg_write(REG_PORT_CLASS, 32'h0);
    reg_write(REG_BANK_RESERVED, 32'h0);
    commit_table(32'h0000_0008, 32'h0000_0008, 16);
    wait_table_active();
    begin
      int from = cycle;
      int stream_end = cycle + 3 * env.cfg.trefi;
      int refreshes [BANKS] = '{default: 0};
      int counted_to = from - 1;
      fork
        for (int col = 0; cycle < stream_end; col = (col + 1) % 64) begin
          axi_txn hit = read_block(3, 3, 77, col);
          wait_txn(hit, 2000);
        end
        for (int col = 0; cycle < stream_end; col = (col + 1) % 64) begin
          axi_txn hit = read_block(1, 6, 78, col);
          wait_txn(hit, 2000);
        end
        while (cycle < stream_end) begin
          repeat (64) @(posedge core_clk);
          foreach (env.dram.history[h]) begin
            if (env.dram.history[h].at <= counted_to) continue;
            if (env.dram.history[h].kind == DRAM_REF) refreshes[env.dram.history[h].bank]++;
            counted_to = env.dram.history[h].at;
          end
        end
      join
      if (refreshes[3] < 2 || refreshes[6] < 2) bench_log::fail($sformatf("%0d REFpb of bank 3 and %0d of bank 6 in %0d cycles of row hits", refreshes[3], refreshes[6], stream_end - from));
    end
    drain();

    // urgent refresh behind row hits of a LO and of a HI port, each from a reset
    urgent_refresh_step(0);
    urgent_refresh_step(1);
  endtask

  // table rewrite under traffic
  task automatic test_table();
    int boundary;
    bit [31:0] value;
    power_on();
    setup_two_owners();
    for (int p = 0; p < 2; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = 16'h000F << (4 * p);
      sporadic_percent[p] = 8;
      sporadic_write_percent[p] = 25;
    end
    stream_on[2] = 1;
    stream_on[3] = 1;
    stream_writes[3] = 1;
    run_frames("table", 4);

    // a commit while one is pending replaces it
    bench_log::info("table", "commit replacing a pending commit");
    reg_write(REG_SLOT_TABLE_LO, 32'h0088_4545);
    reg_write(REG_SLOT_TABLE_HI, 32'h0);
    reg_write(REG_SLOT_CYCLES, 32'd16);
    commit_now({32'h0, 32'h0088_4545}, 16);
    reg_write(REG_SLOT_TABLE_LO, 32'h0088_5454);
    begin
      bit [31:0] rdata;
      bit err;
      bit ok;
      env.regs.access(1, REG_COMMIT, 1, rdata, err, ok);
      if (!ok || err) bench_log::fail("second commit refused");
      else begin
        if (env.judge.boundary_between(env.regs.t_request, env.regs.t_ack + 8)) bench_log::fail("bench timing: the second COMMIT met a frame boundary");
        env.judge.commit({32'h0, 32'h0088_5454}, 16, env.regs.t_ack);
      end
    end
    wait_table_active();
    run_frames("table", 6);

    // shadow writes with a frame boundary between them
    bench_log::info("table", "rewrite with a frame boundary between the register writes");
    reg_write(REG_IRQ_STATUS, 32'h42);
    reg_write(REG_SLOT_TABLE_LO, 32'h0000_0008);
    boundary = env.judge.next_boundary(cycle);
    sync_to(boundary + 4);
    reg_write(REG_SLOT_TABLE_HI, 32'h5454_0000);
    sync_to(env.judge.next_boundary(cycle) + 4);
    reg_write(REG_SLOT_CYCLES, 32'd12);

    // Ports 0 and 1 alternate in 12-cycle slots 12 to 15, which leaves less
    // than tWTR + tRTW in two slots for a write and a read of each (DR-32).
    // The commit must be refused and the 16-cycle table must stay active.
    if (commit_accepted({32'h5454_0000, 32'h0000_0008}, 12)) bench_log::fail("the commit check accepts owners alternating in 12-cycle slots");
    commit_now({32'h5454_0000, 32'h0000_0008}, 12);
    reg_expect(REG_IRQ_STATUS, 32'h02, 32'h42);
    reg_expect(REG_STATUS, 32'h0, 32'h8);
    reg_expect(REG_SLOT_TABLE_LO, 32'h0000_0008);
    reg_expect(REG_SLOT_TABLE_HI, 32'h5454_0000);
    reg_write(REG_IRQ_STATUS, 32'h42);

    // Owners parted by a free slot. The port fields of the free and refresh
    // slots name other ports, and only reserved slots may count as owners.
    bench_log::info("table", "rewrite with owners parted by a free slot");
    reg_write(REG_SLOT_TABLE_LO, 32'h0000_000B);
    sync_to(env.judge.next_boundary(cycle) + 4);
    reg_write(REG_SLOT_TABLE_HI, 32'h5244_0000);
    sync_to(env.judge.next_boundary(cycle) + 4);
    reg_write(REG_SLOT_CYCLES, 32'd12);
    commit_now({32'h5244_0000, 32'h0000_000B}, 12);

    // Shadow writes after the commit have no effect. These free every slot,
    // and they come before the boundary at which the table moves on.
    begin
      int accepted = env.regs.t_ack;
      reg_write(REG_SLOT_TABLE_LO, 32'h0000_0000);
      reg_write(REG_SLOT_TABLE_HI, 32'h0000_0000);
      if (env.judge.boundary_between(accepted, cycle + 8)) bench_log::fail("bench timing: the shadow writes after the commit met a frame boundary");
    end
    reg_expect(REG_IRQ_STATUS, 32'h40, 32'h42);
    reg_expect(REG_STATUS, 32'h0, 32'h8);
    wait_table_active();
    run_frames("table", 6);

    // back to 8-cycle slots, the shortest
    bench_log::info("table", "8-cycle slots");
    traffic_off();
    drain();
    reg_write(REG_BANK_RESERVED, 32'h0000_000F);
    commit_table(32'h0000_0808, 32'h0055_0055, 8);
    wait_table_active();
    sporadic_on[0] = 1;
    sporadic_on[1] = 1;
    sporadic_banks[1] = 16'hFFF0;
    stream_on[2] = 1;
    stream_on[3] = 1;
    wait_table_active();
    run_frames("table", 8);
    traffic_off();
    drain();
  endtask

  // errors at the ports and the register map
  task automatic test_errors();
    axi_txn txn;
    bit [31:0] value;
    bit [15:0] map [$] = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_ERR_COUNT, REG_TIMING0,
      REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_DFI_TIMING, REG_IDLE_CLOSE, REG_CTRLUPD, REG_SLOT_TABLE_LO,
      REG_SLOT_TABLE_HI, REG_SLOT_CYCLES, REG_COMMIT, REG_PORT_CLASS, REG_THROTTLE, REG_OVERRUN_LIMIT,
      REG_BANK_OWNER, REG_BANK_RESERVED, REG_WRITE_BATCH};
    int address_errors = 0;
    int parity_bytes = 0;
    power_on();

    // reset values and plain registers
    bench_log::info("errors", "register map");
    foreach (map[i]) begin
      longint expected = env.cfg.expected(map[i]);
      if (expected >= 0) reg_expect(map[i], expected[31:0]);
    end
    reg_expect(REG_STATUS, 32'h4, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_ERR_COUNT, 32'h0);
    foreach (map[i]) begin
      if (map[i] inside {REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_ERR_COUNT, REG_CTRL, REG_COMMIT,
                         REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_DFI_TIMING}) continue;
      reg_write(map[i], 32'hFFFF_FFFF);
      reg_expect(map[i], env.cfg.expected(map[i]));
      reg_write(map[i], 32'h5A5A_A5A5);
      reg_expect(map[i], env.cfg.expected(map[i]));
    end
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h4, 32'hFF);
    env.cfg.reset();
    foreach (map[i]) begin
      if (env.cfg.expected(map[i]) >= 0 && !(map[i] inside {REG_ID, REG_CTRL, REG_COMMIT})) reg_write(map[i], env.cfg.expected(map[i]));
    end
    for (int i = 0; i < 4; i++) begin
      bit [15:0] addr = 16'h0018 + 16'(4 * i);
      if (i == 2) addr = 16'h0068;
      if (i == 3) addr = 16'h0200;
      reg_read(addr, value, 1);
      if (value != 0) bench_log::fail($sformatf("unmapped 0x%03h reads 0x%08h", addr, value));
      reg_write(addr, 32'hFFFF_FFFF, 1);
    end
    reg_expect(REG_IDLE_CLOSE, 32'd64);

    // address errors of every kind on every port
    bench_log::info("errors", "requests answered with SLVERR");
    reg_write(REG_IRQ_ENABLE, 32'h0C);
    for (int p = 0; p < NUM_PORTS; p++) begin
      axi_txn zeros;
      axi_txn error_read;

      // bad parity of each address byte, each AxSIZE but 5, each AxBURST but INCR, each of AxADDR[39:32]
      for (int kind = 0; kind < 23; kind++) begin
        for (int write = 0; write < 2; write++) begin
          txn = new();
          txn.write = write;
          txn.id = 8'(8 * kind + write);
          txn.addr = make_addr(4 * p + 2, 60 + kind % 5, 4 * (kind % 5));
          txn.len = 8'((kind % 5) * 3 + 1);
          if (kind < 5) txn.addr_par_flip = 5'b00001 << kind;
          else if (kind < 12) txn.size = 3'(kind - 5 + (kind >= 10));
          else if (kind < 15) txn.burst = 2'(kind - 12 + (kind >= 13));
          else txn.addr[32 + kind - 15] = 1;
          if (write) begin
            for (int k = 0; k <= txn.len; k++) begin
              txn.data.push_back({8{bench_log::random()}});
              txn.strb.push_back('1);
              txn.wpar_flip.push_back('0);
            end
          end
          env.port[p].issue(txn);
          address_errors++;
        end
      end
      drain();
      // the block is untouched
      txn = read_block(p, 4 * p + 2, 60, 0, 3);
      wait_txn(txn);

      // An error read right after a read whose every parity bit is 0 must
      // still return rpar all ones.
      zeros = new();
      zeros.write = 1;
      zeros.id = env.port[p].next_id++;
      zeros.addr = make_addr(4 * p + 2, 61, 9);
      zeros.len = 1;
      for (int k = 0; k < 2; k++) begin
        zeros.data.push_back({AXI_STRB_W{8'h01}});
        zeros.strb.push_back('1);
        zeros.wpar_flip.push_back('0);
      end
      env.port[p].issue(zeros);
      wait_txn(zeros);
      txn = read_block(p, 4 * p + 2, 61, 9, 1);
      error_read = read_block(p, 4 * p + 2, 61, 9, 1);
      error_read.burst = 2'b00;
      address_errors++;
      wait_txn(txn);
      wait_txn(error_read);
    end
    reg_expect(REG_ERR_COUNT, address_errors << 16);
    reg_expect(REG_IRQ_STATUS, 32'h08, 32'h0C);
    wait_cfg_cycles(4);
    if (!cfg_bus.irq) bench_log::fail("cfg_irq low with addr_error set and enabled");
    for (int p = 0; p < NUM_PORTS; p++) check_port_counters(p);
    reg_write(REG_IRQ_STATUS, 32'h08);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h08);
    wait_cfg_cycles(4);
    if (cfg_bus.irq) bench_log::fail("cfg_irq high after the status was cleared");

    // AR and AW errors offered back to back on one port, so that errors of both
    // channels meet in many cycles; every one must still be counted
    bench_log::info("errors", "300 AR and 300 AW address errors back to back on port 0");
    for (int n = 0; n < 300; n++) begin
      bit [AXI_ADDR_W-1:0] addr = make_addr(2, 66, n % 64);
      addr[32] = 1;
      void'(env.port[0].read(addr, 0));
      void'(env.port[0].write(addr, 0));
      address_errors += 2;
    end
    drain();
    wait_cycles(600);
    reg_expect(REG_COUNTER_BASE + 20, env.port[0].errors_accepted);
    reg_read(REG_ERR_COUNT, value);
    if (value[31:16] != address_errors) begin
      bench_log::fail($sformatf("ERR_COUNT counts %0d address errors, %0d requests were answered with SLVERR", value[31:16], address_errors));
      address_errors = value[31:16];
    end
    reg_write(REG_IRQ_STATUS, 32'h08);

    // Write data parity errors mask their bytes. The last beat fails in
    // bytes 0 and 1 as well, so that the count of a beat carries a 2 through
    // every step of the station's sum.
    bench_log::info("errors", "write data parity errors");
    for (int p = 0; p < NUM_PORTS; p++) begin
      txn = write_block(p, 4 * p + 3, 70, 2, 3);
      for (int k = 0; k < 4; k++) begin
        txn.wpar_flip[k] = 32'h1 << (5 * p + k);
        parity_bytes++;
      end
      txn.wpar_flip[2] |= 32'h8000_0000;
      txn.wpar_flip[3] |= 32'h0000_0003;
      parity_bytes += 3;
      wait_txn(txn);
      txn = read_block(p, 4 * p + 3, 70, 2, 3);
      wait_txn(txn);
    end
    reg_expect(REG_ERR_COUNT, (address_errors << 16) | parity_bytes);
    reg_expect(REG_IRQ_STATUS, 32'h04, 32'h04);

    // enough parity errors to saturate ERR_COUNT[15:0]
    bench_log::info("errors", "write parity error count saturates");
    for (int n = 0; n < 33; n++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        txn = write_block(p, 4 * p + 3, 71 + n / 8, 8 * (n % 8), 15);
        foreach (txn.wpar_flip[k]) txn.wpar_flip[k] = '1;
      end
    end
    drain();
    reg_expect(REG_ERR_COUNT, (address_errors << 16) | 32'hFFFF);

    // more write blocks than a write buffer holds, read back afterwards
    bench_log::info("errors", "write buffers filled");
    begin
      axi_txn written [$];
      for (int n = 0; n < 6; n++) begin
        for (int p = 0; p < NUM_PORTS; p++) written.push_back(write_block(p, 4 * p + 1, 80 + n / 4, 16 * (n % 4), 15, 1));
      end
      drain();
      foreach (written[i]) void'(env.port[written[i].port].read(written[i].addr, 15));
      drain();
    end

    // Fill every block of each write buffer. The port queue and the scheduler
    // hold only 24 blocks, so a WRLAT of 40 and one-write batches keep the
    // rest between WR16 and its data fetch.
    bench_log::info("errors", "write buffer of each port full, WRLAT 40");
    settle();
    reg_write(REG_DFI_TIMING, 32'h0000_0F28);
    reg_write(REG_WRITE_BATCH, 32'h0000_0001);
    for (int p = 0; p < NUM_PORTS; p++) begin
      axi_txn written [$];
      for (int n = 0; n < 8; n++) written.push_back(write_block(p, 4 * (n % 2) + p % 4, 90 + p, 8 * (n / 2), 15, 1));
      drain();
      settle();
      foreach (written[i]) void'(env.port[p].read(written[i].addr, 15));
      drain();
    end
    reg_write(REG_DFI_TIMING, 32'h0000_0F09);
    reg_write(REG_WRITE_BATCH, 32'h0000_040C);

    // read data with no read outstanding
    bench_log::info("errors", "stray read data");
    env.dram.stray_beat_at = cycle + 4;
    wait_cycles(20);
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20);

    // clear counters
    reg_write(REG_CTRL, 32'h4);
    reg_expect(REG_ERR_COUNT, 32'h0);
    for (int p = 0; p < NUM_PORTS; p++) reg_expect(REG_COUNTER_BASE + 16'(32 * p), 0);
    reg_write(REG_IRQ_STATUS, 32'h7F);
    reg_expect(REG_IRQ_STATUS, 32'h0);

    // ordinary traffic after errors, at WRLAT 9, 4 and 3
    foreach (sporadic_len[p]) sporadic_len[p] = 8;
    for (int step = 0; step < 4; step++) begin
      int latency = (step == 0) ? 9 : (step == 3) ? 9 : 5 - step;
      if (step == 3) bench_log::info("errors", "traffic with tRCD 8, tRAS 40, tRC 63 and tFAW 40");
      else bench_log::info("errors", $sformatf("traffic with WRLAT %0d", latency));
      reg_write(REG_DFI_TIMING, 32'h0000_0F00 | 32'(latency));
      if (step == 3) begin
        reg_write(REG_TIMING0, 32'h3F28_0F08);
        reg_write(REG_TIMING1, 32'h2804_061C);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        sporadic_on[p] = 1;
        sporadic_banks[p] = 16'hFFFF;
        sporadic_write_percent[p] = 50;
      end
      wait_cycles(1000);
      traffic_off();
      drain();
      settle();
    end
    reg_write(REG_TIMING0, 32'h3022_0F0F);
    reg_write(REG_TIMING1, 32'h1004_061C);
  endtask

  // a register transfer raced against a core reset starting at a given cycle
  task automatic reset_core_during_transfer(int offset, bit write);
    bit [31:0] rdata;
    bit err;
    bit ok;
    int length = core_reset_cycles();
    fork
      env.regs.access(write, write ? REG_IDLE_CLOSE : REG_ID, 32'd77, rdata, err, ok);
      begin
        while (!cfg_bus.req) @(posedge core_clk);
        wait_cycles(offset);
        @(negedge core_clk);
        core_rst_n = 0;
        wait_cycles(length);
        @(negedge core_clk);
        core_rst_n = 1;
      end
    join
    if (!ok) bench_log::fail($sformatf("register transfer with a core reset at offset %0d was not answered", offset));
    else if (err) begin
      if (rdata != 0) bench_log::fail($sformatf("cut register transfer returned data 0x%08h", rdata));
    end else if (!write && rdata != ID_VALUE) begin
      bench_log::fail($sformatf("register read at reset offset %0d returned 0x%08h", offset, rdata));
    end

    // the next transfer starts in the first cfg cycle after the reset
    env.regs.access(0, REG_IDLE_CLOSE, 0, rdata, err, ok);
    if (!ok || (!err && rdata != 64) || (err && rdata != 0)) bench_log::fail($sformatf("first read after a core reset: err %0d data 0x%08h", err, rdata));
    reg_expect(REG_IDLE_CLOSE, 32'd64);
  endtask

  // core reset alone
  task automatic test_reset_core();
    axi_txn txn;
    int length = core_reset_cycles();
    power_on();
    setup_owner0();

    // mid-traffic, with every channel offering through the reset
    for (int round = 0; round < 3; round++) begin
      bench_log::info("reset_core", $sformatf("core reset of %0d cycles in mid-traffic, round %0d", length, round));
      for (int p = 0; p < NUM_PORTS; p++) begin
        sporadic_on[p] = 1;
        sporadic_banks[p] = (p == 0) ? 16'h000F : 16'hFFF0;
        sporadic_percent[p] = 50;
        sporadic_write_percent[p] = 40;
        sporadic_max[p] = 6;
        sporadic_len[p] = 6;
      end
      wait_cycles(500 + 37 * round);
      env.dram.returns_survive_reset = (round == 0);
      env.dram.stray_beats = 0;
      @(negedge core_clk);
      core_rst_n = 0;
      wait_cycles(length - 1);
      traffic_off();
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(read_block(p, 4 * p + 1, 3000, round));
        void'(write_block(p, 4 * p + 2, 3000, round));
      end
      @(negedge core_clk);
      core_rst_n = 1;
      if (round == 1) begin
        bit [31:0] rdata;
        bit err;
        bit ok;
        env.regs.access(0, REG_ID, 0, rdata, err, ok);
        if (!ok || (!err && rdata != ID_VALUE) || (err && rdata != 0)) bench_log::fail($sformatf("register read right after the core reset: err %0d data 0x%08h", err, rdata));
      end
      wait_dram_ready();
      drain();
      if (env.dram.stray_beats != 0) begin
        bench_log::info("reset_core", $sformatf("%0d read beats returned after the reset", env.dram.stray_beats));
        reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20);
        reg_write(REG_IRQ_STATUS, 32'h20);
      end
      env.dram.returns_survive_reset = 0;
      reg_expect(REG_SLOT_CYCLES, 32'd16);
      reg_expect(REG_PORT_CLASS, 32'h0);
      reg_expect(REG_STATUS, 32'h4, 32'hFF);
      if (round == 0) begin
        // data written before the reset is gone
        txn = read_block(1, 5, 3000, 0);
        wait_txn(txn);
      end
      setup_owner0();
    end

    // read data returned after the reset with no read outstanding
    env.dram.stray_beat_at = cycle + 3;
    wait_cycles(12);
    reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20);

    // a core reset in each core cycle of a register transfer
    bench_log::info("reset_core", "core reset started in each cycle of a register transfer");
    for (int offset = 0; offset < 96; offset++) begin
      reset_core_during_transfer(offset, offset % 2);
      if (offset % 20 == 19) bench_log::info("reset_core", $sformatf("offset %0d done, cycle %0d", offset, cycle));
    end

    // during the initialisation and during a PHY update
    bench_log::info("reset_core", "core reset during initialisation and an update");
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;
    while (!dfi_bus.init_start) @(posedge core_clk);
    wait_cycles(3);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_dram_ready();
    setup_owner0();
    sporadic_on[0] = 1;
    sporadic_banks[0] = 16'h000F;
    env.dram.start_phy_update(40);
    wait_cycles(30);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_dram_ready();
    traffic_off();

    // the controller works after all of it
    setup_owner0();
    for (int p = 0; p < NUM_PORTS; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = (p == 0) ? 16'h000F : 16'hFFF0;
    end
    run_frames("reset_core", 4);
    traffic_off();
    drain();
  endtask

  // a register transfer cut by a register port reset at a given cycle
  task automatic reset_cfg_during_transfer(int offset, bit write, bit [31:0] value, bit counter = 0);
    bit [31:0] rdata;
    bit err;
    bit ok;
    fork
      env.regs.access(write, write ? REG_IDLE_CLOSE : counter ? REG_COUNTER_BASE : REG_ID, value, rdata, err, ok);
      begin
        while (!cfg_bus.req) @(posedge core_clk);
        wait_cycles(offset);
        @(negedge core_clk);
        cfg_rst_n = 0;
        env.regs.abort = 1;
        wait_cfg_cycles(CFG_RESET_MIN_CFG);
        @(negedge core_clk);
        cfg_rst_n = 1;
      end
    join
    env.regs.abort = 0;
    if (ok && !err && !write && !counter && rdata != ID_VALUE) bench_log::fail($sformatf("read before a register port reset returned 0x%08h", rdata));

    // first transfer right after the reset; a cut write took effect or not
    @(posedge cfg_clk);
    env.regs.access(0, REG_IDLE_CLOSE, 0, rdata, err, ok);
    if (!ok || err) bench_log::fail("first register read after a register port reset failed");
    else if (rdata != env.cfg.idle_close && !(write && rdata == value)) bench_log::fail($sformatf("IDLE_CLOSE reads %0d after a cut write of %0d", rdata, value));
    else env.cfg.write(REG_IDLE_CLOSE, rdata);
  endtask

  // register port reset alone
  task automatic test_reset_cfg();
    int reads_seen;
    power_on();
    setup_owner0();
    reg_write(REG_IDLE_CLOSE, 32'd90);
    reg_write(REG_IRQ_ENABLE, 32'h40);
    for (int p = 0; p < NUM_PORTS; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = (p == 0) ? 16'h000F : 16'hFFF0;
      sporadic_percent[p] = 30;
      sporadic_write_percent[p] = 40;
      sporadic_max[p] = 4;
      sporadic_len[p] = 4;
    end

    // mid-traffic, traffic must not notice
    bench_log::info("reset_cfg", "register port reset in mid-traffic");
    for (int round = 0; round < 3; round++) begin
      reads_seen = env.port[1].reads_done + env.port[2].reads_done;
      wait_cycles(300);
      @(negedge core_clk);
      cfg_rst_n = 0;
      wait_cfg_cycles(CFG_RESET_MIN_CFG);
      @(negedge core_clk);
      cfg_rst_n = 1;
      reg_expect(REG_IDLE_CLOSE, 32'd90);
      reg_expect(REG_PORT_CLASS, 32'h81);
      reg_expect(REG_IRQ_STATUS, 32'h40, 32'h40);
      wait_cfg_cycles(4);
      if (!cfg_bus.irq) bench_log::fail("cfg_irq low after a register port reset with commit_done set and enabled");
      if (env.port[1].reads_done + env.port[2].reads_done == reads_seen) bench_log::fail("traffic stopped around a register port reset");
    end

    // a register port reset in each cycle of a transfer
    bench_log::info("reset_cfg", "register port reset started in each cycle of a transfer");
    for (int offset = 0; offset < 100; offset++) begin
      reset_cfg_during_transfer(offset, offset % 2, 32'd100 + offset);
      if (offset % 20 == 19) bench_log::info("reset_cfg", $sformatf("offset %0d done, cycle %0d", offset, cycle));
    end

    // the same for port counter reads, which take longer in the core
    bench_log::info("reset_cfg", "register port reset during port counter reads");
    for (int offset = 0; offset < 48; offset++) reset_cfg_during_transfer(offset, 0, 0, 1);
    traffic_off();
    drain();
  endtask

  // both resets together from a random start state
  task automatic test_reset_both();
    int length = core_reset_cycles();
    power_on();
    for (int round = 0; round < 4; round++) begin
      int skew = bench_log::below(24);
      int cfg_first = bench_log::below(2);
      bit [31:0] rdata;
      bit err;
      bit ok;
      setup_owner0();
      bench_log::info("reset_both", $sformatf("round %0d: skew %0d cycles, %s falls first", round, skew, cfg_first ? "cfg_rst_n" : "core_rst_n"));
      for (int p = 0; p < NUM_PORTS; p++) begin
        sporadic_on[p] = 1;
        sporadic_banks[p] = (p == 0) ? 16'h000F : 16'hFFF0;
        sporadic_percent[p] = 20 + bench_log::below(60);
        sporadic_write_percent[p] = bench_log::below(100);
        sporadic_max[p] = 1 + bench_log::below(8);
        sporadic_len[p] = 1 + bench_log::below(16);
      end
      if (bench_log::below(2) == 0) env.dram.start_phy_update(30);
      env.dram.returns_survive_reset = bench_log::below(2);
      env.dram.stray_beats = 0;
      wait_cycles(200 + bench_log::below(900));

      // a register transfer in flight, then both resets
      fork
        env.regs.access(bench_log::below(2), REG_IDLE_CLOSE, 32'd55, rdata, err, ok);
        begin
          wait_cycles(bench_log::below(60));
          @(negedge core_clk);
          if (cfg_first) cfg_rst_n = 0;
          else core_rst_n = 0;
          env.regs.abort = 1;
          wait_cycles(skew);
          @(negedge core_clk);
          cfg_rst_n = 0;
          core_rst_n = 0;
          wait_cycles(length);
          traffic_off();
          for (int p = 0; p < NUM_PORTS; p++) void'(read_block(p, 4 * p + 1, 3100 + round, 0));
          @(negedge core_clk);
          if (bench_log::below(2) == 0) cfg_rst_n = 1;
          else core_rst_n = 1;
          wait_cycles(bench_log::below(16));
          @(negedge core_clk);
          cfg_rst_n = 1;
          core_rst_n = 1;
        end
      join
      env.regs.abort = 0;
      wait_dram_ready();
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_IDLE_CLOSE, 32'd64);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h5F);
      if (env.dram.stray_beats != 0) reg_expect(REG_IRQ_STATUS, 32'h20, 32'h20);
      env.dram.returns_survive_reset = 0;
      drain();
    end
    setup_owner0();
    for (int p = 0; p < NUM_PORTS; p++) sporadic_on[p] = 1;
    run_frames("reset_both", 4);
    traffic_off();
    drain();
  endtask

  // DFI updates, then random mixed traffic
  task automatic test_random();
    int ctrl_before;
    power_on();
    reg_write(REG_THROTTLE, 32'h0800_0000);
    setup_owner0();
    reg_write(REG_PORT_CLASS, 32'h0204_0081);

    // updates under traffic
    bench_log::info("random", "controller and PHY updates under traffic");
    for (int p = 0; p < NUM_PORTS; p++) begin
      sporadic_on[p] = 1;
      sporadic_banks[p] = (p == 0) ? 16'h000F : 16'hFFF0;
      sporadic_percent[p] = 30;
      sporadic_write_percent[p] = 40;
      sporadic_max[p] = 4;
      sporadic_len[p] = 6;
    end
    ctrl_before = env.dram.ctrl_updates;
    reg_write(REG_CTRLUPD, 32'd700);
    wait_cycles(2200);
    if (env.dram.ctrl_updates - ctrl_before < 2) bench_log::fail($sformatf("%0d controller updates in 2200 cycles with CTRLUPD 700", env.dram.ctrl_updates - ctrl_before));
    reg_write(REG_CTRLUPD, 32'd0);
    for (int i = 0; i < 4; i++) begin
      env.dram.start_phy_update(20 + bench_log::below(60));
      wait_cycles(300 + bench_log::below(300));
    end
    if (env.dram.phy_updates < 4) bench_log::fail($sformatf("%0d PHY updates acknowledged of 4", env.dram.phy_updates));

    // a PHY request withdrawn while read data is still due: the hold ends without an acknowledge
    begin
      int deadline = cycle + 2000;
      while (!env.dram.read_due_after(cycle + 10) && cycle < deadline) @(posedge core_clk);
      env.dram.start_phy_update(20, 3);
      wait_cycles(200);
      if (env.dram.phy_withdrawn != 1) bench_log::fail($sformatf("withdrawn PHY request: the hold did not end without an acknowledge (%0d acknowledged, rise %0d)", env.dram.phy_updates, env.dram.phy_req_rise));
    end
    ctrl_before = env.dram.ctrl_updates;
    wait_cycles(800);
    if (env.dram.ctrl_updates != ctrl_before) bench_log::fail("controller update with CTRLUPD 0");

    // random traffic with backpressure and mode requests
    bench_log::info("random", "random mixed traffic");
    for (int p = 0; p < NUM_PORTS; p++) begin
      env.port[p].gap_percent = bench_log::below(40);
      env.port[p].rready_percent = 60 + bench_log::below(41);
      env.port[p].bready_percent = 60 + bench_log::below(41);
      sporadic_percent[p] = 10 + bench_log::below(50);
      sporadic_write_percent[p] = bench_log::below(100);
      sporadic_max[p] = 1 + bench_log::below(10);
      sporadic_len[p] = 1 + bench_log::below(32);
      sporadic_rows[p] = 1 + bench_log::below(6);
    end
    sporadic_row_base[1] = 600;
    sporadic_row_base[2] = 600;
    sporadic_row_base[3] = 600;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(600 + bench_log::below(600));
      if (step == 3) enter_degraded(4'b0100, 4'b1000);
      if (step == 6) leave_degraded("random");
      progress("random");
    end
    traffic_off();
    drain();

    // B and R held low while several bursts of each port complete
    bench_log::info("random", "responses held back on every port");
    begin
      axi_txn held [$];
      foreach (env.port[p]) begin
        env.port[p].gap_percent = 0;
        env.port[p].bready_percent = 0;
        env.port[p].rready_percent = 0;
        for (int n = 0; n < 4; n++) begin
          held.push_back(write_block(p, 4 * p + 1, 2400, 2 * n, 1, 1));
          held.push_back(read_block(p, 4 * p + 1, 2401, 2 * n, 1));
        end
      end
      wait_cycles(300);
      foreach (env.port[p]) begin
        env.port[p].bready_percent = 100;
        env.port[p].rready_percent = 100;
      end
      foreach (held[i]) wait_txn(held[i]);
    end
    drain();

    // port counters after random traffic
    wait_cycles(8);
    for (int p = 0; p < NUM_PORTS; p++) check_port_counters(p);

    // PHY requests held to the acknowledge cycle A, and withdrawn in A - 1
    // (DR-44), on an idle controller and with data in flight, and once with a
    // controller update due in A - 1. These come last, so the seeds' random
    // traffic above stays as it was.
    bench_log::info("random", "PHY requests held to their acknowledge and withdrawn in the cycle before it");
    phy_round(0, 0, 0);
    phy_round(0, 1, 0);
    phy_round(1, 0, 0);
    phy_round(1, 1, 0);
    phy_round(0, 1, 1);
  endtask

  // One PHY request, with a read of port 0 sent as it rises. A held request
  // must be acknowledged in cycle A. A withdrawn one must end without an
  // acknowledge, and the read must have its first command soon after the
  // window, unless a controller update follows.
  localparam int RESUME_CYCLES = 8;

  task automatic phy_round(bit busy, bit withdraw, bit ctrl_due);
    axi_txn earlier [$];
    axi_txn waiting;
    int acks = env.dram.phy_acks_checked;
    int withdrawn = env.dram.phy_withdrawn;
    int ctrl_rises;
    int due = NEVER;
    int rise_at;
    int gap = 6;
    string what = withdraw ? "withdrawn PHY request" : "held PHY request";
    if (busy) what = {what, " with data in flight"};

    // Put the controller update's due cycle D in A - 1 = P + 6. The plusarg
    // +phy_ctrl_gap=G puts it in P + G instead, to probe other cycles.
    if (ctrl_due) begin
      int interval = 320;
      void'($value$plusargs("phy_ctrl_gap=%d", gap));
      what = {what, $sformatf(" and a controller update due in P + %0d", gap)};
      reg_write(REG_CTRLUPD, interval);
      due = env.dram.frame_start + ((cycle + 100 - env.dram.frame_start) / interval + 1) * interval;
      rise_at = due - gap - 1;
      env.dram.phy_ctrl_due = due;
    end else begin
      rise_at = env.judge.next_boundary(cycle) + 4;
    end

    // a read and a write of port 0 whose data is still due at P + 4
    if (busy) begin
      sync_to(rise_at - 24);
      earlier.push_back(read_block(0, 1, 2500, 0, 3));
      earlier.push_back(write_block(0, 2, 2500, 0, 3));
      while (!env.dram.read_due_after(cycle + 8) && cycle < rise_at + 60) @(posedge core_clk);
      #0.1;
    end else begin
      while (cycle < rise_at) begin
        @(posedge core_clk);
        #0.1;
      end
    end
    ctrl_rises = env.dram.ctrl_updates;
    env.dram.start_phy_predicted(20, withdraw);
    waiting = read_block(0, 3, 2501, 2 * ctrl_due + withdraw);
    wait_txn(waiting, 1000);
    foreach (earlier[i]) wait_txn(earlier[i], 1000);

    if (ctrl_due && env.dram.phy_req_rise != rise_at + 1) begin
      bench_log::fail($sformatf("bench timing: PHY request from %0d, not from %0d", env.dram.phy_req_rise, rise_at + 1));
    end
    if (withdraw) begin
      int last = env.dram.phy_withdrawn_last;
      if (env.dram.phy_withdrawn != withdrawn + 1) begin
        bench_log::fail($sformatf("%s: no PHY request withdrawn (request from %0d)", what, env.dram.phy_req_rise));
      end else begin
        bench_log::info("random", $sformatf("%s: request from %0d, A %0d, window to %0d, port 0's read has its first command in %0d",
          what, env.dram.phy_req_rise, env.dram.phy_ack_expected, last, waiting.t_first_cmd));
        if (!ctrl_due && (waiting.t_first_cmd == NEVER || waiting.t_first_cmd > last + RESUME_CYCLES)) begin
          bench_log::fail($sformatf("%s: port 0's read has its first command in cycle %0d, more than %0d cycles after the window to %0d",
            what, waiting.t_first_cmd, RESUME_CYCLES, last));
        end
      end
    end else if (env.dram.phy_acks_checked != acks + 1) begin
      bench_log::fail($sformatf("%s: no acknowledge (request from %0d)", what, env.dram.phy_req_rise));
    end else begin
      bench_log::info("random", $sformatf("%s: request from %0d, acknowledge in %0d, A %0d", what, env.dram.phy_req_rise, env.dram.phy_ack_rise, env.dram.phy_ack_expected));
    end

    // A controller update due during the PHY update raises its request from
    // the eighth cycle after the first cycle with dfi_phyupd_req low, or in
    // D + 1 if that is later. One due by the PHY request goes first, in D + 1.
    if (ctrl_due) begin
      int expected = due + 1;
      if (env.dram.phy_req_rise < due) expected = dram_view::max2(expected, env.dram.phy_req_fall + 8);
      while ((env.dram.ctrl_updates == ctrl_rises || env.dram.ctrl_open) && cycle < due + 400) @(posedge core_clk);
      bench_log::info("random", $sformatf("%s: D %0d, request low from %0d, dfi_ctrlupd_req first high in %0d, expected %0d",
        what, due, env.dram.phy_req_fall, env.dram.ctrl_req_rise, expected));
      if (env.dram.ctrl_updates != ctrl_rises + 1 || env.dram.ctrl_req_rise != expected) begin
        bench_log::fail($sformatf("%s: dfi_ctrlupd_req first high in cycle %0d, expected %0d (D %0d, dfi_phyupd_req low from %0d)", what,
          env.dram.ctrl_req_rise, expected, due, env.dram.phy_req_fall));
      end
      reg_write(REG_CTRLUPD, 32'd0);
      env.dram.phy_ctrl_due = NEVER;
    end
    wait_cycles(40);
  endtask

  // DR-42: three HI ports in degraded mode. Ports 0 and 3 stream writes,
  // port 1 reads and writes, and port 2 is LO and dropped. The layout follows
  // the reference model's cases degraded_aged_writes_of_other_ports and
  // degraded_aged_writes_dense (every slot free but refresh slots 7 and 15),
  // with banks and stream timing chosen on the RTL: the writes of ports 0 and
  // 3 share one bank group, so they follow each other at tCCD_L and reach the
  // age cap close together, and port 1's reads are in another group.
  axi_txn aged_txns [$];
  dram_cmd_t aged_log [$];
  bit aged_streams_on = 0;

  // A request in the queue since arrival cycle a is older than the age cap
  // when its command selected for pin cycle u has u - a + 1 > 64; one more
  // cycle of margin for the registered age.
  localparam int AGED_PIN_CYCLES = 65;

  // One stream of bursts, reads and writes each in one row whose columns it
  // takes in turn. A burst waits while two of the port's transfers have not
  // yet been offered.
  task automatic aged_stream(int port, int read_bank, int read_row, int write_bank, int write_row, string pattern, int blocks,
                             int interval, int first);
    int reads = 0;
    int writes = 0;
    int burst = 0;
    sync_to(first);
    while (aged_streams_on) begin
      int due = first + burst * interval;
      if (cycle >= due && env.port[port].aw_queue.size() + env.port[port].ar_queue.size() < 2) begin
        if (pattern[burst % pattern.len()] == "W") begin
          aged_txns.push_back(write_block(port, write_bank, write_row, (blocks * writes++) % 64, 2 * blocks - 1));
        end else begin
          aged_txns.push_back(read_block(port, read_bank, read_row, (blocks * reads++) % 64, 2 * blocks - 1));
        end
        burst++;
      end
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // every DFI command, for the counts after the run
  task automatic aged_monitor();
    int seen = 0;
    forever begin
      int total = 0;
      @(posedge core_clk);
      #0.2;
      foreach (env.dram.command_count[k]) total += env.dram.command_count[k];
      for (int i = env.dram.history.size() - (total - seen); i < env.dram.history.size(); i++) aged_log.push_back(env.dram.history[i]);
      seen = total;
    end
  endtask

  task automatic aged_step();
    int limit = 512;
    int boundary;
    int returned = NEVER;
    bit [31:0] value;
    axi_txn dropped [$];
    int read_wait = 0;
    int worst_read = -1;
    int most_seen = 0;
    int dropped_first = NEVER;

    // Start from a reset in the phase of cfg_clk of a run's first reset. The
    // banks and stream timing were chosen on the RTL from that start, against
    // its frames and refresh.
    bench_log::info("mode", "aged HI requests of both directions in degraded mode, from a reset of both domains");
    traffic_off();
    while (cycle % 8 != 0) @(posedge core_clk);
    cycle_limit = cycle + 20000;
    power_on();
    fork
      aged_monitor();
    join_none

    // ports 0, 1 and 3 HI, port 2 LO and dropped; every slot free but refresh slots 7 and 15
    reg_write(REG_PORT_CLASS, 32'h0104_0101);
    reg_write(REG_OVERRUN_LIMIT, limit);
    commit_table(32'h8000_0000, 32'h8000_0000, 16);
    judged_runs++;

    // Port 2's reads drain in the change, which starts early in a frame, so
    // degraded mode takes effect at the next boundary. The streams start from
    // there, and port 2's reads offered in degraded mode wait.
    sync_to(env.judge.next_boundary(cycle) + 4);
    for (int n = 0; n < 2; n++) void'(read_block(2, 14, 3, 16 * n, 15));
    boundary = env.judge.next_boundary(cycle);
    env.judge.set_actions(4'b0100, 4'b0000);
    reg_write(REG_CTRL, 32'h1);

    // Port 0 writes one block every 9 cycles to bank 5, port 3 eight blocks
    // every 9 cycles to bank 7, and port 1 two reads of bank 1 and one write
    // of bank 6 per 108 cycles, two blocks each, with at most 4 blocks
    // outstanding, so that its requests never wait in the port for a credit
    // and their queue arrival is known from the pins.
    env.port[1].max_blocks = 4;
    aged_streams_on = 1;
    fork
      aged_stream(0, 0, 0, 5, 1, "W", 1, 9, boundary + 18);
      aged_stream(1, 1, 1, 6, 3, "RRW", 2, 36, boundary + 35);
      aged_stream(3, 0, 0, 7, 1, "W", 8, 9, boundary + 18);
    join_none
    begin
      int from;
      await_mode(MODE_DEGRADED, from);
      if (from != boundary) bench_log::fail($sformatf("bench timing: degraded mode from %0d, expected from %0d", from, boundary));
      env.judge.enter_degraded(from, 4'b0100, 4'b0000);
    end
    bench_log::info("mode", $sformatf("degraded mode from %0d, streams of ports 0, 1 and 3 from %0d", boundary, boundary + 18));
    for (int n = 0; n < 2; n++) dropped.push_back(read_block(2, 14, 4, 16 * n, 15));

    // STATUS shows a HI port over OVERRUN_LIMIT for as long as its request waits
    begin
      int report_at = boundary + 200;
      bit over_seen = 0;
      while (cycle < boundary + 1200) begin
        status(value);
        if (value[7:4] != 0 && !over_seen) begin
          bench_log::fail($sformatf("STATUS 0x%08h: HI ports 0x%0h over OVERRUN_LIMIT %0d in degraded mode", value, value[7:4], limit));
          over_seen = 1;
        end
        if (cycle >= report_at) begin
          progress("mode");
          report_at += 200;
        end
      end
    end

    // return to normal mode under the same traffic; no HI request may overrun
    reg_write(REG_CTRL, 32'h2);
    begin
      int deadline = cycle + 800;
      bit over_seen = 0;
      forever begin
        status(value);
        if (value[7:4] != 0 && !over_seen) begin
          bench_log::fail($sformatf("STATUS 0x%08h: HI ports 0x%0h over OVERRUN_LIMIT %0d while returning", value, value[7:4], limit));
          over_seen = 1;
        end
        if (value[1:0] == MODE_NORMAL) begin
          returned = env.judge.last_boundary(env.regs.t_ack);
          env.judge.leave_degraded(returned);
          bench_log::info("mode", $sformatf("normal mode from the frame boundary at %0d", returned));
          break;
        end
        if (cycle > deadline) begin
          bench_log::fail($sformatf("STATUS mode stays %0d 800 cycles after CTRL[1]: the return to normal mode did not complete", value[1:0]));
          break;
        end
      end
    end
    wait_cycles(200);
    aged_streams_on = 0;

    // the dropped port's reads go out after the return
    if (returned != NEVER) begin
      drain(4000);
      foreach (dropped[i]) foreach (dropped[i].requests[k]) begin
        int column = dropped[i].requests[k].t_column;
        if (column != NEVER && (dropped_first == NEVER || column < dropped_first)) dropped_first = column;
      end
      if (dropped_first == NEVER || dropped_first < returned) bench_log::fail($sformatf("dropped port 2: first RD16 in cycle %0d, return at %0d", dropped_first, returned));
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
    end

    // port 1's reads, from the first cycle they could be on the pins to their RD16
    foreach (aged_txns[i]) begin
      foreach (aged_txns[i].requests[k]) begin
        judge_request request = aged_txns[i].requests[k];
        int done = (request.t_column == NEVER) ? cycle : request.t_column;
        if (request.write || request.port != 1 || request.t_arrive_first == FOREVER) continue;
        if (done - request.t_arrive_first > read_wait) begin
          read_wait = done - request.t_arrive_first;
          worst_read = request.t_accept;
        end
      end
    end
    most_seen = aged_columns_seen(boundary, (returned == NEVER) ? cycle : returned);
    $display("FIGURE aged_hi_read_wait_cycles %0d", read_wait);
    $display("FIGURE aged_hi_writes_before_read %0d", most_seen);
    $display("FIGURE aged_return_cycle %0d", returned);
    $display("FIGURE aged_dropped_first_read_cycle %0d", dropped_first);
    if (read_wait >= limit) bench_log::fail($sformatf("a HI read of port 1 (accepted %0d) waited %0d cycles, OVERRUN_LIMIT %0d", worst_read, read_wait, limit));
    if (most_seen > 9) bench_log::fail($sformatf("a waiting aged HI read of port 1 saw %0d WR16 of aged HI requests, more than 9", most_seen));
  endtask

  // Runs of aged HI columns from a reset (section Arbitration). Reads of
  // ports 0 and 1 in bank group 0 and writes of ports 2 and 3 in group 2, six
  // each (a port's most in the scheduler), queue behind a held PHY update, so
  // that after its window each is aged, its row is open and it waits only for
  // the bus. The first run is then of reads, and the
  // runs alternate at exactly 8 while both directions remain. Aged HI writes
  // served in normal mode just before must not count. The second pass runs
  // while returning, after a reset that follows the first pass's runs.
  localparam int AGED_RUN = 8;

  // posted writes answer before their WR16, so wait for every column
  task automatic wait_columns(axi_txn txns [$], int limit);
    int deadline = cycle + limit;
    bit all_seen = 0;
    while (!all_seen && cycle <= deadline) begin
      @(posedge core_clk);
      all_seen = 1;
      foreach (txns[i]) begin
        if (!txns[i].done || txns[i].requests.size() == 0) all_seen = 0;
        foreach (txns[i].requests[k]) if (txns[i].requests[k].t_column == NEVER) all_seen = 0;
      end
    end
    if (!all_seen) bench_log::fail($sformatf("bench timing: columns of %0d transfers not all seen within %0d cycles", txns.size(), limit));
    #0.1;
  endtask

  task automatic aged_runs_step(bit returning);
    string tag = returning ? "while returning" : "in degraded mode";
    axi_txn batch [$];
    axi_txn normal [$];
    axi_txn openers [$];
    int from;
    int frame;
    int first_log;
    int window_end;
    int last_column = NEVER;
    int returned = NEVER;
    int return_ack = NEVER;
    int reads = 0;
    int writes = 0;
    int runs [$];
    int expected [$];
    bit [1:0] kinds [$];
    string seen_text = "";
    string expected_text = "";

    // reset both domains; every port HI, every slot free but refresh slots 7 and 15
    bench_log::info("mode", $sformatf("runs of aged HI columns %s, from a reset of both domains", tag));
    traffic_off();
    cycle_limit = cycle + 8000;
    power_on();
    reg_write(REG_PORT_CLASS, 32'h0101_0101);
    reg_write(REG_OVERRUN_LIMIT, 512);
    env.port[1].max_blocks = 1 << 30;

    // keep the opened rows through the wait for the batch
    reg_write(REG_IDLE_CLOSE, 32'd200);
    commit_table(32'h8000_0000, 32'h8000_0000, 16);
    judged_runs++;

    // age three HI writes in normal mode behind a held PHY update
    env.dram.start_phy_update(100);
    for (int n = 0; n < 3; n++) normal.push_back(write_block(3, 10, 4, 8 * n));
    wait_columns(normal, 1000);
    foreach (normal[i]) foreach (normal[i].requests[k]) begin
      judge_request w = normal[i].requests[k];
      if (w.t_column == NEVER || w.t_avail == FOREVER || w.t_column < w.t_avail + AGED_PIN_CYCLES) begin
        bench_log::fail($sformatf("bench timing: a normal mode write of port 3 not aged at its WR16 in %0d", w.t_column));
      end
    end
    wait_cycles(20);

    // degraded mode from the next boundary
    sync_to(env.judge.next_boundary(cycle) + 4);
    env.judge.set_actions(4'b0000, 4'b0000);
    reg_write(REG_CTRL, 32'h1);
    await_mode(MODE_DEGRADED, from);
    env.judge.enter_degraded(from, 4'b0000, 4'b0000);
    frame = env.judge.next_boundary(cycle + 170);

    // open the three rows, then queue the batch and hold a PHY update over it
    sync_to(frame - 160);
    openers.push_back(read_block(0, 1, 1, 63));
    openers.push_back(read_block(1, 2, 1, 63));
    openers.push_back(write_block(2, 10, 1, 63));
    openers.push_back(write_block(3, 9, 1, 63));
    wait_columns(openers, 80);
    sync_to(frame - 70);
    first_log = aged_log.size();
    for (int n = 0; n < 6; n++) begin
      batch.push_back(read_block(0, 1, 1, 2 * n));
      batch.push_back(read_block(1, 2, 1, 2 * n + 1));
      batch.push_back(write_block(2, 10, 1, 2 * n));
      batch.push_back(write_block(3, 9, 1, 2 * n + 1));
    end
    env.dram.start_phy_update(120);

    // the return starts just after the boundary and ends at the next one
    if (returning) begin
      sync_to(frame + 2);
      reg_write(REG_CTRL, 32'h2);
      return_ack = env.regs.t_ack;
    end
    wait_columns(batch, 2000);
    window_end = env.dram.last_window_end();

    // RD16 and WR16 of the three banks after the window, in pin order, with
    // no other command of those banks before the last of them
    for (int i = first_log; i < aged_log.size(); i++) begin
      dram_cmd_t cmd = aged_log[i];
      if (cmd.at <= window_end || !(cmd.bank inside {1, 2, 9, 10})) continue;
      if (cmd.kind == DRAM_RD || cmd.kind == DRAM_WR) begin
        kinds.push_back(cmd.kind == DRAM_WR);
        last_column = cmd.at;
        if (cmd.kind == DRAM_WR) writes++;
        else reads++;
      end
    end
    for (int i = first_log; i < aged_log.size(); i++) begin
      dram_cmd_t cmd = aged_log[i];
      if (cmd.at <= window_end || cmd.at >= last_column || !(cmd.bank inside {1, 2, 9, 10})) continue;
      if (cmd.kind != DRAM_RD && cmd.kind != DRAM_WR) begin
        bench_log::fail($sformatf("bench timing: %s of bank %0d in %0d, between the window to %0d and the last column in %0d",
          cmd_name(cmd.kind), cmd.bank, cmd.at, window_end, last_column));
      end
    end
    foreach (batch[i]) foreach (batch[i].requests[k]) begin
      judge_request r = batch[i].requests[k];
      if (r.t_column > window_end && (r.t_avail == FOREVER || r.t_column < r.t_avail + AGED_PIN_CYCLES)) begin
        bench_log::fail($sformatf("bench timing: port %0d's %s of bank %0d col %0d not aged at its column in %0d", r.port, r.write ? "write" : "read", r.bank, r.col, r.t_column));
      end
    end
    if (reads < AGED_RUN + 1 || writes < AGED_RUN + 1) begin
      bench_log::fail($sformatf("bench timing: %0d aged reads and %0d aged writes after the window to %0d, fewer than 9 of each", reads, writes, window_end));
    end

    // runs at the pins against the count's runs, reads first after reset
    foreach (kinds[i]) begin
      if (i == 0 || kinds[i] != kinds[i - 1]) runs.push_back(0);
      runs[runs.size() - 1]++;
    end
    begin
      int left [2] = '{reads, writes};
      int direction = 0;
      while (left[0] + left[1] > 0) begin
        int run = (left[1 - direction] == 0 || left[direction] < AGED_RUN) ? left[direction] : AGED_RUN;
        expected.push_back(run);
        left[direction] -= run;
        direction = 1 - direction;
      end
    end
    foreach (runs[i]) seen_text = {seen_text, $sformatf(" %s%0d", (kinds[0] ^ (i % 2)) ? "W" : "R", runs[i])};
    foreach (expected[i]) expected_text = {expected_text, $sformatf(" %s%0d", (i % 2) ? "W" : "R", expected[i])};
    bench_log::info("mode", $sformatf("aged HI columns %s after the window to %0d, to %0d:%s", tag, window_end, last_column, seen_text));
    if (kinds.size() == 0 || kinds[0] != 0 || runs != expected) begin
      bench_log::fail($sformatf("aged HI columns %s after a reset:%s, expected%s", tag, seen_text, expected_text));
    end

    // back to normal mode; the runs must fall within the return
    if (!returning) begin
      reg_write(REG_CTRL, 32'h2);
      return_ack = env.regs.t_ack;
    end
    await_mode(MODE_NORMAL, returned);
    if (returned != NEVER) env.judge.leave_degraded(returned);
    if (returning && (return_ack > window_end || returned <= last_column)) begin
      bench_log::fail($sformatf("bench timing: return from %0d to %0d, aged HI columns from %0d to %0d", return_ack, returned, window_end, last_column));
    end
    drain(4000);
  endtask

  // The most WR16 of surely aged HI requests on the pins, in degraded mode or
  // while returning, while one aged read of port 1 surely waited only for the
  // bus: aged, its row open and no possibly older write of its block left.
  // Queue arrival is known only within the pins' bounds, so the count is a
  // lower bound.
  function automatic int aged_columns_seen(int from_cycle, int to_cycle);
    judge_request writes [$];
    int most = 0;
    foreach (aged_txns[i]) foreach (aged_txns[i].requests[k]) begin
      judge_request w = aged_txns[i].requests[k];
      if (w.write && w.t_column != NEVER && w.t_avail != FOREVER && w.t_column >= w.t_avail + AGED_PIN_CYCLES) writes.push_back(w);
    end
    foreach (aged_txns[i]) foreach (aged_txns[i].requests[k]) begin
      judge_request r = aged_txns[i].requests[k];
      int from;
      int open_from = NEVER;
      int seen = 0;
      if (r.write || r.port != 1 || r.t_column == NEVER || r.t_column >= to_cycle || r.t_avail == FOREVER) continue;
      foreach (aged_log[c]) begin
        if (aged_log[c].at >= r.t_column) break;
        if (aged_log[c].bank != r.bank) continue;
        if (aged_log[c].kind == DRAM_ACT) open_from = (aged_log[c].row == r.row) ? aged_log[c].at + env.cfg.trcd : NEVER;
        else if (aged_log[c].kind != DRAM_RD && aged_log[c].kind != DRAM_WR) open_from = NEVER;
      end
      if (open_from == NEVER) continue;
      from = dram_view::max2(dram_view::max2(r.t_avail + AGED_PIN_CYCLES, open_from), from_cycle);
      foreach (writes[j]) begin
        if (writes[j].key == r.key && writes[j].t_arrive_first <= r.t_avail && writes[j].t_column < r.t_column) from = dram_view::max2(from, writes[j].t_column + 2);
      end
      foreach (writes[j]) begin
        if (writes[j].t_column >= from && writes[j].t_column < r.t_column && env.cfg.is_hi(writes[j].port)) seen++;
      end
      if (seen > most) begin
        most = seen;
        bench_log::info("mode", $sformatf("port 1's read of bank %0d row %0d col %0d: RD16 in %0d, waiting for the bus from %0d, %0d aged HI WR16 before it",
          r.bank, r.row, r.col, r.t_column, from, seen));
      end
    end
    return most;
  endfunction

  // Lanes of the steps below, one a port: bursts of blocks through a few
  // banks of one row, columns in turn, with at most depth transfers of the
  // port outstanding. Every transfer is kept for the checks.
  bit lane_on [NUM_PORTS] = '{default: 0};
  axi_txn lane_txns [$];

  task automatic lane(int port, bit write, int bank, int banks, int row, int blocks, int depth);
    int n = 0;
    while (lane_on[port]) begin
      if (env.port[port].outstanding() < depth) begin
        int per_row = 64 / blocks;
        int target = bank + (n / per_row) % banks;
        int col = blocks * (n % per_row);
        if (write) lane_txns.push_back(write_block(port, target, row, col, 2 * blocks - 1));
        else lane_txns.push_back(read_block(port, target, row, col, 2 * blocks - 1));
        n++;
      end
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic lane_start(int port, bit write, int bank, int banks, int row, int blocks, int depth);
    lane_on[port] = 1;
    fork
      lane(port, write, bank, banks, row, blocks, depth);
    join_none
  endtask

  task automatic lanes_off();
    foreach (lane_on[p]) lane_on[p] = 0;
    wait_cycles(2);
  endtask

  // A port that offers reads and writes of single blocks, for the checks of
  // its AR and AW channels. It keeps at most four outstanding until
  // offer_always is set, so that a stopped port has room left to accept.
  bit offer_on [NUM_PORTS] = '{default: 0};
  bit offer_always = 0;
  axi_txn offered_txns [$];

  task automatic offer(int port, int bank, int row);
    int n = 0;
    while (offer_on[port]) begin
      bit room = offer_always || env.port[port].outstanding() < 4;
      if (room && env.port[port].ar_queue.size() == 0) offered_txns.push_back(read_block(port, bank, row, n++ % 64));
      if (room && env.port[port].aw_queue.size() == 0) offered_txns.push_back(write_block(port, bank, row + 1, n++ % 64));
      @(posedge core_clk);
      #0.1;
    end
  endtask

  // AR or AW transfers of the ports accepted in cycles first to last
  function automatic int accepted_between(bit [NUM_PORTS-1:0] ports, int first, int last, string tag);
    int count = 0;
    foreach (offered_txns[i]) begin
      axi_txn txn = offered_txns[i];
      if (!ports[txn.port] || txn.t_accept == NEVER || txn.t_accept < first || txn.t_accept > last) continue;
      count++;
      if (count <= 2) bench_log::fail($sformatf("%s: port %0d accepted %s in cycle %0d, stopped from %0d to %0d",
        tag, txn.port, txn.write ? "AW" : "AR", txn.t_accept, first, last));
    end
    return count;
  endfunction

  // Reset both domains in the phase of cfg_clk of a run's first reset, so
  // that a step's timing does not hang on the steps before it.
  task automatic fresh_start(string tag, string what, int cycles);
    bench_log::info(tag, {what, ", from a reset of both domains"});
    traffic_off();
    foreach (offer_on[p]) offer_on[p] = 0;
    offer_always = 0;
    lanes_off();
    while (cycle % 8 != 0) @(posedge core_clk);
    cycle_limit = cycle + cycles;
    power_on();
    lane_txns.delete();
    offered_txns.delete();
  endtask

  // cycles added by a refresh of the bank from first to last
  function automatic int refresh_delay(int bank, int first, int last);
    foreach (env.dram.history[h]) begin
      dram_cmd_t cmd = env.dram.history[h];
      if (cmd.kind == DRAM_REF && cmd.bank == bank && cmd.at >= first - env.cfg.trfcpb && cmd.at <= last) return env.cfg.trp + env.cfg.trfcpb;
    end
    return 0;
  endfunction

  // Section Degraded mode: a port throttled to 0 bursts a frame is a dropped
  // port. Port 3, so throttled, writes two blocks that port 1's reads keep
  // from the bus, reads them back behind the writes, and CTRL[0] follows.
  // All four requests must drain before degraded mode takes effect, a HI read
  // of the written block must then be answered, and port 3 must accept no
  // AR or AW until the return.
  task automatic throttle_zero_drain_step();
    axi_txn written;
    axi_txn reread;
    axi_txn hi_read;
    axi_txn late [$];
    int from;
    int back = NEVER;
    fresh_start("mode", "port 3 throttled to 0 drains as a dropped port", 16000);
    reg_write(REG_THROTTLE, 32'h0);
    reg_write(REG_PORT_CLASS, 32'h0200_0001);
    env.judge.set_actions(4'b0000, 4'b1000);

    // port 1 keeps two 512-byte reads of banks 12 to 15 outstanding
    lane_start(1, 0, 12, 4, 40, 8, 2);
    wait_cycles(300);

    // queue port 3's writes and its reads behind them, then CTRL[0]
    written = write_block(3, 4, 30, 0, 3);
    wait_txn(written, 200);
    reread = read_block(3, 4, 30, 0, 3);
    while (reread.t_accept == NEVER) @(posedge core_clk);
    wait_cycles(8);
    foreach (written.requests[k]) begin
      if (written.requests[k].t_column != NEVER) bench_log::fail($sformatf("bench timing: port 3's WR16 in %0d came before CTRL[0]", written.requests[k].t_column));
    end
    reg_write(REG_CTRL, 32'h1);
    await_mode(MODE_DEGRADED, from, 3000);
    if (from == NEVER) begin
      lanes_off();
      return;
    end
    env.judge.enter_degraded(from, 4'b0000, 4'b1000);
    bench_log::info("mode", $sformatf("port 3 throttled to 0: CTRL[0] answered in %0d, degraded mode from %0d", env.regs.t_ack, from));
    foreach (written.requests[k]) begin
      int column = written.requests[k].t_column;
      if (column == NEVER || column >= from) bench_log::fail($sformatf("port 3 throttled to 0: its queued write of bank 4 row 30 col %0d did not drain (WR16 %0d, degraded mode from %0d)",
        written.requests[k].col, column, from));
    end
    foreach (reread.requests[k]) begin
      int column = reread.requests[k].t_column;
      if (column == NEVER || column >= from) bench_log::fail($sformatf("port 3 throttled to 0: its queued read of bank 4 row 30 col %0d did not drain (RD16 %0d, degraded mode from %0d)",
        reread.requests[k].col, column, from));
    end

    // the HI read of the written block, then port 3's AR and AW stay stalled
    hi_read = read_block(0, 4, 30, 0);
    wait_txn(hi_read, 512);
    if (hi_read.done) bench_log::info("mode", $sformatf("HI read of port 3's block: AR in %0d, answered in %0d", hi_read.t_accept, hi_read.t_done));
    late.push_back(read_block(3, 5, 31, 2));
    late.push_back(write_block(3, 5, 31, 3));
    wait_cycles(300);
    foreach (late[i]) begin
      if (late[i].t_accept != NEVER) bench_log::fail($sformatf("port 3 throttled to 0: %s accepted in cycle %0d in degraded mode (from %0d)", late[i].write ? "AW" : "AR", late[i].t_accept, from));
    end

    // return; the stalled transfers go after it
    reg_write(REG_CTRL, 32'h2);
    await_mode(MODE_NORMAL, back, 2000);
    lanes_off();
    if (back == NEVER) return;
    env.judge.leave_degraded(back);
    drain(3000);
    foreach (late[i]) begin
      if (late[i].t_accept != NEVER && late[i].t_accept < back - 1) bench_log::fail($sformatf("port 3 throttled to 0: %s accepted in cycle %0d, before the return at %0d", late[i].write ? "AW" : "AR", late[i].t_accept, back));
    end
  endtask

  // Section Ready and stall behaviour: port 3 throttled to 0 and port 1
  // dropped offer reads and writes, and CTRL[0] comes at six offsets across
  // the frame, with 16-cycle and 8-cycle slots. Both ports offer without
  // pause once degraded mode shows, and neither may accept AR or AW from the
  // degraded boundary to the return.
  task automatic throttle_zero_stop_step();
    int changes = 0;
    fresh_start("mode", "ports 1 (dropped) and 3 (throttled to 0) offering AR and AW across changes", 30000);
    reg_write(REG_THROTTLE, 32'h0);
    reg_write(REG_PORT_CLASS, 32'h0200_0401);
    env.judge.set_actions(4'b0010, 4'b1000);
    offer_on[1] = 1;
    offer_on[3] = 1;
    fork
      offer(1, 9, 60);
      offer(3, 13, 62);
    join_none
    for (int pass = 0; pass < 2; pass++) begin
      int slot_cycles = pass ? 8 : 16;
      commit_table(32'h8000_0000, 32'h8000_0000, slot_cycles);
      wait_table_active();
      for (int k = 0; k < 6; k++) begin
        int from;
        int back;
        int start;
        sync_to(env.judge.next_boundary(cycle) + 3 + (k * 16 * slot_cycles) / 6);
        reg_write(REG_CTRL, 32'h1);
        start = env.regs.t_ack;
        await_mode(MODE_DEGRADED, from, 3000);
        if (from == NEVER) break;
        env.judge.enter_degraded(from, 4'b0010, 4'b1000);
        offer_always = 1;
        wait_cycles(60);
        reg_write(REG_CTRL, 32'h2);
        await_mode(MODE_NORMAL, back, 3000);
        offer_always = 0;
        if (back == NEVER) break;
        env.judge.leave_degraded(back);
        bench_log::info("mode", $sformatf("%0d-cycle slots, CTRL[0] answered in %0d, degraded from %0d, normal from %0d", slot_cycles, start, from, back));
        void'(accepted_between(4'b1010, from, back - 2, "AR and AW of stopped ports"));
        changes++;
      end
    end
    offer_on[1] = 0;
    offer_on[3] = 0;
    wait_cycles(2);
    if (changes != 12) bench_log::fail($sformatf("%0d of 12 changes to degraded mode and back completed", changes));
    drain(4000);
  endtask

  // Section Degraded mode: the change completes at the next frame boundary
  // after the drain. Port 1 (LO, kept) reads row 1 of bank 12 without end,
  // and dropped port 3 reads row 2 of that bank just before CTRL[0]. With
  // the draining read served ahead of port 1's row hits, its PREpb waits
  // tRTP, then tRP, the ACT and tRCD, and port 3's row is closed tRTP and
  // tRP after its RD16, so the drain is complete within 2 tRTP + 2 tRP +
  // tRCD + 2 cycles of the change, or tRP + tRFCpb later when the bank is
  // refreshed between. The bound allows the age cap on top.
  task automatic drain_behind_row_hits_step();
    axi_txn waiting;
    int from;
    int start;
    int done_by;
    int column;
    int requested;
    fresh_start("mode", "a dropped port's read of another row behind a stream of row hits", 16000);
    reg_write(REG_PORT_CLASS, 32'h0400_0001);
    env.judge.set_actions(4'b1000, 4'b0000);
    lane_start(1, 0, 12, 1, 1, 8, 2);
    wait_cycles(300);
    fork
      waiting = read_block(3, 12, 2, 5);
      reg_write(REG_CTRL, 32'h1);
    join
    requested = env.regs.t_request;
    start = env.regs.t_ack;
    await_mode(MODE_DEGRADED, from, 1500);
    if (from == NEVER) begin
      bench_log::fail($sformatf("change to degraded mode not complete 1500 cycles after CTRL[0] (answered in %0d): port 3's read of bank 12 row 2 %s",
        start, waiting.done ? "answered" : "still waiting"));
      lanes_off();
      await_mode(MODE_DEGRADED, from);
      if (from == NEVER) return;
      env.judge.enter_degraded(from, 4'b1000, 4'b0000);
      leave_degraded("mode");
      drain(3000);
      return;
    end
    env.judge.enter_degraded(from, 4'b1000, 4'b0000);
    column = (waiting.requests.size() != 0) ? waiting.requests[0].t_column : NEVER;
    done_by = start + 64 + 2 * env.cfg.trtp + 2 * env.cfg.trp + env.cfg.trcd + 2 + refresh_delay(12, requested, from);
    bench_log::info("mode", $sformatf("CTRL[0] answered in %0d, port 3's RD16 in %0d, degraded mode from %0d, drain bound %0d", start, column, from, done_by));
    if (column != NEVER && column < requested) bench_log::fail("bench timing: port 3's read issued before CTRL[0]");
    if (column == NEVER || column >= from) bench_log::fail($sformatf("port 3's read of bank 12 row 2 did not drain before degraded mode took effect at %0d", from));
    if (from > env.judge.next_boundary(done_by)) bench_log::fail($sformatf("degraded mode from %0d, after the first boundary past the drain bound %0d", from, done_by));
    lanes_off();
    leave_degraded("mode");
    drain(3000);
  endtask

  // Section Arbitration, in degraded mode: ports 1 and 3 HI without reserved
  // slots. Port 3 writes row 1 of bank 11 one block every 22 cycles, closer
  // together than tWR, and port 1 reads row 2 of that bank. Once port 1's
  // read is aged, its claim holds back port 3's row hits, so its PREpb waits
  // at most tWR after the last WR16. The claim can be gathered 18 cycles
  // late, which lets one more WR16 through, and four command times of slack
  // cover the pipeline. A refresh of the bank between adds tRP + tRFCpb. The
  // return to normal mode must then complete while port 3 still writes.
  task automatic hi_read_behind_hi_row_hits_step();
    int limit = 512;
    int from;
    int returned = NEVER;
    int worst = 0;
    bit over_seen = 0;
    bit [31:0] value;
    fresh_start("mode", "HI reads of another row behind another HI port's row hits in degraded mode", 12000);
    reg_write(REG_PORT_CLASS, 32'h0100_0100);
    reg_write(REG_OVERRUN_LIMIT, limit);
    commit_table(32'h8000_0000, 32'h8000_0000, 16);
    judged_runs++;
    env.judge.set_actions(4'b0000, 4'b0000);
    reg_write(REG_CTRL, 32'h1);
    await_mode(MODE_DEGRADED, from);
    if (from == NEVER) return;
    env.judge.enter_degraded(from, 4'b0000, 4'b0000);
    bench_log::info("mode", $sformatf("degraded mode from %0d, port 3 writes row 1 of bank 11 every 22 cycles", from));

    // start port 3's row hits
    aged_txns.delete();
    aged_streams_on = 1;
    fork
      aged_stream(3, 0, 0, 11, 1, "W", 1, 22, cycle + 2);
    join_none
    wait_cycles(200);

    // read row 2 twice, each time after port 3 has reopened row 1
    for (int round = 0; round < 2; round++) begin
      axi_txn txn = read_block(1, 11, 2, 5 + round);
      judge_request request;
      int bound;
      int waited;
      int hits = 0;
      while (txn.requests.size() == 0 || txn.requests[0].t_avail == FOREVER) @(posedge core_clk);
      request = txn.requests[0];
      bound = request.t_avail + AGED_PIN_CYCLES + 18 + env.cfg.twr + env.cfg.trp + 1 + env.cfg.trcd + 8;
      while (request.t_column == NEVER && cycle < request.t_avail + limit + 40) begin
        status(value);
        if (value[7:4] != 0 && !over_seen) begin
          bench_log::fail($sformatf("STATUS 0x%08h in cycle %0d: HI ports 0x%0h over OVERRUN_LIMIT %0d, port 1's read of bank 11 row 2 waiting since %0d",
            value, cycle, value[7:4], limit, request.t_avail));
          over_seen = 1;
        end
      end
      bound += refresh_delay(11, request.t_avail, (request.t_column == NEVER) ? cycle : request.t_column);
      waited = ((request.t_column == NEVER) ? cycle : request.t_column) - request.t_avail;
      if (waited > worst) worst = waited;
      foreach (aged_txns[i]) foreach (aged_txns[i].requests[k]) begin
        int column = aged_txns[i].requests[k].t_column;
        if (column != NEVER && column >= request.t_avail && column < request.t_avail + AGED_PIN_CYCLES) hits++;
      end
      bench_log::info("mode", $sformatf("port 1's read of bank 11 row 2 queued by %0d, RD16 in %0d, bound %0d, waited %0d cycles, %0d WR16 of port 3 before it was aged",
        request.t_avail, request.t_column, bound, waited, hits));
      if (hits < 2) bench_log::fail($sformatf("bench timing: %0d WR16 of port 3 to bank 11 row 1 from %0d to %0d, fewer than 2", hits, request.t_avail, request.t_avail + AGED_PIN_CYCLES));
      if (request.t_column == NEVER || request.t_column > bound) begin
        bench_log::fail($sformatf("HI port 1: read of bank 11 row 2 behind port 3's row hits to row 1, queued by %0d, RD16 %s, bound %0d",
          request.t_avail, (request.t_column == NEVER) ? $sformatf("not issued by %0d", cycle) : $sformatf("in %0d", request.t_column), bound));
      end
      if (waited >= limit) bench_log::fail($sformatf("HI port 1: read of bank 11 row 2 waited %0d cycles, OVERRUN_LIMIT %0d", waited, limit));
      wait_txn(txn, 600);
      wait_cycles(200);
      progress("mode");
    end

    // return to normal mode with port 3 still writing
    reg_write(REG_CTRL, 32'h2);
    begin
      int deadline = cycle + 800;
      forever begin
        status(value);
        if (value[7:4] != 0 && !over_seen) begin
          bench_log::fail($sformatf("STATUS 0x%08h in cycle %0d: HI ports 0x%0h over OVERRUN_LIMIT %0d while returning", value, cycle, value[7:4], limit));
          over_seen = 1;
        end
        if (value[1:0] == MODE_NORMAL) begin
          returned = env.judge.last_boundary(env.regs.t_ack);
          env.judge.leave_degraded(returned);
          bench_log::info("mode", $sformatf("normal mode from the frame boundary at %0d, port 1's longest wait %0d cycles", returned, worst));
          break;
        end
        if (cycle > deadline) begin
          bench_log::fail($sformatf("STATUS mode stays %0d in cycle %0d, 800 cycles after CTRL[1]: the return to normal mode did not complete", value[1:0], cycle));
          break;
        end
      end
    end
    aged_streams_on = 0;
    drain(3000);
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'h1);
  endtask

  // Section Arbitration: an LO request (and a HI request outside its slots)
  // older than the age cap ranks ahead of the younger LO requests, so port
  // 2's read of row 2 behind port 1's endless row hits to row 1 of its bank
  // must not starve. Once it is surely aged (AGED_PIN_CYCLES after it is
  // queued) the row hits may run on for one more tRTP and the read then
  // needs its PREpb, tRP, the ACT and tRCD. Four command times of slack
  // cover the pipeline and the direction judged a cycle late, and a refresh
  // of the bank between adds tRP + tRFCpb. The last variant sends port 0's
  // read right behind three of its own to row 1, so that it waits in the
  // port's fourth queue entry rather than its first. The three are row hits
  // of the stream, because reads of other banks of the group pause it for
  // long enough that the PREpb goes before the read is aged.
  task automatic aged_behind_row_hits_step();
    fresh_start("latency", "reads of another row behind a stream of row hits to the bank", 16000);
    for (int variant = 0; variant < 3; variant++) begin
      int bank = (variant == 1) ? 9 : 12;
      int port = (variant == 2) ? 0 : 2;
      int bound;
      judge_request request;
      axi_txn ahead [$];
      axi_txn txn;
      string who = (variant == 1) ? "HI port 2 without slots" : $sformatf("LO port %0d", port);
      reg_write(REG_PORT_CLASS, (variant == 1) ? 32'h0001_0000 : 32'h0);
      lane_start(1, 0, bank, 1, 1, 8, 2);
      wait_cycles(300);
      if (variant == 2) begin
        who = "LO port 0 behind three of its reads";
        for (int n = 0; n < 3; n++) ahead.push_back(read_block(0, bank, 1, 61 + n));
      end
      txn = read_block(port, bank, 2, 5);
      while (txn.requests.size() == 0 || txn.requests[0].t_avail == FOREVER) @(posedge core_clk);
      request = txn.requests[0];
      bound = request.t_avail + AGED_PIN_CYCLES + 2 + env.cfg.trtp + env.cfg.trp + 1 + env.cfg.trcd + 8;
      while (request.t_column == NEVER && cycle < bound + env.cfg.trp + env.cfg.trfcpb + 40) @(posedge core_clk);
      bound += refresh_delay(bank, request.t_avail, (request.t_column == NEVER) ? cycle : request.t_column);
      bench_log::info("latency", $sformatf("%s: read of bank %0d row 2 queued by %0d, RD16 in %0d, bound %0d", who, bank, request.t_avail, request.t_column, bound));
      if (request.t_column == NEVER || request.t_column > bound) begin
        bench_log::fail($sformatf("%s: read of bank %0d row 2 behind row hits to row 1, queued by %0d, RD16 %s, bound %0d",
          who, bank, request.t_avail, (request.t_column == NEVER) ? $sformatf("not issued by %0d", cycle) : $sformatf("in %0d", request.t_column), bound));
      end
      if (request.t_column != NEVER && request.t_column < request.t_avail + AGED_PIN_CYCLES) begin
        bench_log::fail($sformatf("bench timing: %s: RD16 of bank %0d row 2 in %0d, before the read was aged", who, bank, request.t_column));
      end
      lanes_off();
      wait_txn(txn, 2000);
      foreach (ahead[n]) wait_txn(ahead[n], 600);
      drain(3000);
    end
  endtask

  // RDDATA_EN 15 and a PHY read latency of 47 make 62 cycles, the most that
  // section Read data allows, and four ports reading back to back fill the
  // return FIFO. Every read must come back correct.
  task automatic long_read_latency_step();
    int reads;
    int most = 0;
    fresh_start("latency", "RDDATA_EN 15 and PHY read latency 47 under four read streams", 16000);
    env.dram.return_latency = 47;
    for (int p = 0; p < NUM_PORTS; p++) begin
      stream_on[p] = 1;
      stream_writes[p] = 0;
    end
    wait_cycles(400);
    reads = env.dram.command_count[DRAM_RD];

    // count the blocks from RD16 to their last beat, two beats or enables each
    for (int t = 0; t < 1600; t++) begin
      int in_flight;
      @(posedge core_clk);
      #0.2;
      in_flight = (env.dram.beats_due() + 1) / 2;
      if (in_flight > most) most = in_flight;
    end
    reads = env.dram.command_count[DRAM_RD] - reads;
    bench_log::info("latency", $sformatf("%0d RD16 in 1600 cycles with read latency %0d + %0d, at most %0d reads in flight",
      reads, env.cfg.rddata_en, env.dram.return_latency, most));
    if (most < 30) bench_log::fail($sformatf("bench timing: at most %0d reads in flight, the return FIFO never filled", most));
    traffic_off();
    drain(4000);
    settle();
    env.dram.return_latency = 4;
  endtask

  // RD16 or WR16 on the pins in cycles first to last. With older_excuse, a
  // column is excused while an LO request of its direction that may be older
  // than r is still queued, since the oldest request past the age cap sets
  // the direction.
  function automatic int columns_between(dram_cmd_e kind, int first, int last, judge_request r, bit older_excuse, output int excused);
    int count = 0;
    excused = 0;
    foreach (env.dram.history[h]) begin
      dram_cmd_t cmd = env.dram.history[h];
      bit older = 0;
      if (cmd.kind != kind || cmd.at < first || cmd.at > last) continue;
      if (older_excuse) foreach (lane_txns[i]) foreach (lane_txns[i].requests[k]) begin
        judge_request q = lane_txns[i].requests[k];
        if ((q.write == (kind == DRAM_WR)) && q.t_arrive_first <= r.t_avail && (q.t_column == NEVER || q.t_column >= cmd.at)) older = 1;
      end
      if (older) excused++;
      else count++;
    end
    return count;
  endfunction

  // wait for a request's column, at most limit cycles
  task automatic wait_column(axi_txn txn, int limit);
    int deadline = cycle + limit;
    while ((txn.requests.size() == 0 || txn.requests[0].t_column == NEVER) && cycle < deadline) @(posedge core_clk);
    #0.1;
  endtask

  // Section Arbitration: an aged HI request sets the bus direction whatever
  // its next command. Port 0 (HI, no reserved slots) reads one block every
  // 200 cycles from bank 1, while ports 1 and 2 stream single-block LO
  // writes with WRITE_BATCH 4 and 1. Port 1's writes keep row 10 of bank 1
  // open, so each read needs a PREpb that tWR holds off until the writes
  // stop. From two cycles after a read is surely aged to its RD16 no LO
  // WR16 may be on the pins. Then the same with port 0 writing and ports 1
  // and 2 streaming reads, whose RD16s hold the PREpb by tRTP.
  task automatic aged_direction_step();
    int judged = 0;
    fresh_start("hazard", "aged HI requests that need an ACT or PREpb turn the bus", 20000);
    reg_write(REG_PORT_CLASS, 32'h0000_0001);
    reg_write(REG_WRITE_BATCH, 32'h0000_0104);
    reg_write(REG_IDLE_CLOSE, 32'd255);
    for (int direction = 0; direction < 2; direction++) begin
      bit hi_write = direction;
      dram_cmd_e other = hi_write ? DRAM_RD : DRAM_WR;
      lane_start(1, !hi_write, 1, 1, 10, hi_write ? 8 : 1, hi_write ? 2 : 3);
      lane_start(2, !hi_write, 9, 1, 10, hi_write ? 8 : 1, hi_write ? 2 : 3);
      wait_cycles(300);
      for (int n = 0; n < 8; n++) begin
        int next = cycle + 200;
        int row = 20 + 8 * direction + n;
        axi_txn txn = hi_write ? write_block(0, 1, row, n) : read_block(0, 1, row, n);
        judge_request r;
        int aged_at;
        int seen;
        int excused;
        wait_column(txn, 1500);
        if (txn.requests.size() == 0 || txn.requests[0].t_column == NEVER) begin
          bench_log::fail($sformatf("HI %s of bank 1 row %0d: no column within 1500 cycles", hi_write ? "write" : "read", row));
          continue;
        end
        r = txn.requests[0];
        aged_at = r.t_avail + AGED_PIN_CYCLES + 2;
        if (r.t_column < aged_at) begin
          bench_log::info("hazard", $sformatf("HI %s of bank 1 row %0d: column in %0d before it was surely aged (%0d), not judged", hi_write ? "write" : "read", row, r.t_column, aged_at));
        end else begin
          judged++;
          seen = columns_between(other, aged_at, r.t_column - 1, r, 1, excused);
          bench_log::info("hazard", $sformatf("HI %s of bank 1 row %0d: queued by %0d, first command %0d, column %0d, %0d LO %s from %0d (%0d more behind older LO requests)",
            hi_write ? "write" : "read", row, r.t_avail, r.t_first_cmd, r.t_column, seen, cmd_name(other), aged_at, excused));
          if (seen != 0) bench_log::fail($sformatf("aged HI %s of bank 1 row %0d (queued by %0d, first command %0d, column %0d): %0d LO %s of the other direction from %0d",
            hi_write ? "write" : "read", row, r.t_avail, r.t_first_cmd, r.t_column, seen, cmd_name(other), aged_at));
        end
        sync_to(next);
      end
      lanes_off();
      drain(4000);
    end
    if (judged < 8) bench_log::fail($sformatf("bench timing: %0d of 16 HI requests aged before their column", judged));
  endtask

  // Section Arbitration: a ready LO request that a HI request waits for under
  // the same-block rule is pressing and sets the bus direction. Port 3
  // streams LO reads, port 1 writes one block, and port 0 (HI, no reserved
  // slots) reads that block right after its B. From two cycles after the HI
  // read is queued to the write's WR16 no LO RD16 may be on the pins. Then
  // the converse: port 3 reads a block while ports 1 and 2 stream LO writes,
  // and port 0 writes that block.
  task automatic pressing_direction_step();
    int judged [2] = '{0, 0};
    fresh_start("hazard", "LO requests that a HI request waits for turn the bus", 20000);
    reg_write(REG_PORT_CLASS, 32'h0000_0001);
    reg_write(REG_WRITE_BATCH, 32'h0000_0104);
    for (int converse = 0; converse < 2; converse++) begin
      if (converse) begin
        lane_start(1, 1, 5, 1, 10, 1, 3);
        lane_start(2, 1, 9, 1, 10, 1, 3);
      end else begin
        lane_start(3, 0, 12, 4, 50, 8, 2);
      end
      wait_cycles(300);
      for (int n = 0; n < 4; n++) begin
        int row = 40 + 8 * converse + n;
        axi_txn blocker;
        axi_txn hi;
        judge_request lo_request;
        judge_request hi_request;
        int first;
        int seen;
        int excused;
        dram_cmd_e other = converse ? DRAM_WR : DRAM_RD;
        if (converse) begin
          blocker = read_block(3, 2, row, 7);
          while (blocker.t_accept == NEVER) @(posedge core_clk);
          wait_cycles(2);
          hi = write_block(0, 2, row, 7);
        end else begin
          blocker = write_block(1, 6, row, 3);
          wait_txn(blocker, 400);
          hi = read_block(0, 6, row, 3);
        end
        wait_column(blocker, 1500);
        while ((hi.requests.size() == 0 || hi.requests[0].t_avail == FOREVER) && cycle < blocker.t_accept + 2000) @(posedge core_clk);
        if (blocker.requests.size() == 0 || blocker.requests[0].t_column == NEVER || hi.requests.size() == 0 || hi.requests[0].t_avail == FOREVER) begin
          bench_log::fail($sformatf("LO %s of bank %0d row %0d that a HI request waits for: no column within 1500 cycles", converse ? "read" : "write", converse ? 2 : 6, row));
          continue;
        end
        lo_request = blocker.requests[0];
        hi_request = hi.requests[0];
        first = hi_request.t_avail + 2;
        if (lo_request.t_column < first) begin
          bench_log::info("hazard", $sformatf("LO %s of row %0d: column in %0d before the HI request was surely queued (%0d), not judged", converse ? "read" : "write", row, lo_request.t_column, hi_request.t_avail));
        end else begin
          judged[converse]++;
          seen = columns_between(other, first, lo_request.t_column - 1, lo_request, 0, excused);
          bench_log::info("hazard", $sformatf("LO %s of row %0d, pressing from %0d: first command %0d, column %0d, %0d LO %s between",
            converse ? "read" : "write", row, hi_request.t_avail, lo_request.t_first_cmd, lo_request.t_column, seen, cmd_name(other)));
          if (seen != 0) bench_log::fail($sformatf("pressing LO %s of row %0d (a HI request waits for it from %0d, first command %0d, column %0d): %0d LO %s of the other direction from %0d",
            converse ? "read" : "write", row, hi_request.t_avail, lo_request.t_first_cmd, lo_request.t_column, seen, cmd_name(other), first));
        end
        wait_txn(hi, 1500);
        wait_cycles(100);
      end
      lanes_off();
      drain(4000);
    end
    if (judged[0] < 2 || judged[1] < 2) bench_log::fail($sformatf("bench timing: %0d and %0d of 4 pressing requests judged", judged[0], judged[1]));
  endtask

  // Section Refresh: a due bank becomes urgent 8 ticks after it fell due and
  // is then refreshed whatever is pending, so the gap between two REFpb to
  // one bank stays below 2 x tREFI. Port 1 reads one row of bank 13 in
  // 512-byte bursts and keeps two bursts waiting on AR, so a RD16 goes to the
  // bank every tCCD_L and tRTP never runs out between them. Nothing else is
  // queued, and a due refresh of a bank with requests queued waits for the
  // bank to become urgent, at tick 22 (cycle U). Its REFpb can be on the pins
  // from U + 4, where a RD16 selected just before may still stand, so the
  // refresh precharge must follow by U + 4 + tRTP, with 8 cycles for the
  // pipeline, and the REFpb within tRP + 4 of the precharge. With hi set,
  // port 1 is HI without reserved slots and reads row 2.
  task automatic urgent_refresh_step(bit hi);
    int bank = 13;
    int row = hi ? 2 : 1;
    string who = hi ? "HI port 1 without reserved slots" : "LO port 1";
    int period;
    int base;
    int urgent;
    int precharge_bound;
    int start;
    int stream_end;
    int counted_to;
    int refresh_at = NEVER;
    int precharge_at = NEVER;
    int last_read = NEVER;
    int read_before_precharge = NEVER;
    int reads_after_urgent = 0;
    int bursts = 0;
    bit streaming = 1;
    fresh_start("refresh", $sformatf("%s reads row %0d of bank %0d in 512-byte bursts past the bank's urgent refresh", who, row, bank), 12000);
    if (hi) reg_write(REG_PORT_CLASS, 32'h0000_0100);
    period = env.cfg.trefi / 16;
    base = env.dram.refresh_base[bank];
    urgent = env.dram.init_first + 1 + (bank + 9) * period;
    precharge_bound = urgent + 4 + env.cfg.trtp + 8;
    start = cycle;
    stream_end = start + 6000;
    counted_to = start - 1;
    bench_log::info("refresh", $sformatf("bank %0d refreshed last in %0d, due at tick %0d (cycle %0d), urgent at tick %0d (cycle %0d), refresh precharge bound %0d",
      bank, base, bank + 1, urgent - 8 * period, bank + 9, urgent, precharge_bound));
    fork
      // keep two bursts waiting on AR
      begin
        while (streaming && cycle < stream_end) begin
          if (env.port[1].ar_queue.size() + int'(env.port[1].ar_active) < 2) begin
            void'(read_block(1, bank, row, 8 * (bursts % 8), 15));
            bursts++;
          end
          if ((cycle - start) % 1000 == 999) bench_log::info("refresh", $sformatf("cycle %0d: %0d bursts offered, last RD16 of bank %0d in %0d, no REFpb of it since %0d",
            cycle, bursts, bank, last_read, base));
          @(posedge core_clk);
          #0.1;
        end
        streaming = 0;
      end

      // follow the bank's commands to its first REFpb
      begin
        int deadline = stream_end + 2000;
        while (refresh_at == NEVER && cycle < deadline) begin
          @(posedge core_clk);
          foreach (env.dram.history[h]) begin
            dram_cmd_t cmd = env.dram.history[h];
            if (cmd.at <= counted_to) continue;
            counted_to = cmd.at;
            if (refresh_at != NEVER || (cmd.bank != bank && cmd.kind != DRAM_PREA)) continue;
            case (cmd.kind)
              DRAM_RD: begin
                last_read = cmd.at;
                if (cmd.at >= urgent) reads_after_urgent++;
              end
              DRAM_PRE, DRAM_PREA: begin
                precharge_at = cmd.at;
                read_before_precharge = last_read;
              end
              DRAM_REF: refresh_at = cmd.at;
              default: ;
            endcase
          end
        end
        streaming = 0;
      end
    join
    drain(3000);

    // figures, then the checks
    if (refresh_at == NEVER) begin
      bench_log::fail($sformatf("%s: no REFpb of bank %0d by cycle %0d, %0d cycles after the one before in %0d (2 x tREFI = %0d), urgent from %0d, last RD16 in %0d",
        who, bank, counted_to, counted_to - base, base, 2 * env.cfg.trefi, urgent, last_read));
      return;
    end
    bench_log::info("refresh", $sformatf("%s: bank %0d urgent from %0d, %0d RD16 from then, last in %0d, refresh precharge in %0d (urgent + %0d), REFpb in %0d, %0d cycles after the one before (2 x tREFI = %0d)",
      who, bank, urgent, reads_after_urgent, read_before_precharge, precharge_at, precharge_at - urgent, refresh_at, refresh_at - base, 2 * env.cfg.trefi));
    if (refresh_at < urgent) begin
      bench_log::fail($sformatf("bench timing: REFpb of bank %0d in %0d, before the bank was urgent in %0d; port 1's row hits did not keep its refresh waiting", bank, refresh_at, urgent));
    end
    if (precharge_at == NEVER || precharge_at > precharge_bound) begin
      bench_log::fail($sformatf("%s: urgent refresh of bank %0d waited behind row hits: urgent from %0d, %0d RD16 of row %0d after that, refresh precharge in %0d, bound %0d (U + 4 + tRTP + 8)",
        who, bank, urgent, reads_after_urgent, row, precharge_at, precharge_bound));
    end
    if (precharge_at != NEVER && refresh_at > precharge_at + env.cfg.trp + 4) begin
      bench_log::fail($sformatf("%s: REFpb of bank %0d in %0d, %0d cycles after its precharge in %0d, bound tRP + 4", who, bank, refresh_at, refresh_at - precharge_at, precharge_at));
    end
    if (refresh_at - base >= 2 * env.cfg.trefi) begin
      bench_log::fail($sformatf("%s: REFpb of bank %0d in %0d, %0d cycles after the one before in %0d, not below 2 x tREFI = %0d",
        who, bank, refresh_at, refresh_at - base, base, 2 * env.cfg.trefi));
    end
  endtask

  // Section Degraded mode: a port dropped in degraded mode with requests
  // queued. Port 0 is HI, and port 1 is throttled to one burst a frame. In
  // degraded mode port 1 writes one beat to each of four blocks in row 20 of
  // banks 5, 6, 9 and 13, and all four get B while the limit lets one WR16
  // out. THROTTLE 0 then drops port 1, and port 0 reads the four blocks.
  // Each HI read waits only for port 1's write of its block: the ACTs tRRD
  // apart, tRCD, the WR16s, tWTR, the RD16s and the read data path take well
  // under 100 cycles, so a frame from the later of the read's AR and the
  // THROTTLE write's cfg_ack bounds its answer, plus tRP + tRFCpb when its
  // bank is refreshed between. Dropped port 1 must issue no command from the
  // boundary at which degraded mode takes effect with it dropped, which is
  // the boundary at which STATUS shows degraded mode again when the
  // THROTTLE write started a new change, and otherwise the first boundary
  // after that write. CTRL[1] must then return the controller to normal
  // mode within 800 cycles.
  task automatic dropped_blocker_step();
    int banks [4] = '{5, 6, 9, 13};
    axi_txn writes [$];
    axi_txn reads [$];
    int from;
    int dropped_at;
    int throttle_request;
    int effect = NEVER;
    int back = NEVER;
    int deadline;
    int queued = 0;
    int answered = 0;
    bit left = 0;
    bit settled = 0;
    bit returned;
    bit [31:0] value;
    fresh_start("mode", "HI reads behind the writes of a port dropped in degraded mode", 12000);
    reg_write(REG_PORT_CLASS, 32'h0000_0201);
    reg_write(REG_THROTTLE, 32'h0000_0100);
    env.judge.set_actions(4'b0000, 4'b0010);
    reg_write(REG_CTRL, 32'h1);
    await_mode(MODE_DEGRADED, from, 2000);
    if (from == NEVER) return;
    env.judge.enter_degraded(from, 4'b0000, 4'b0010);

    // port 1's writes, each answered with B
    foreach (banks[i]) writes.push_back(write_block(1, banks[i], 20, 3 + i, 0));
    foreach (writes[i]) wait_txn(writes[i], 400);

    // End the judge's throttled period first, because it checks every frame
    // against the limit in force when the period ends.
    env.judge.leave_degraded(cycle);
    reg_write(REG_THROTTLE, 32'h0);
    throttle_request = env.regs.t_request;
    dropped_at = env.regs.t_ack;
    foreach (writes[i]) begin
      int column = (writes[i].requests.size() != 0) ? writes[i].requests[0].t_column : NEVER;
      if (column == NEVER || column >= throttle_request) queued++;
    end
    bench_log::info("mode", $sformatf("degraded mode from %0d, port 1's writes answered, THROTTLE 0 from %0d to %0d with %0d of 4 writes queued",
      from, throttle_request, dropped_at, queued));
    if (queued == 0) bench_log::fail("bench timing: every write of port 1 issued before THROTTLE 0");
    foreach (banks[i]) reads.push_back(read_block(0, banks[i], 20, 3 + i));

    // follow STATUS until the reads are settled and the drop is in effect
    deadline = dropped_at + 1500;
    while (!settled && cycle < deadline) begin
      status(value);
      if (value[1:0] != MODE_DEGRADED) left = 1;
      else if (left && effect == NEVER) effect = env.judge.last_boundary(env.regs.t_ack);
      settled = (effect != NEVER) || (!left && cycle > env.judge.next_boundary(dropped_at));
      foreach (reads[i]) begin
        int first = (reads[i].t_accept == NEVER) ? cycle : dram_view::max2(reads[i].t_accept, dropped_at);
        if (!reads[i].done && cycle <= first + 256 + env.cfg.trp + env.cfg.trfcpb) settled = 0;
      end
    end
    if (!left) effect = env.judge.next_boundary(dropped_at);

    // the HI reads
    foreach (reads[i]) begin
      int first = dram_view::max2(reads[i].t_accept, dropped_at);
      int last = reads[i].done ? reads[i].t_done : cycle;
      int bound = first + 256 + refresh_delay(banks[i], first, last);
      int column = (writes[i].requests.size() != 0) ? writes[i].requests[0].t_column : NEVER;
      if (reads[i].done) answered++;
      bench_log::info("mode", $sformatf("HI read of bank %0d row 20 col %0d: AR in %0d, port 1's WR16 %s, %s, bound %0d",
        banks[i], 3 + i, reads[i].t_accept, (column == NEVER) ? "not issued" : $sformatf("in %0d", column),
        reads[i].done ? $sformatf("answered in %0d, %0d cycles after AR", reads[i].t_done, reads[i].t_done - reads[i].t_accept) : $sformatf("not answered by %0d", cycle), bound));
      if (!reads[i].done || reads[i].t_done > bound) begin
        bench_log::fail($sformatf("HI read of bank %0d row 20 col %0d behind dropped port 1's write: AR in %0d, THROTTLE 0 acknowledged in %0d, %s, bound %0d",
          banks[i], 3 + i, reads[i].t_accept, dropped_at, reads[i].done ? $sformatf("answered in %0d", reads[i].t_done) : $sformatf("not answered by %0d", cycle), bound));
      end
    end
    if (effect == NEVER) begin
      bench_log::fail($sformatf("STATUS left degraded mode after THROTTLE 0 (acknowledged in %0d) and did not show it again by %0d", dropped_at, cycle));
    end else begin
      string how = left ? "STATUS showed a new change" : "STATUS stayed degraded";
      bench_log::info("mode", $sformatf("degraded mode with port 1 dropped from the boundary at %0d (%s)", effect, how));
      if (left) env.judge.enter_degraded(effect, 4'b0000, 4'b0010);
      sync_to(effect + 256);
    end

    // return to normal mode
    reg_write(REG_CTRL, 32'h2);
    deadline = cycle + 800;
    while (back == NEVER && cycle < deadline) begin
      status(value);
      if (value[1:0] == MODE_NORMAL) back = env.judge.last_boundary(env.regs.t_ack);
    end
    if (back == NEVER) begin
      bench_log::fail($sformatf("STATUS 0x%08h in cycle %0d, 800 cycles after CTRL[1]: the return to normal mode did not complete, %0d of 4 HI reads answered",
        value, cycle, answered));
    end else begin
      bench_log::info("mode", $sformatf("normal mode from the boundary at %0d", back));
      if (left && effect != NEVER) env.judge.leave_degraded(back);
    end

    // no command of dropped port 1 while degraded mode was in effect
    returned = back != NEVER;
    if (!returned) back = cycle;
    if (effect != NEVER) begin
      foreach (writes[i]) begin
        judge_request request;
        if (writes[i].requests.size() == 0) continue;
        request = writes[i].requests[0];
        if (request.t_first_cmd != NEVER && request.t_first_cmd >= effect && request.t_first_cmd < back) begin
          bench_log::fail($sformatf("dropped port 1: first command of its write of bank %0d row 20 in %0d, in degraded mode from %0d to %0d",
            banks[i], request.t_first_cmd, effect, back));
        end else if (request.t_column != NEVER && request.t_column >= effect && request.t_column < back) begin
          bench_log::fail($sformatf("dropped port 1: WR16 of its write of bank %0d row 20 in %0d, in degraded mode from %0d to %0d",
            banks[i], request.t_column, effect, back));
        end
      end
    end
    if (returned) drain(3000);
  endtask

  // Lanes that keep a number of transfers offered on AR or AW and not yet
  // accepted, one transfer after another through the columns of a row, and
  // on through the next rows with next_rows. Every transfer is kept in
  // lane_txns, and lanes_off stops them.
  task automatic waiting_lane(int port, bit write, int bank, int row, int beats, bit next_rows, int waiting);
    int blocks = (beats + 1) / 2;
    int n = 0;
    while (lane_on[port]) begin
      forever begin
        int offered = write ? env.port[port].aw_queue.size() + int'(env.port[port].aw_active)
                            : env.port[port].ar_queue.size() + int'(env.port[port].ar_active);
        int first = blocks * n;
        int target_row = next_rows ? row + first / 64 : row;
        if (offered >= waiting) break;
        if (write) lane_txns.push_back(write_block(port, bank, target_row, first % 64, beats - 1));
        else lane_txns.push_back(read_block(port, bank, target_row, first % 64, beats - 1));
        n++;
      end
      @(posedge core_clk);
      #0.1;
    end
  endtask

  task automatic waiting_lane_start(int port, bit write, int bank, int row, int beats, bit next_rows, int waiting);
    lane_on[port] = 1;
    fork
      waiting_lane(port, write, bank, row, beats, next_rows, waiting);
    join_none
  endtask

  // every DFI command while command_log_on is set, since the history of
  // the DRAM model keeps only the last 512
  bit command_log_on = 0;
  dram_cmd_t command_log [$];

  task automatic command_logger();
    int seen = 0;
    foreach (env.dram.command_count[k]) seen += env.dram.command_count[k];
    while (command_log_on) begin
      int total = 0;
      @(posedge core_clk);
      #0.2;
      foreach (env.dram.command_count[k]) total += env.dram.command_count[k];
      for (int i = env.dram.history.size() - (total - seen); i < env.dram.history.size(); i++) command_log.push_back(env.dram.history[i]);
      seen = total;
    end
  endtask

  task automatic command_log_start();
    command_log.delete();
    command_log_on = 1;
    fork
      command_logger();
    join_none
  endtask

  // REFpb of the banks in the mask on the pins in cycles first to last
  function automatic int refreshes_between(bit [BANKS-1:0] banks, int first, int last);
    int count = 0;
    foreach (command_log[i]) begin
      dram_cmd_t cmd = command_log[i];
      if (cmd.kind == DRAM_REF && banks[cmd.bank] && cmd.at >= first && cmd.at <= last) count++;
    end
    return count;
  endfunction

  // Section Arbitration: aged requests go oldest first whatever their next
  // command, and an aged request keeps its bank. Ports 1, 2 and 3 read row 1
  // of bank 9 in 512-byte bursts, three bursts waiting on AR each, so that
  // their row hits pass the age cap and claim the bank as well. Port 0 then
  // reads row 2 of the bank, and its read may wait only for the claims older
  // than it. Once it is surely aged and its claim is gathered (18 cycles),
  // and the last row hit that may be older than it is on the pins, it needs
  // tRTP, its PREpb, tRP, the ACT and tRCD. Four command times of slack cover
  // the pipeline. A refresh of the bank between adds tRP and tRFCpb, and the
  // ACT, tRCD and tRTP of the row hits once more. In degraded mode every port
  // is HI without reserved slots, and the same holds among the HI claims.
  task automatic aged_among_aged_row_hits_step(bit degraded, int rounds);
    string tag = "latency";
    string who = "LO port 0";
    string what = "aged reads of another row among aged row hits of three ports";
    int entries = (CREDIT_MAX < SCHED_PORT_ENTRIES) ? CREDIT_MAX : SCHED_PORT_ENTRIES;
    bit stopped = 0;
    if (degraded) begin
      tag = "mode";
      who = "HI port 0 in degraded mode";
      what = {what, ", every port HI, degraded mode"};
    end
    fresh_start(tag, what, 8000 + 6000 * rounds);
    command_log_start();
    if (degraded) begin
      int from;
      reg_write(REG_PORT_CLASS, 32'h0101_0101);
      env.judge.set_actions(4'b0000, 4'b0000);
      reg_write(REG_CTRL, 32'h1);
      await_mode(MODE_DEGRADED, from);
      if (from == NEVER) return;
      env.judge.enter_degraded(from, 4'b0000, 4'b0000);
      bench_log::info(tag, $sformatf("degraded mode from %0d", from));
    end
    for (int p = 1; p < NUM_PORTS; p++) waiting_lane_start(p, 0, 9, 1, 16, 0, 3);
    wait_cycles(500);

    // one read of row 2 a round, the row hits streaming throughout
    for (int round = 0; round < rounds && !stopped; round++) begin
      axi_txn txn = read_block(0, 9, 2, 5 + round);
      judge_request request;
      int older = 0;
      int older_last = NEVER;
      int queued_last = NEVER;
      int done_at;
      int bound;
      int waited;
      int hits = 0;
      int hits_young = 0;
      int precharge = NEVER;
      int report_at;
      string so_far = "";
      while (txn.requests.size() == 0 || txn.requests[0].t_avail == FOREVER) @(posedge core_clk);
      request = txn.requests[0];
      bench_log::info(tag, $sformatf("%s: read of bank 9 row 2 col %0d accepted in %0d, queued by %0d", who, 5 + round, txn.t_accept, request.t_avail));

      // keep the row hits coming until the read's RD16, for at most 4000 cycles
      report_at = cycle + 1000;
      while (request.t_column == NEVER && cycle < request.t_avail + 4000) begin
        @(posedge core_clk);
        if (cycle >= report_at) begin
          progress(tag);
          report_at += 1000;
        end
      end
      done_at = (request.t_column == NEVER) ? cycle : request.t_column;
      if (request.t_column == NEVER) begin
        lanes_off();
        stopped = 1;
      end
      wait_txn(txn, 3000);

      // The row hits older than the read went after it was queued. They are
      // those that the judge cannot place after it, and at most the queue
      // entries of ports 1 to 3, which go oldest first.
      foreach (lane_txns[i]) foreach (lane_txns[i].requests[k]) begin
        judge_request hit = lane_txns[i].requests[k];
        if (hit.t_arrive_first > request.t_avail || hit.t_column == NEVER || hit.t_column < request.t_avail) continue;
        older++;
        older_last = dram_view::max2(older_last, hit.t_column);
      end
      begin
        int row_hits = 0;
        foreach (command_log[i]) begin
          dram_cmd_t cmd = command_log[i];
          if (cmd.bank != 9 || cmd.kind != DRAM_RD || cmd.at < request.t_avail || cmd.at == request.t_column) continue;
          row_hits++;
          if (row_hits == (NUM_PORTS - 1) * entries) queued_last = cmd.at;
        end
      end
      if (queued_last != NEVER && (older_last == NEVER || queued_last < older_last)) older_last = queued_last;
      foreach (command_log[i]) begin
        dram_cmd_t cmd = command_log[i];
        if (cmd.bank != 9 || cmd.at < request.t_avail || cmd.at >= done_at) continue;
        if (cmd.kind == DRAM_RD) hits++;
        if (cmd.kind == DRAM_RD && cmd.at < request.t_avail + AGED_PIN_CYCLES) hits_young++;
        if (cmd.kind == DRAM_PRE && precharge == NEVER) precharge = cmd.at;
      end
      bound = dram_view::max2(request.t_avail + AGED_PIN_CYCLES + 18, older_last) + env.cfg.trtp + env.cfg.trp + 1 + env.cfg.trcd + 8;
      if (refreshes_between(16'h0200, request.t_avail - env.cfg.trfcpb, done_at) != 0) begin
        bound += env.cfg.trp + env.cfg.trfcpb + 1 + env.cfg.trcd + env.cfg.trtp;
      end
      waited = (txn.done ? txn.t_done : cycle) - txn.t_accept;
      if (!txn.done) so_far = " so far";
      bench_log::info(tag, $sformatf("%s: read of bank 9 row 2 queued by %0d, %0d row hits possibly older (last older RD16 by %0d), %0d RD16 of bank 9 while it waited, first PREpb %0d, RD16 %0d, bound %0d, R %s, %0d cycles from AR to R",
        who, request.t_avail, older, older_last, hits, precharge, request.t_column, bound, txn.done ? $sformatf("in %0d", txn.t_done) : "not yet", waited));
      $display("FIGURE aged_row_miss_wait_cycles %0d", waited);
      if (hits_young < 8) bench_log::fail($sformatf("bench timing: %0d RD16 of bank 9 from %0d before port 0's read was aged, fewer than 8", hits_young, request.t_avail));
      if (request.t_column == NEVER || request.t_column > bound) begin
        bench_log::fail($sformatf("%s: aged read of bank 9 row 2 behind aged row hits of ports 1 to 3 to row 1, queued by %0d, RD16 %s, bound %0d, %0d cycles from AR to R%s",
          who, request.t_avail, (request.t_column == NEVER) ? $sformatf("not issued by %0d", done_at) : $sformatf("in %0d", request.t_column), bound, waited, so_far));
      end
      if (!stopped) wait_cycles(300 + 97 * round);
    end
    lanes_off();
    command_log_on = 0;
    drain(4000);
    if (degraded) leave_degraded(tag);
  endtask

  // A request in the queue since arrival cycle a has waited three age caps
  // when its command selected for pin cycle u has u - a + 1 > 192.
  localparam int LATE_PIN_CYCLES = 3 * (AGED_PIN_CYCLES - 1) + 1;

  // Section Arbitration: while aged requests of both directions wait, the bus
  // takes the direction of the oldest of them that has waited three age caps.
  // Port 3 moves one beat at a time on bank 0, row after row through its 64
  // columns, with three transfers waiting on AR or AW, and ports 0, 1 and 2
  // move one beat at a time in the other direction on banks 1, 2 and 3 in the
  // same way. With write set, port 3 writes among reads, which FR-FCFS
  // favours, and otherwise it reads among writes. The queue stays full, so
  // the requests pass the age cap before their columns.
  //
  // A request of port 3 waits from its queue write to its column at most as
  // follows. It can set the direction once it has waited three age caps, and
  // that direction is judged two cycles late. The requests older than it are
  // at most the other queue entries, each a column at tCCD_L, since the four
  // banks share one bank group. Each bank of the other direction changes row
  // at most once among them, with tWR or tRTP, tRP, the ACT, tRCD and one
  // younger column in between, and bank 0 at most once, which can cost one
  // more turnaround each way before the last turnaround to port 3's
  // direction. Four command times of slack cover the pipeline, and each
  // REFpb of banks 0 to 3 between adds tWR, tRP, tRFCpb, the ACT and tRCD.
  // The port serves its transfers in order and queues the next before the
  // previous one is answered, so the gaps between answers are bounded by
  // that wait and, for reads, the data path. A transfer accepted on AR or AW
  // has at most 15 of its port ahead of it, 6 of them queued at a time, so
  // its column comes within three such waits and two credit loops, counting
  // each refresh three times. A write counts as answered at its WR16, since
  // its B goes before the data leaves for the DRAM.
  task automatic aged_among_aged_other_direction_step(bit write, int window);
    string own = write ? "write" : "read";
    string column_name = write ? "WR16" : "RD16";
    int entries = (CREDIT_MAX < SCHED_PORT_ENTRIES) ? CREDIT_MAX : SCHED_PORT_ENTRIES;
    int refresh_cost = env.cfg.twr + env.cfg.trp + env.cfg.trfcpb + 1 + env.cfg.trcd;
    int data_path = write ? 0 : env.cfg.rddata_en + env.dram.return_latency + 1 + READ_DATA_BOUND;
    int own_turn = write ? env.cfg.trtw : env.cfg.twtr;
    int other_turn = write ? env.cfg.twtr : env.cfg.trtw;
    int own_close = write ? env.cfg.twr : env.cfg.trtp;
    int other_close = write ? env.cfg.trtp : env.cfg.twr;
    int wait_bound;
    int start;
    int stop;
    axi_txn transfers [$];
    int answered_in_window = 0;
    int aged_reads = 0;
    int aged_writes = 0;
    int longest_wait = 0;
    int longest_queue_wait = 0;
    int longest_gap = 0;
    int gap_end = NEVER;
    int misses = 0;
    fresh_start("hazard", write ? "LO writes of one port among LO reads of three ports, all past the age cap"
                                : "LO reads of one port among LO writes of three ports, all past the age cap", 16000);
    command_log_start();
    wait_bound = LATE_PIN_CYCLES + 2 + (NUM_PORTS * entries - 1) * env.cfg.tccd_l
      + 3 * (other_close + env.cfg.trp + 1 + env.cfg.trcd + env.cfg.tccd_l)
      + own_close + env.cfg.trp + 1 + env.cfg.trcd + 2 * own_turn + other_turn + 8;
    bench_log::info("hazard", $sformatf("bounds: queue write to %s %0d, answer gap %0d, %s to answer %0d cycles, %0d more for each REFpb of banks 0 to 3",
      column_name, wait_bound, wait_bound + data_path, write ? "AW" : "AR", QUEUE_DELAY + 3 * wait_bound + 16 + data_path, refresh_cost));
    waiting_lane_start(3, write, 0, 1, 1, 1, 3);
    for (int p = 0; p < 3; p++) waiting_lane_start(p, !write, p + 1, 1, 1, 1, 3);
    start = cycle;
    stop = start + window;
    while (cycle < stop) begin
      wait_cycles(1000);
      progress("hazard");
    end
    lanes_off();
    drain(8000);
    command_log_on = 0;

    // the requests past the age cap at their columns
    foreach (lane_txns[i]) begin
      axi_txn txn = lane_txns[i];
      if (txn.t_accept == NEVER) continue;
      if (txn.port == 3) transfers.push_back(txn);
      foreach (txn.requests[k]) begin
        judge_request r = txn.requests[k];
        if (r.t_column == NEVER || r.t_avail == FOREVER || r.t_column < r.t_avail + AGED_PIN_CYCLES || r.t_column > stop) continue;
        if (r.write) aged_writes++;
        else aged_reads++;
      end
    end

    // each transfer of port 3 against the bounds, in AR or AW order
    foreach (transfers[i]) begin
      axi_txn txn = transfers[i];
      int answered = answer_cycle(txn);
      int waited;
      int bound;
      if (answered != NEVER && answered >= start && answered <= stop) answered_in_window++;
      if (answered == NEVER) answered = cycle;
      waited = answered - txn.t_accept;
      bound = QUEUE_DELAY + 3 * wait_bound + 16 + data_path + 3 * refresh_cost * refreshes_between(16'h000F, txn.t_accept, answered);
      if (waited > longest_wait) longest_wait = waited;
      if (waited > bound) begin
        misses++;
        if (misses <= 3) bench_log::fail($sformatf("LO port 3: %s of bank 0 %s accepted in %0d, answered %s, %0d cycles, bound %0d",
          own, txn.text(), txn.t_accept, (answer_cycle(txn) == NEVER) ? "never" : $sformatf("in %0d", answered), waited, bound));
      end
      if (txn.requests.size() != 0 && txn.requests[0].t_avail != FOREVER) begin
        judge_request r = txn.requests[0];
        int column = (r.t_column == NEVER) ? cycle : r.t_column;
        int queue_bound = wait_bound + refresh_cost * refreshes_between(16'h000F, r.t_arrive_first, column);
        if (column - r.t_avail > longest_queue_wait) longest_queue_wait = column - r.t_avail;
        if (column - r.t_avail > queue_bound) begin
          misses++;
          if (misses <= 3) bench_log::fail($sformatf("LO port 3: %s of bank 0 row %0d col %0d queued by %0d, %s %s, %0d cycles, bound %0d",
            own, r.row, r.col, r.t_avail, column_name, (r.t_column == NEVER) ? "never" : $sformatf("in %0d", r.t_column), column - r.t_avail, queue_bound));
        end
      end
      if (i != 0) begin
        int previous = answer_cycle(transfers[i - 1]);
        int from;
        int gap_bound;
        if (previous == NEVER) previous = cycle;
        from = previous;
        if (txn.requests.size() != 0 && txn.requests[0].t_arrive_first != FOREVER && txn.requests[0].t_arrive_first < from) from = txn.requests[0].t_arrive_first;
        gap_bound = wait_bound + data_path + refresh_cost * refreshes_between(16'h000F, from, answered);
        if (answered - previous > longest_gap) begin
          longest_gap = answered - previous;
          gap_end = answered;
        end
        if (answered - previous > gap_bound) begin
          misses++;
          if (misses <= 3) bench_log::fail($sformatf("LO port 3: no %s answered from %0d to %0d, %0d cycles, bound %0d", own, previous, answered, answered - previous, gap_bound));
        end
      end
    end
    bench_log::info("hazard", $sformatf("%0d %ss of port 3 answered from %0d to %0d, %0d reads and %0d writes aged at their columns; longest %s to answer %0d, queue write to %s %0d, answer gap %0d cycles (to %0d)",
      answered_in_window, own, start, stop, aged_reads, aged_writes, write ? "AW" : "AR", longest_wait, column_name, longest_queue_wait, longest_gap, gap_end));
    $display("FIGURE aged_%s_wait_cycles %0d", own, longest_wait);
    $display("FIGURE aged_%s_gap_cycles %0d", own, longest_gap);
    if (misses > 3) bench_log::fail($sformatf("LO port 3: %0d bound violations in all", misses));
    if (aged_reads < 10 || aged_writes < 10) bench_log::fail($sformatf("bench timing: %0d reads and %0d writes aged at their columns, fewer than 10", aged_reads, aged_writes));

    // go on from the drained queue with one lone write at a time
    if (write) lone_late_writes_step();
  endtask

  // Section Arbitration, continued: the oldest of the requests that have
  // waited three age caps sets the direction, whichever queue entry holds
  // it. A lone LO write waits among LO reads past the age cap, with no other
  // write queued, so no younger write can turn the bus for it. Three ports
  // read banks 0 to 3 through one row, three reads waiting on AR, and the
  // fourth port sends the write to bank 4 with 0 to 5 of its own reads
  // queued ahead of it. A port's requests take its lowest free entries, so
  // each port in turn puts the write into each of its six entries, 24 writes
  // in all. tCCD_L is 8 for this part, so the reads pass the age cap before
  // their columns and still follow each other closer than tRTW.
  //
  // Once the write has waited 192 cycles and the reads that may be older
  // than it have their RD16, the bus turns to it: that cycle two later for
  // the late judgement, one more RD16 at tCCD_L, tRTW and four command
  // times of slack, plus tRP, tRFCpb, the ACT and tRCD for each REFpb of
  // bank 4 between. Each write must also wait past the point where it could
  // be late, with a younger read past the age cap still queued at its WR16,
  // or the sample does not test the rule.
  localparam int LONE_WRITE_BANK = 4;
  localparam int LONE_WRITE_ROW = 3100;
  localparam int LONE_READ_ROW = 60;

  task automatic lone_late_writes_step();
    int entries = (CREDIT_MAX < SCHED_PORT_ENTRIES) ? CREDIT_MAX : SCHED_PORT_ENTRIES;
    int refresh_cost = env.cfg.trp + env.cfg.trfcpb + 1 + env.cfg.trcd;
    int tccd_l;
    int limit;
    int column [NUM_PORTS] = '{default: 0};
    axi_txn written [$];
    axi_txn placed [$];
    int written_port [$];
    int written_ahead [$];
    int placed_first [$];
    int misses = 0;
    int untested = 0;
    int longest_turn = 0;
    int least_margin = FOREVER;
    bench_log::info("hazard", "a lone LO write among LO reads past the age cap, in each queue entry of each port");
    cycle_limit = cycle + 12000;
    settle();
    reg_write(REG_TIMING2, 32'h0C13_0802);
    tccd_l = env.cfg.tccd_l;
    limit = LATE_PIN_CYCLES + NUM_PORTS * entries * tccd_l + 2 * refresh_cost;
    lane_txns.delete();
    command_log_start();
    for (int q = 1; q < NUM_PORTS; q++) waiting_lane_start(q, 0, q, LONE_READ_ROW, 1, 0, 3);
    wait_cycles(300);

    for (int p = 0; p < NUM_PORTS; p++) begin
      int deadline = cycle + 2000;

      // stop the port's reads and wait until they are answered
      lane_on[p] = 0;
      while (env.port[p].outstanding() != 0 && cycle < deadline) @(posedge core_clk);
      if (env.port[p].outstanding() != 0) bench_log::fail($sformatf("port %0d: reads still outstanding in %0d", p, cycle));

      for (int ahead = 0; ahead < entries; ahead++) begin
        axi_txn reads [$];
        axi_txn txn;
        bit queued = 0;

        // stop the next port's reads in time for its turn
        if (ahead == entries - 2 && p + 1 < NUM_PORTS) lane_on[p + 1] = 0;

        // queue the reads ahead, then the write
        for (int n = 0; n < ahead; n++) reads.push_back(read_block(p, p, LONE_READ_ROW, column[p]++ % 64, 0));
        deadline = cycle + 300;
        while (!queued && cycle < deadline) begin
          queued = 1;
          foreach (reads[n]) if (reads[n].requests.size() == 0 || reads[n].requests[0].t_avail == FOREVER) queued = 0;
          if (!queued) @(posedge core_clk);
        end
        if (!queued) bench_log::fail($sformatf("bench timing: port %0d's %0d reads ahead not queued by %0d", p, ahead, cycle));
        txn = write_block(p, LONE_WRITE_BANK, LONE_WRITE_ROW, written.size(), 0);
        while ((txn.requests.size() == 0 || txn.requests[0].t_avail == FOREVER) && cycle < deadline) @(posedge core_clk);
        if (txn.requests.size() == 0 || txn.requests[0].t_avail == FOREVER) begin
          bench_log::fail($sformatf("port %0d: write %s not queued by %0d", p, txn.text(), cycle));
          continue;
        end
        placed_first.push_back(placed.size());
        foreach (reads[n]) placed.push_back(reads[n]);
        written.push_back(txn);
        written_port.push_back(p);
        written_ahead.push_back(ahead);

        // wait for its WR16
        deadline = txn.requests[0].t_avail + limit;
        while (txn.requests[0].t_column == NEVER && cycle < deadline) @(posedge core_clk);
        if (txn.requests[0].t_column == NEVER) begin
          misses++;
          bench_log::fail($sformatf("LO port %0d: lone write of bank %0d with %0d reads of its port ahead, queued by %0d, no WR16 by %0d",
            p, LONE_WRITE_BANK, ahead, txn.requests[0].t_avail, cycle));
        end
      end
      waiting_lane_start(p, 0, p, LONE_READ_ROW, 1, 0, 3);
    end
    lanes_off();
    drain(4000);
    settle();
    command_log_on = 0;

    // each write against the turn of the bus
    foreach (written[k]) begin
      judge_request w = written[k].requests[0];
      int late = w.t_avail + LATE_PIN_CYCLES;
      int older_last = NEVER;
      int turn;
      int bound;
      bit younger_aged = 0;
      string ahead_text = $sformatf("port %0d with %0d reads ahead", written_port[k], written_ahead[k]);
      if (w.t_column == NEVER) continue;

      // reads that may be older than the write, and younger ones past the age cap
      foreach (lane_txns[i]) begin
        if (lane_txns[i].requests.size() == 0) continue;
        begin
          judge_request r = lane_txns[i].requests[0];
          if (r.t_column == NEVER || r.t_avail == FOREVER) continue;
          if (r.t_arrive_first <= w.t_avail) older_last = dram_view::max2(older_last, r.t_column);
          else if (r.t_avail + AGED_PIN_CYCLES <= w.t_column && r.t_column > w.t_column) younger_aged = 1;
        end
      end
      foreach (placed[i]) begin
        judge_request r;
        if (placed[i].requests.size() == 0) continue;
        r = placed[i].requests[0];
        if (r.t_column == NEVER) continue;
        if (r.t_arrive_first <= w.t_avail) older_last = dram_view::max2(older_last, r.t_column);
      end
      turn = dram_view::max2(late + 2, older_last);
      bound = turn + tccd_l + env.cfg.trtw + 8 + refresh_cost * refreshes_between(16'h0010, w.t_arrive_first, w.t_column);
      if (w.t_column - turn > longest_turn) longest_turn = w.t_column - turn;
      if (bound - w.t_column < least_margin) least_margin = bound - w.t_column;
      bench_log::info("hazard", $sformatf("lone write %0d, %s: queued by %0d, late by %0d, last RD16 that may be older %0d, WR16 %0d, bound %0d",
        k, ahead_text, w.t_avail, late, older_last, w.t_column, bound));
      if (w.t_column > bound) begin
        misses++;
        bench_log::fail($sformatf("LO port %0d: lone write of bank %0d row %0d col %0d with %0d reads of its port ahead, queued by %0d, late by %0d, last RD16 that may be older in %0d, WR16 in %0d, bound %0d",
          written_port[k], LONE_WRITE_BANK, w.row, w.col, written_ahead[k], w.t_avail, late, older_last, w.t_column, bound));
      end
      if (w.t_column < w.t_arrive_first + LATE_PIN_CYCLES || !younger_aged) begin
        untested++;
        bench_log::fail($sformatf("bench timing: lone write %0d, %s, WR16 in %0d %s", k, ahead_text, w.t_column,
          !younger_aged ? "with no younger read past the age cap waiting" : "before it could have waited 192 cycles"));
      end
    end

    // the reads ahead of each write were still queued when it arrived
    foreach (written[k]) begin
      judge_request w = written[k].requests[0];
      for (int i = placed_first[k]; i < placed_first[k] + written_ahead[k]; i++) begin
        judge_request r;
        if (placed[i].requests.size() == 0) continue;
        r = placed[i].requests[0];
        if (r.t_column != NEVER && r.t_column <= w.t_avail + 8) begin
          untested++;
          bench_log::fail($sformatf("bench timing: port %0d's read of bank %0d col %0d, ahead of lone write %0d, had its RD16 in %0d, before the write was surely queued (%0d)",
            r.port, r.bank, r.col, k, r.t_column, w.t_avail));
        end
      end
    end
    bench_log::info("hazard", $sformatf("%0d lone writes, %0d over their bound, %0d not testing the rule; longest from the turn to WR16 %0d cycles, least margin %0d",
      written.size(), misses, untested, longest_turn, least_margin));
    if (written.size() != NUM_PORTS * entries) bench_log::fail($sformatf("bench timing: %0d lone writes, not %0d", written.size(), NUM_PORTS * entries));
    reg_write(REG_TIMING2, 32'h0C13_0402);
  endtask

  // R of a read, or the last WR16 of a write, NEVER while not answered
  function automatic int answer_cycle(axi_txn txn);
    int last = NEVER;
    if (!txn.write) return txn.done ? txn.t_done : NEVER;
    if (txn.requests.size() == 0) return NEVER;
    foreach (txn.requests[k]) begin
      if (txn.requests[k].t_column == NEVER) return NEVER;
      if (last == NEVER || txn.requests[k].t_column > last) last = txn.requests[k].t_column;
    end
    return last;
  endfunction
