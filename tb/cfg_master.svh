// Register port client and protocol monitor

class cfg_master;
  virtual cfg_port_if vif;
  bit abort = 0;
  int transfers = 0;
  int timeout_cycles = 400;

  // last transfer, in core cycles at the pins
  int t_request = 0;
  int t_ack = 0;

  // monitor state
  bit ack_last = 0;
  bit req_last = 0;
  bit [31:0] rdata_last = 0;
  bit err_last = 0;
  int cfg_reset_age = 0;
  int core_reset_age = 0;
  int core_reset_since = 0;

  function new(virtual cfg_port_if vif);
    this.vif = vif;
    vif.req = 0;
    vif.we = 0;
    vif.addr = 0;
    vif.wdata = 0;
  endfunction

  // one four-phase transfer; ok is 0 when it was abandoned
  task automatic access(bit we, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata, output bit err, output bit ok);
    int wait_cycles = 0;
    ok = 0;
    rdata = 0;
    err = 0;
    @(negedge vif.clk);
    vif.req = 1;
    vif.we = we;
    vif.addr = addr;
    vif.wdata = wdata;
    t_request = bench_log::now;
    forever begin
      @(posedge vif.clk);
      if (abort) begin
        @(negedge vif.clk);
        vif.req = 0;
        return;
      end
      if (vif.ack) break;
      wait_cycles++;
      if (wait_cycles > timeout_cycles) begin
        bench_log::fail($sformatf("cfg_ack missing for %s of 0x%03h", we ? "write" : "read", addr));
        @(negedge vif.clk);
        vif.req = 0;
        return;
      end
    end
    t_ack = bench_log::now;
    rdata = vif.rdata;
    err = vif.err;
    @(negedge vif.clk);
    vif.req = 0;
    wait_cycles = 0;
    forever begin
      @(posedge vif.clk);
      if (abort) return;
      if (!vif.ack) break;
      wait_cycles++;
      if (wait_cycles > timeout_cycles) begin
        bench_log::fail($sformatf("cfg_ack stuck high after 0x%03h", addr));
        return;
      end
    end
    transfers++;
    ok = 1;
  endtask

  // protocol at every cfg_clk edge
  function void monitor(bit cfg_rst_n, bit core_rst_n);
    if (!cfg_rst_n) cfg_reset_age++;
    else cfg_reset_age = 0;
    if (!core_rst_n) core_reset_age++;
    else core_reset_age = 0;
    if (cfg_reset_age > CFG_RESET_ACT_CYCLES) begin
      if (vif.ack) bench_log::fail("cfg_ack high during the register port reset");
      if (vif.irq) bench_log::fail("cfg_irq high during the register port reset");
    end else if (cfg_reset_age == 0) begin
      if (vif.ack && !ack_last && !req_last) bench_log::fail("cfg_ack rose without cfg_req");
      if (vif.ack && !ack_last && core_reset_age > 3) bench_log::fail("cfg_ack rose while the core is in reset");
      if (vif.ack && ack_last) bench_log::fail("cfg_ack high for more than one cycle");
      if (!vif.ack && !ack_last && (vif.rdata != rdata_last || vif.err != err_last)) bench_log::fail("cfg_rdata or cfg_err changed without cfg_ack");
    end
    ack_last = vif.ack;
    req_last = vif.req;
    rdata_last = vif.rdata;
    err_last = vif.err;
    if (cfg_reset_age != 0) ack_last = 0;
  endfunction
endclass
