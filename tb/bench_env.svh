// Testbench components and their per-cycle order

class bench_env;
  bench_config cfg;
  dram_model dram;
  scoreboard board;
  slot_judge judge;
  axi_master port [NUM_PORTS];
  cfg_master regs;
  virtual dfi_bus_if dfi;

  int now = 0;
  int core_reset_age = 0;
  int core_resets = 0;
  bit checks_on = 0;
  bit judge_hold = 0;
  bit dram_was_reset = 0;

  function new(virtual axi_port_if axi0, virtual axi_port_if axi1, virtual axi_port_if axi2, virtual axi_port_if axi3,
               virtual dfi_bus_if dfi, virtual cfg_port_if cfg_bus);
    this.dfi = dfi;
    cfg = new();
    dram = new(dfi, cfg);
    board = new();
    judge = new(cfg, dram);
    port[0] = new(axi0, 0, board, judge);
    port[1] = new(axi1, 1, board, judge);
    port[2] = new(axi2, 2, board, judge);
    port[3] = new(axi3, 3, board, judge);
    regs = new(cfg_bus);
  endfunction

  // the core domain enters reset: forget everything it held
  function void core_reset();
    core_resets++;
    board.clear();
    judge.reset();
    judge_hold = 1;
    dram_was_reset = 0;
    cfg.reset();
    foreach (port[p]) port[p].cut();
    dram.return_times.delete();
    dram.read_returns = 0;
  endfunction

  // pins at the end of cycle t
  function void sample(int t, bit core_rst_n);
    now = t;
    bench_log::now = t;
    if (!core_rst_n) begin
      core_reset_age++;
      if (core_reset_age == 1) core_reset();
      if (core_reset_age >= CORE_RESET_MIN_CORE) checks_on = 1;
    end else begin
      core_reset_age = 0;
    end
    if (!checks_on) return;

    // DFI outputs while the core is in reset
    if (core_reset_age > RESET_LOGIC_CYCLES) begin
      if (dfi.reset_n) bench_log::fail("dfi_reset_n high during the core reset");
      if (dfi.cs || dfi.wrdata_en || dfi.rddata_en || dfi.init_start || dfi.ctrlupd_req || dfi.phyupd_ack) begin
        bench_log::fail("DFI output active during the core reset");
      end
    end

    dram.sample(t, core_reset_age != 0);

    // writes settled before the oldest outstanding read can be folded
    board.horizon = t;
    foreach (port[p]) begin
      if (port[p].read_wait.size() != 0) begin
        if (port[p].read_wait[0].t_accept < board.horizon) board.horizon = port[p].read_wait[0].t_accept;
      end
    end
    foreach (port[p]) port[p].sample(t, core_rst_n);

    // pair each returned block with its RD16
    while (dram.return_times.size() != 0) begin
      int time_returned = dram.return_times.pop_front();
      if (judge.read_order.size() != 0) begin
        read_column column = judge.read_order.pop_front();
        judge_request request = column.served;
        column.t_data = time_returned;
        if (request.block_index == 0 && request.txn.t_dfi_data == NEVER) request.txn.t_dfi_data = time_returned;
      end
    end

    // commands of the old core state are the DRAM model's alone
    if (judge_hold) begin
      if (!dfi.reset_n) dram_was_reset = 1;
      dram.posted.delete();
      dram.return_times.delete();
      if (core_rst_n && dram_was_reset) begin
        judge_hold = 0;
        judge.reset();
        dram.read_returns = 0;
      end
    end else begin
      judge.process(t - 1);
    end
    dram.check_refresh(t);
  endfunction

  // The PHY model answers only once the first core reset has reached the DFI
  // pins; until then dfi_reset_n holds the reset tree's power-up value.
  function void drive(int t);
    foreach (port[p]) port[p].drive(t);
    if (checks_on) dram.drive(t, core_reset_age != 0);
  endfunction

  function bit ports_idle();
    foreach (port[p]) begin
      if (!port[p].idle()) return 0;
    end
    return 1;
  endfunction
endclass
