// DFI PHY and LPDDR5 model

class dram_model;
  virtual dfi_bus_if vif;
  bench_config cfg;
  dram_view view;

  // DRAM contents, one 64-byte block an entry
  bit [511:0] memory [block_t];

  // ACT1 waiting for its ACT2
  bit act_open = 0;
  int act_bank = 0;
  int act_row_high = 0;
  int act_time = 0;

  // write beats due on the data path
  typedef struct {
    int     due;
    block_t key;
    bit     beat;
  } write_beat_t;
  write_beat_t write_due [$];

  // rddata_en cycles due, with the block data read at RD16
  typedef struct {
    int                  due;
    bit [AXI_DATA_W-1:0] data;
    bit                  stray;
  } read_beat_t;
  read_beat_t enable_due [$];
  read_beat_t return_due [$];
  int return_latency = 4;

  // decoded commands for the judge; ACT is posted at ACT2 with its ACT1 time
  dram_cmd_t posted [$];
  dram_cmd_t history [$];
  int last_cmd_time = 0;

  // reset, initialisation and frame start
  bit reset_seen = 0;
  bit init_running = 0;
  int init_done_at = 0;
  int init_cycles = 16;
  bit init_complete = 0;
  bit init_seen_high = 0;
  int init_first = 0;
  int frame_start = 0;
  bit ready = 0;

  // refresh gap per bank
  int refresh_base [BANKS] = '{default: 0};

  // controller update
  bit ctrl_req_last = 0;
  bit ctrl_ack_last = 0;
  bit ctrl_open = 0;
  int ctrl_first = 0;
  bit phy_open = 0;
  int quiet_until = 0;
  bit ctrl_ack = 0;
  int ctrl_ack_at = 0;
  int ctrl_ack_rise = 0;
  int ctrl_done_at = 0;
  int ctrl_req_rise = 0;
  int ctrl_update_cycles = 24;
  int ctrl_updates = 0;
  int ctrl_last_rise = 0;
  int ctrlupd_changed_at = NEVER;
  int data_busy_at = NEVER;
  int last_read_valid = NEVER;
  int last_write_enable = NEVER;
  int last_phy_busy = NEVER;
  int ctrl_rise_checked = 0;
  int ctrl_rise_skipped_phy = 0;
  int ctrl_rise_skipped_write = 0;

  // PHY update
  bit phy_req = 0;
  bit phy_req_pin_last = 0;
  bit phy_late_reported = 0;
  int phy_withdraw_after = 0;
  int phy_withdraw_at = 0;
  int phy_withdrawn = 0;
  int phy_req_rise = 0;
  int phy_hold_cycles = 0;
  int phy_release_at = 0;
  bit phy_ack_last = 0;
  int phy_ack_rise = 0;
  int phy_req_fall = 0;
  int phy_updates = 0;

  // PHY request whose acknowledge cycle A is predicted from the data in
  // flight once the last column command is on the pins; it is either held and
  // its acknowledge checked at A, or withdrawn in cycle A - 1
  bit phy_predict = 0;
  bit phy_predict_withdraw = 0;
  int phy_ack_expected = NEVER;
  int phy_withdrawn_fall = NEVER;
  int phy_withdrawn_last = NEVER;
  int phy_acks_checked = 0;

  // due cycle D of a controller update near a predicted PHY request, and a
  // request that waits for the controller handshake before A is known
  int phy_ctrl_due = NEVER;
  bit phy_after_ctrl = 0;

  // update windows at the pins, for the slot judge and the latency meter
  typedef struct {
    int first;
    int last;
  } window_t;
  window_t update_windows [$];

  function int last_window_end();
    return (update_windows.size() == 0) ? NEVER : update_windows[update_windows.size() - 1].last;
  endfunction
  bit update_quiet = 0;

  // trace of one block and of a range of cycles
  int trace_from = FOREVER;
  int trace_to = NEVER;
  bit trace_on = 0;
  block_t trace_key;

  // stray read beats: injected, or returns that outlive a DRAM reset
  int stray_beat_at = 0;
  bit returns_survive_reset = 0;
  read_beat_t survivors [$];
  bit driving_stray = 0;
  int stray_beats = 0;

  // data path figures
  int data_cycles = 0;
  int count_from = 0;
  int count_to = 0;
  int command_count [6] = '{default: 0};
  int first_valid_time = 0;
  int read_returns = 0;
  int return_times [$];

  function new(virtual dfi_bus_if vif, bench_config cfg);
    this.vif = vif;
    this.cfg = cfg;
    view = new();
    stray_beat_at = NEVER;
    count_from = FOREVER;
    count_to = FOREVER;
    reset_state();
  endfunction

  function void reset_state();
    if (returns_survive_reset) begin
      foreach (return_due[i]) begin
        read_beat_t beat = return_due[i];
        beat.stray = 1;
        survivors.push_back(beat);
      end
    end
    memory.delete();
    view.clear();
    act_open = 0;
    write_due.delete();
    enable_due.delete();
    return_due.delete();
    init_running = 0;
    init_complete = 0;
    init_seen_high = 0;
    init_first = NEVER;
    frame_start = FOREVER;
    ready = 0;
    ctrl_req_last = 0;
    ctrl_ack_last = 0;
    ctrl_open = 0;
    phy_open = 0;
    ctrl_ack = 0;
    ctrl_ack_at = FOREVER;
    ctrl_done_at = FOREVER;
    ctrl_ack_rise = NEVER;
    ctrl_req_rise = NEVER;
    ctrl_last_rise = NEVER;
    phy_req = 0;
    phy_req_pin_last = 0;
    phy_req_rise = FOREVER;
    phy_withdraw_after = 0;
    phy_withdraw_at = FOREVER;
    phy_ack_last = 0;
    phy_release_at = FOREVER;
    phy_predict = 0;
    phy_ack_expected = NEVER;
    phy_ctrl_due = NEVER;
    phy_after_ctrl = 0;
    update_quiet = 0;
    quiet_until = NEVER;
    last_read_valid = NEVER;
    last_write_enable = NEVER;
    last_phy_busy = NEVER;
    last_cmd_time = NEVER;
  endfunction

  function bit [AXI_DATA_W-1:0] read_beat(block_t key, bit beat);
    if (memory.exists(key)) return memory[key][256*beat +: 256];
    return init_pattern(key, beat);
  endfunction

  function bit reads_in_flight();
    return enable_due.size() != 0 || return_due.size() != 0;
  endfunction

  function int beats_due();
    return enable_due.size() + return_due.size();
  endfunction

  function bit read_due_after(int t);
    return enable_due.size() != 0 && enable_due[0].due > t;
  endfunction

  function bit writes_in_flight();
    return write_due.size() != 0;
  endfunction

  function bit in_update(int t);
    foreach (update_windows[i]) begin
      if (t >= update_windows[i].first && t <= update_windows[i].last) return 1;
    end
    return ctrl_open || phy_open;
  endfunction

  // an update window that overlaps [first, last] at the pins
  function bit update_overlaps(int first, int last);
    foreach (update_windows[i]) begin
      if (update_windows[i].first <= last && update_windows[i].last >= first) return 1;
    end
    if (ctrl_open && ctrl_first <= last) return 1;
    if (phy_open && phy_req_rise + 5 <= last) return 1;
    return 0;
  endfunction

  // a request with withdraw set falls that many cycles after it is first sampled, unless acknowledged
  function void start_phy_update(int hold, int withdraw = 0);
    if (phy_req) return;
    phy_hold_cycles = hold;
    phy_withdraw_after = withdraw;
    phy_withdraw_at = FOREVER;
    phy_req = 1;
    phy_open = 1;
    phy_req_rise = FOREVER;
    phy_late_reported = 0;
    phy_release_at = FOREVER;
    phy_predict = 0;
    phy_ack_expected = NEVER;
    phy_after_ctrl = 0;
  endfunction

  // a request whose acknowledge is expected in cycle A, held or withdrawn in A - 1
  function void start_phy_predicted(int hold, bit withdraw);
    if (phy_req) return;
    start_phy_update(hold);
    phy_predict = 1;
    phy_predict_withdraw = withdraw;
  endfunction

  // A of section Updates: the latest of P + 7, R + 3 and W + 4, with R and W
  // the last read valid and write enable cycles, past or still due. A request
  // with P from D - 5 to D - 1 meets the controller update's hold and is
  // served first, in the latest of P + 2, D + 1, R + 3 and W + 4.
  function int predicted_ack(int p);
    int last_read = last_read_valid;
    int last_write = last_write_enable;
    int data_end;
    foreach (enable_due[i]) last_read = dram_view::max2(last_read, enable_due[i].due + return_latency);
    foreach (return_due[i]) last_read = dram_view::max2(last_read, return_due[i].due);
    foreach (write_due[i]) last_write = dram_view::max2(last_write, write_due[i].due);
    data_end = dram_view::max2(last_read + 3, last_write + 4);
    if (phy_meets_ctrl_hold(p)) return dram_view::max2(dram_view::max2(p + 2, phy_ctrl_due + 1), data_end);
    return dram_view::max2(p + 7, data_end);
  endfunction

  function bit phy_meets_ctrl_hold(int p);
    return phy_ctrl_due != NEVER && p >= phy_ctrl_due - 5 && p < phy_ctrl_due;
  endfunction

  // note A once known and withdraw the request after the sample of A - 2
  function void phy_set_expected(int ack_cycle);
    phy_ack_expected = ack_cycle;
    if (phy_predict_withdraw) begin
      phy_withdraw_at = phy_ack_expected - 2;
      bench_log::info("dfi", $sformatf("PHY request from %0d: acknowledge due in cycle %0d, request withdrawn in the cycle before", phy_req_rise, phy_ack_expected));
    end else begin
      bench_log::info("dfi", $sformatf("PHY request from %0d: acknowledge expected in cycle %0d", phy_req_rise, phy_ack_expected));
    end
  endfunction

  function string bank_text(int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  // check one command against the rules and apply it
  function void command(dram_cmd_t cmd);
    int ready_at;
    if (!ready) begin
      bench_log::fail($sformatf("DFI %s before DRAM ready", cmd_name(cmd.kind)));
    end else if (cmd.at < frame_start) begin
      bench_log::fail($sformatf("DFI %s in cycle %0d before frame 0 starts at %0d", cmd_name(cmd.kind), cmd.at, frame_start));
    end
    if (update_quiet) begin
      bench_log::fail($sformatf("DFI %s during an update", cmd_name(cmd.kind)));
    end
    ready_at = view.ready_time(cmd.kind, cmd.bank, cfg);
    if (cmd.at < ready_at) begin
      bench_log::fail($sformatf("DFI %s %s at %0d breaks DRAM timing, allowed from %0d (%s)",
        cmd_name(cmd.kind), bank_text(cmd.bank), cmd.at, ready_at, timing_reason(cmd)));
    end
    case (cmd.kind)
      DRAM_ACT: begin
        if (view.open_bank[cmd.bank]) bench_log::fail($sformatf("ACT to open %s", bank_text(cmd.bank)));
      end
      DRAM_RD, DRAM_WR: begin
        if (!view.open_bank[cmd.bank]) bench_log::fail($sformatf("%s to closed %s", cmd_name(cmd.kind), bank_text(cmd.bank)));
      end
      DRAM_REF: begin
        if (view.open_bank[cmd.bank]) bench_log::fail($sformatf("REFpb to open %s", bank_text(cmd.bank)));
        refresh_base[cmd.bank] = cmd.at;
      end
      default: ;
    endcase
    if (cmd.at >= trace_from && cmd.at <= trace_to) begin
      bench_log::info("trace", $sformatf("cycle %0d %s bank %0d row %0d col %0d", cmd.at, cmd_name(cmd.kind), cmd.bank,
        (cmd.kind == DRAM_ACT) ? cmd.row : view.open_row[cmd.bank], cmd.col));
    end
    command_count[cmd.kind]++;
    view.apply(cmd);
    posted.push_back(cmd);
    history.push_back(cmd);
    if (history.size() > 512) void'(history.pop_front());
  endfunction

  // name the rule that a command broke
  function string timing_reason(dram_cmd_t cmd);
    string text = "";
    int t = cmd.at;
    int b = cmd.bank;
    if (t < view.t_ref[b] + cfg.trfcpb) text = {text, " tRFCpb"};
    case (cmd.kind)
      DRAM_ACT: begin
        if (t < view.t_pre[b] + cfg.trp) text = {text, " tRP"};
        if (t < view.t_act[b] + cfg.trc) text = {text, " tRC"};
        for (int o = 0; o < BANKS; o++) begin
          if (o != b && t < view.t_act[o] + cfg.trrd) text = {text, " tRRD"};
        end
        if (view.act_hist.size() >= 4 && t < view.act_hist[view.act_hist.size() - 4] + cfg.tfaw) text = {text, " tFAW"};
      end
      DRAM_RD: begin
        if (t < view.t_act[b] + cfg.trcd) text = {text, " tRCD"};
        if (t < view.t_wr_any + cfg.twtr) text = {text, " tWTR"};
        if (t < view.t_rd_group[b/4] + cfg.tccd_l) text = {text, " tCCD_L"};
        if (t < view.t_rd_any + cfg.tccd_s) text = {text, " tCCD_S"};
      end
      DRAM_WR: begin
        if (t < view.t_act[b] + cfg.trcd) text = {text, " tRCD"};
        if (t < view.t_rd_any + cfg.trtw) text = {text, " tRTW"};
        if (t < view.t_wr_group[b/4] + cfg.tccd_l) text = {text, " tCCD_L"};
        if (t < view.t_wr_any + cfg.tccd_s) text = {text, " tCCD_S"};
      end
      DRAM_PRE, DRAM_PREA: begin
        if (t < view.t_act[b] + cfg.tras) text = {text, " tRAS"};
        if (t < view.t_wr[b] + cfg.twr) text = {text, " tWR"};
        if (t < view.t_rd[b] + cfg.trtp) text = {text, " tRTP"};
      end
      DRAM_REF: begin
        if (t < view.t_pre[b] + cfg.trp) text = {text, " tRP"};
      end
      default: ;
    endcase
    if (t < view.t_act1 + 2) text = {text, " ACT2 cycle"};
    return text;
  endfunction

  // sample the pins at the end of cycle t
  function void sample(int t, bit core_reset);
    bit cs = vif.cs;
    bit [2:0] code = vif.address[13:11];
    bit [10:0] payload = vif.address[10:0];
    dram_cmd_t cmd;

    // DRAM reset
    if (!vif.reset_n) begin
      if (!reset_seen) reset_state();
      reset_seen = 1;
      if (cs) bench_log::fail("DFI command while dfi_reset_n is low");
      if (vif.init_start) bench_log::fail("dfi_init_start while dfi_reset_n is low");
      return;
    end
    if (reset_seen) begin
      foreach (survivors[i]) begin
        survivors[i].due = t + 3 + i;
        return_due.push_back(survivors[i]);
      end
      if (survivors.size() != 0) bench_log::info("dfi", $sformatf("%0d read beats from before the reset return in cycle %0d", survivors.size(), t + 3));
      survivors.delete();
    end
    reset_seen = 0;

    // initialisation handshake
    if (vif.init_start && !init_running && !init_complete) begin
      init_running = 1;
      init_done_at = t + init_cycles;
    end
    if (init_running && !init_complete && !vif.init_start) begin
      bench_log::fail("dfi_init_start fell before dfi_init_complete");
      init_running = 0;
    end
    if (init_seen_high && t == init_first + 1 && vif.init_start) bench_log::fail("dfi_init_start still high the cycle after dfi_init_complete");
    if (init_complete && !init_seen_high) begin
      if (!vif.init_start) bench_log::fail("dfi_init_complete seen without dfi_init_start");
      init_seen_high = 1;
      init_first = t;
      frame_start = t + FRAME_START_DELAY;
      ready = 1;
      for (int b = 0; b < BANKS; b++) refresh_base[b] = t;
      bench_log::info("dfi", $sformatf("init complete in cycle %0d, frame 0 from %0d", t, frame_start));
    end

    // command bus
    update_quiet = quiet(t);
    if (act_open) begin
      act_open = 0;
      if (!cs || code != DFI_ACT2) begin
        bench_log::fail("ACT1 not followed by ACT2");
      end else begin
        if (payload[1:0] != 0) bench_log::fail("ACT2 payload bits [1:0] not zero");
        cmd.at = act_time;
        cmd.kind = DRAM_ACT;
        cmd.bank = act_bank;
        cmd.row = (act_row_high << 9) | payload[10:2];
        cmd.col = 0;
        command(cmd);
      end
      cs = 0;
    end
    if (cs) begin
      cmd.at = t;
      cmd.bank = payload[10:7];
      cmd.row = 0;
      cmd.col = payload[6:1];
      last_cmd_time = t;
      case (code)
        DFI_ACT1: begin
          act_open = 1;
          act_bank = payload[10:7];
          act_row_high = payload[6:0];
          act_time = t;
        end
        DFI_ACT2: bench_log::fail("ACT2 without ACT1");
        DFI_RD16, DFI_WR16: begin
          if (payload[0]) bench_log::fail("RD16/WR16 payload bit 0 set");
          cmd.kind = (code == DFI_RD16) ? DRAM_RD : DRAM_WR;
          command(cmd);
          if (trace_on && make_block(cmd.bank, view.open_row[cmd.bank], cmd.col) == trace_key) bench_log::info("trace", $sformatf("cycle %0d %s", t, cmd_name(cmd.kind)));
          if (cmd.kind == DRAM_WR) begin
            block_t key = make_block(cmd.bank, view.open_row[cmd.bank], cmd.col);
            write_beat_t beat;
            beat.key = key;
            beat.beat = 0;
            beat.due = t + cfg.wrlat;
            write_due.push_back(beat);
            beat.beat = 1;
            beat.due = t + cfg.wrlat + 1;
            write_due.push_back(beat);
          end else begin
            block_t key = make_block(cmd.bank, view.open_row[cmd.bank], cmd.col);
            read_beat_t beat;
            foreach (write_due[i]) begin
              if (write_due[i].key == key) bench_log::fail("RD16 of a block whose write data has not yet arrived");
            end
            if (trace_on && key == trace_key) bench_log::info("trace", $sformatf("cycle %0d RD16 returns 0x%064h and 0x%064h", t, read_beat(key, 0), read_beat(key, 1)));
            beat.due = t + cfg.rddata_en;
            beat.data = read_beat(key, 0);
            enable_due.push_back(beat);
            beat.due = t + cfg.rddata_en + 1;
            beat.data = read_beat(key, 1);
            enable_due.push_back(beat);
          end
        end
        DFI_PREPB: begin
          if (payload[6:0] != 0) bench_log::fail("PREpb payload bits [6:0] not zero");
          cmd.kind = DRAM_PRE;
          command(cmd);
        end
        DFI_PREAB: begin
          if (payload != 0) bench_log::fail("PREab payload not zero");
          cmd.kind = DRAM_PREA;
          cmd.bank = 0;
          command(cmd);
        end
        DFI_REFPB: begin
          if (payload[6:0] != 0) bench_log::fail("REFpb payload bits [6:0] not zero");
          cmd.kind = DRAM_REF;
          command(cmd);
        end
        default: bench_log::fail($sformatf("DFI command code %0d", code));
      endcase
    end

    // write data path
    if (write_due.size() != 0 && write_due[0].due == t) begin
      write_beat_t beat = write_due.pop_front();
      bit [511:0] block;
      if (!vif.wrdata_en) bench_log::fail($sformatf("dfi_wrdata_en low for a write beat due in cycle %0d", t));
      if (memory.exists(beat.key)) block = memory[beat.key];
      else block = {init_pattern(beat.key, 1), init_pattern(beat.key, 0)};
      for (int i = 0; i < AXI_STRB_W; i++) begin
        if (!vif.wrdata_mask[i]) block[256*beat.beat + 8*i +: 8] = vif.wrdata[8*i +: 8];
      end
      memory[beat.key] = block;
      if (trace_on && beat.key == trace_key) bench_log::info("trace", $sformatf("cycle %0d WR beat %0d mask 0x%08h data 0x%064h", t, beat.beat, vif.wrdata_mask, vif.wrdata));
    end else if (vif.wrdata_en) begin
      bench_log::fail("dfi_wrdata_en high with no write beat due");
    end
    if (write_due.size() != 0 && write_due[0].due < t) begin
      bench_log::fail("write beat schedule lost");
      void'(write_due.pop_front());
    end

    // read enable and the PHY's return
    if (enable_due.size() != 0 && enable_due[0].due == t) begin
      read_beat_t beat = enable_due.pop_front();
      if (!vif.rddata_en) bench_log::fail($sformatf("dfi_rddata_en low for a read beat due in cycle %0d", t));
      beat.due = t + return_latency;
      return_due.push_back(beat);
    end else if (vif.rddata_en) begin
      bench_log::fail("dfi_rddata_en high with no read beat due");
    end

    // data path share
    if (t >= count_from && t < count_to) begin
      if (vif.wrdata_en || vif.rddata_en) data_cycles++;
    end

    // beat 0 of each returned block
    if (vif.rddata_valid && driving_stray) stray_beats++;
    if (vif.rddata_valid && !driving_stray) begin
      read_returns++;
      if (read_returns % 2 == 1) return_times.push_back(t);
    end

    update_sample(t);
  endfunction

  // update handshakes and the windows in which no command may be sent
  function void update_sample(int t);
    bit ctrl_req = vif.ctrlupd_req;
    bit ctrl_ack_pin = vif.ctrlupd_ack;
    bit phy_req_pin = vif.phyupd_req;
    bit phy_ack = vif.phyupd_ack;
    window_t window;

    if (reads_in_flight() || writes_in_flight()) data_busy_at = t;

    // note the last data beats and PHY handshake cycles at the pins
    if (vif.rddata_valid && !driving_stray) last_read_valid = t;
    if (vif.wrdata_en) last_write_enable = t;
    if (phy_req_pin || phy_ack) last_phy_busy = t;

    // controller update: the window starts at its due cycle
    if (ctrl_req && !ctrl_req_last) begin
      int interval = cfg.ctrlupd;
      ctrl_updates++;
      ctrl_req_rise = t;
      ctrl_open = 1;
      ctrl_first = t;
      if (reads_in_flight() || writes_in_flight()) bench_log::fail($sformatf("dfi_ctrlupd_req raised with data in flight (%0d read enables, %0d read beats, %0d write beats due)",
        enable_due.size(), return_due.size(), write_due.size()));
      if (!ready) bench_log::fail("dfi_ctrlupd_req before DRAM ready");
      if (interval == 0) bench_log::fail("dfi_ctrlupd_req with CTRLUPD 0");
      else if (ctrlupd_changed_at != NEVER && t - ctrlupd_changed_at < interval + 300) begin
        bench_log::note($sformatf("controller update in cycle %0d soon after CTRLUPD changed: its due cycle is not checked", t));
        ctrlupd_changed_at = NEVER;
        ctrl_rise_skipped_write++;
      end else if (t - frame_start >= interval) begin
        ctrl_first = frame_start + ((t - frame_start) / interval) * interval;
        if (t - ctrl_first > 200) begin
          bench_log::fail($sformatf("controller update requested %0d cycles after its due cycle %0d; its window is checked from the request", t - ctrl_first, ctrl_first));
          ctrl_first = t;
        end else begin
          check_request_cycle(t, ctrl_first);
        end
        // an ACT is dated by ACT1, and its ACT2 cycle is on the pins too
        foreach (history[i]) begin
          if (history[i].at + (history[i].kind == DRAM_ACT) >= ctrl_first && history[i].at <= t) begin
            bench_log::fail($sformatf("%s in cycle %0d, inside the controller update window from %0d", cmd_name(history[i].kind), history[i].at, ctrl_first));
          end
        end
      end else begin
        bench_log::fail($sformatf("controller update requested in cycle %0d, before its first due cycle", t));
      end
      bench_log::info("dfi", $sformatf("controller update due in cycle %0d, last data in flight in cycle %0d, dfi_ctrlupd_req in cycle %0d", ctrl_first, data_busy_at, t));
      ctrl_ack_at = t + 2;
    end
    if (!ctrl_req && ctrl_req_last && !ctrl_ack_pin && !ctrl_ack_last) bench_log::fail("dfi_ctrlupd_req fell before dfi_ctrlupd_ack");
    if (ctrl_ack_pin && !ctrl_ack_last) ctrl_ack_rise = t;
    if (ctrl_ack_pin && ctrl_req && t > ctrl_ack_rise + 8) begin
      bench_log::fail("dfi_ctrlupd_req held long after dfi_ctrlupd_ack");
      ctrl_ack_rise = FOREVER / 2;
    end
    if (!ctrl_ack_pin && ctrl_ack_last) begin
      window.first = ctrl_first;
      window.last = t + 5;
      update_windows.push_back(window);
      ctrl_open = 0;
      quiet_until = dram_view::max2(quiet_until, t + 5);

      // a PHY request that rose during the handshake is answered from the eighth cycle after
      if (phy_after_ctrl) begin
        phy_after_ctrl = 0;
        phy_set_expected(t + 8);
      end
    end
    ctrl_req_last = ctrl_req;
    ctrl_ack_last = ctrl_ack_pin;

    // PHY update: the window starts five cycles after the first cycle that samples the request high
    if (phy_req_pin && !phy_req_pin_last) begin
      phy_req_rise = t;
      if (phy_withdraw_after > 0) phy_withdraw_at = t + phy_withdraw_after;
    end

    // The last column command before the window is on the pins by P + 3, so A
    // is known from P + 4. Under a controller update's hold A can be P + 2, and
    // it is known from P. A request that rises during the controller handshake
    // waits for the acknowledge to fall.
    if (phy_predict && phy_req_pin && t == phy_req_rise) begin
      if (phy_ctrl_due != NEVER && t >= phy_ctrl_due) phy_after_ctrl = 1;
      else if (phy_meets_ctrl_hold(t)) phy_set_expected(predicted_ack(t));
    end
    if (phy_predict && phy_req_pin && t == phy_req_rise + 4 && phy_ack_expected == NEVER && !phy_after_ctrl) begin
      phy_set_expected(predicted_ack(phy_req_rise));
    end

    // A request withdrawn before its acknowledge ends the hold, and no command
    // may be sent until 3 cycles after it falls. Withdrawn in A - 1, the
    // window therefore ends in A + 2.
    if (!phy_req_pin && phy_req_pin_last && !phy_ack && phy_open) begin
      int last = t + 3;
      window.first = phy_req_rise + 5;
      window.last = last;
      update_windows.push_back(window);
      phy_open = 0;
      phy_withdrawn++;
      phy_withdrawn_fall = t;
      phy_withdrawn_last = last;
      quiet_until = dram_view::max2(quiet_until, last);
      bench_log::info("dfi", $sformatf("PHY request from %0d withdrawn in cycle %0d before its acknowledge, window to %0d", phy_req_rise, t, last));
      if (phy_predict && phy_predict_withdraw && t != phy_ack_expected - 1) begin
        bench_log::fail($sformatf("PHY model: request fell in cycle %0d, not in A - 1 = %0d", t, phy_ack_expected - 1));
      end
    end
    if (phy_req && !phy_ack && t >= phy_withdraw_at) begin
      phy_req = 0;
      phy_req_fall = t + 1;
    end
    phy_req_pin_last = phy_req_pin;
    if (phy_ack && !phy_ack_last && !phy_req_pin) bench_log::fail("dfi_phyupd_ack rose without dfi_phyupd_req");
    if (phy_ack && !phy_ack_last && phy_predict) begin
      if (phy_predict_withdraw) begin
        bench_log::fail($sformatf("dfi_phyupd_ack rose in cycle %0d for the request from %0d withdrawn in cycle %0d (A - 1)", t, phy_req_rise, phy_withdrawn_fall));
      end else begin
        phy_acks_checked++;
        if (t != phy_ack_expected) bench_log::fail($sformatf("dfi_phyupd_ack first high in cycle %0d, expected %0d as the latest of P + 7, R + 3 and W + 4 (P %0d)",
          t, phy_ack_expected, phy_req_rise));
      end
    end
    if (phy_ack && !phy_ack_last) begin
      phy_ack_rise = t;
      phy_withdraw_after = 0;
      phy_withdraw_at = FOREVER;
      phy_updates++;
      if (reads_in_flight() || writes_in_flight()) bench_log::fail($sformatf("dfi_phyupd_ack raised with data in flight (%0d read enables, %0d read beats, %0d write beats due)",
        enable_due.size(), return_due.size(), write_due.size()));
      phy_release_at = t + phy_hold_cycles;
    end
    if (phy_req_pin && !phy_ack && phy_ack_last) bench_log::fail("dfi_phyupd_ack fell while dfi_phyupd_req is high");
    if (phy_req_pin && !phy_ack && t > phy_req_rise + 3000 && !phy_late_reported) begin
      bench_log::fail("dfi_phyupd_req not acknowledged within 3000 cycles");
      phy_late_reported = 1;
    end
    if (!phy_req_pin && phy_ack && t > phy_req_fall + 8) begin
      bench_log::fail("dfi_phyupd_ack held after dfi_phyupd_req fell");
      phy_req_fall = FOREVER / 2;
    end
    if (!phy_ack && phy_ack_last) begin
      window.first = phy_req_rise + 5;
      window.last = t + 3;
      update_windows.push_back(window);
      phy_open = 0;
      quiet_until = dram_view::max2(quiet_until, t + 3);
    end
    if (phy_req && phy_ack && t >= phy_release_at) begin
      phy_req = 0;
      phy_req_fall = t + 1;
    end
    phy_ack_last = phy_ack;
    while (update_windows.size() > 64) void'(update_windows.pop_front());
  endfunction

  // The request must rise in the latest of D + 1, R + 3 and W + 4. A PHY
  // update near the due cycle moves it by rules that give no single cycle, so
  // any PHY handshake from D - 8 on skips the check.
  function void check_request_cycle(int t, int due);
    int expected = dram_view::max2(due + 1, dram_view::max2(last_read_valid + 3, last_write_enable + 4));
    if (last_phy_busy >= due - 8) begin
      ctrl_rise_skipped_phy++;
      bench_log::info("dfi", $sformatf("controller update due in cycle %0d meets a PHY update (last PHY handshake cycle %0d): request cycle %0d not checked", due, last_phy_busy, t));
      return;
    end
    ctrl_rise_checked++;
    bench_log::info("dfi", $sformatf("controller update D %0d, R %0d, W %0d: dfi_ctrlupd_req due in cycle %0d, seen in cycle %0d", due, last_read_valid, last_write_enable, expected, t));
    if (t != expected) begin
      bench_log::fail($sformatf("dfi_ctrlupd_req first high in cycle %0d, expected %0d as the latest of D + 1, R + 3 and W + 4 (D %0d, R %0d, W %0d)",
        t, expected, due, last_read_valid, last_write_enable));
    end
  endfunction

  function bit quiet(int t);
    if (t <= quiet_until) return 1;
    if (ctrl_open || vif.ctrlupd_req) return 1;
    if (phy_open && t >= phy_req_rise + 5) return 1;
    return 0;
  endfunction

  // drive the PHY's inputs for cycle t+1
  function void drive(int t, bit core_reset);
    if (!vif.reset_n) begin
      vif.init_complete = 0;
      vif.rddata_valid = 0;
      vif.ctrlupd_ack = 0;
      vif.phyupd_req = 0;
      return;
    end
    if (init_running && t + 1 >= init_done_at) begin
      init_complete = 1;
      init_running = 0;
    end
    vif.init_complete = init_complete;

    // controller update acknowledge
    if (ctrl_req_last && !ctrl_ack && t + 1 >= ctrl_ack_at) begin
      ctrl_ack = 1;
      ctrl_done_at = t + 1 + ctrl_update_cycles;
    end
    if (ctrl_ack && t + 1 >= ctrl_done_at && !ctrl_req_last) ctrl_ack = 0;
    vif.ctrlupd_ack = ctrl_ack;
    vif.phyupd_req = phy_req;

    // read data return
    driving_stray = 0;
    if (return_due.size() != 0 && return_due[0].due == t + 1) begin
      read_beat_t beat = return_due.pop_front();
      vif.rddata_valid = 1;
      vif.rddata = beat.data;
      driving_stray = beat.stray;
    end else if (stray_beat_at == t + 1) begin
      vif.rddata_valid = 1;
      vif.rddata = {8{32'hDEAD_BEEF}};
      driving_stray = 1;
    end else begin
      vif.rddata_valid = 0;
      vif.rddata = {8{bench_log::random()}};
    end
    while (return_due.size() != 0 && return_due[0].due <= t + 1) begin
      bench_log::fail("PHY return schedule lost");
      void'(return_due.pop_front());
    end
  endfunction

  // refresh gap of every bank
  function void check_refresh(int t);
    if (!ready) return;
    for (int b = 0; b < BANKS; b++) begin
      if (t - refresh_base[b] > REFRESH_GAP_TREFI * cfg.trefi) begin
        bench_log::fail($sformatf("bank %0d without REFpb for more than %0d cycles", b, REFRESH_GAP_TREFI * cfg.trefi));
        refresh_base[b] = t;
      end
    end
  endfunction
endclass
