// Configuration and status registers

module dmc_top_csr_regs
  import dmc_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // access from the register port target
  input  logic                access_write,
  input  logic                access_read,
  input  logic [15:0]         access_addr,
  input  logic [31:0]         access_wdata,
  output logic [31:0]         bank_rdata,
  output logic                bank_err,
  output logic                bank_counter,
  output logic                bank_commit,

  // scheduler configuration
  output logic [127:0]        timing,
  output logic [5:0]          wrlat,
  output logic [5:0]          rddata_en_delay,
  output logic [7:0]          idle_close,
  output logic [15:0]         ctrlupd_interval,
  output logic [63:0]         slot_table,
  output logic [7:0]          slot_cycles,
  output logic                commit,
  output logic [31:0]         port_class,
  output logic [31:0]         throttle,
  output logic [15:0]         overrun_limit,
  output logic [31:0]         bank_owner,
  output logic [15:0]         bank_reserved,
  output logic [15:0]         write_batch,
  output logic                degraded_req,
  output logic                normal_req,

  // scheduler status, captured by the top
  input  logic [1:0]          mode,
  input  logic                commit_done,
  input  logic                commit_refused,
  input  logic [3:0]          overrun,
  input  logic                dram_ready,

  // port counters and events
  output logic [2:0]          cnt_sel,
  output logic                cnt_clear,
  input  logic [31:0]         cnt_data [NUM_PORTS],
  input  logic [3:0]          addr_err,

  // data path events
  input  logic [5:0]          parity_fail_bytes,
  input  logic                unexpected_read,

  output logic                irq
);

  // writable bits of each register
  localparam logic [31:0] TIMING_MASK = 32'h3F3F_3F3F;
  localparam logic [31:0] TIMING3_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] DFI_TIMING_MASK = 32'h0000_3F3F;
  localparam logic [31:0] BYTE_MASK = 32'h0000_00FF;
  localparam logic [31:0] HALF_MASK = 32'h0000_FFFF;
  localparam logic [31:0] PORT_CLASS_MASK = 32'hF7F7_F7F7;
  localparam logic [31:0] WRITE_BATCH_MASK = 32'h0000_3F3F;

  // reset values
  localparam logic [31:0] TIMING0_RESET = {2'b0, RESET_TRC, 2'b0, RESET_TRAS, 2'b0, RESET_TRP, 2'b0, RESET_TRCD};
  localparam logic [31:0] TIMING1_RESET = {2'b0, RESET_TFAW, 2'b0, RESET_TRRD, 2'b0, RESET_TRTP, 2'b0, RESET_TWR};
  localparam logic [31:0] TIMING2_RESET = {2'b0, RESET_TRTW, 2'b0, RESET_TWTR, 2'b0, RESET_TCCD_L, 2'b0, RESET_TCCD_S};
  localparam logic [31:0] TIMING3_RESET = {8'b0, RESET_TREFI, RESET_TRFCPB};
  localparam logic [31:0] DFI_TIMING_RESET = {18'b0, RESET_RDDATA_EN, 2'b0, RESET_WRLAT};
  localparam logic [31:0] IDLE_CLOSE_RESET = {24'b0, RESET_IDLE_CLOSE};
  localparam logic [31:0] CTRLUPD_RESET = {16'b0, RESET_CTRLUPD};
  localparam logic [31:0] SLOT_CYCLES_RESET = {24'b0, RESET_SLOT_CYCLES};
  localparam logic [31:0] OVERRUN_LIMIT_RESET = {16'b0, RESET_OVERRUN_LIMIT};
  localparam logic [31:0] WRITE_BATCH_RESET = {18'b0, RESET_WRITE_LOW, 2'b0, RESET_WRITE_HIGH};

  logic [31:0]      timing0_q;
  logic [31:0]      timing1_q;
  logic [31:0]      timing2_q;
  logic [31:0]      timing3_q;
  logic [31:0]      dfi_timing_q;
  logic [31:0]      idle_close_q;
  logic [31:0]      ctrlupd_q;
  logic [31:0]      slot_lo_q;
  logic [31:0]      slot_hi_q;
  logic [31:0]      slot_cycles_q;
  logic [31:0]      port_class_q;
  logic [31:0]      throttle_q;
  logic [31:0]      overrun_limit_q;
  logic [31:0]      bank_owner_q;
  logic [31:0]      bank_reserved_q;
  logic [31:0]      write_batch_q;
  logic [IRQ_W-1:0] irq_status_q;
  logic [IRQ_W-1:0] irq_enable_q;
  logic [15:0]      parity_count_q;
  logic [15:0]      addr_count_q;
  logic             pending_q;
  logic [1:0]       mode_last_q;
  logic             ctrl_write;
  logic             clear_counts;
  logic             commit_write;
  logic [IRQ_W-1:0] irq_set;
  logic [IRQ_W-1:0] irq_clear;
  logic [2:0]       addr_err_sum;
  logic [16:0]      parity_sum;
  logic [16:0]      addr_sum;
  logic [1:0]       counter_port;

  // decode the access
  assign bank_counter = (access_addr[15:7] == REG_COUNTER_BASE[15:7]) & (access_addr[1:0] == 2'b00);
  assign bank_commit = access_addr == REG_COMMIT;
  assign counter_port = access_addr[6:5];
  assign ctrl_write = access_write & (access_addr == REG_CTRL);
  assign commit_write = access_write & bank_commit;
  assign clear_counts = ctrl_write & access_wdata[2];

  // write the configuration registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      timing0_q <= TIMING0_RESET;
      timing1_q <= TIMING1_RESET;
      timing2_q <= TIMING2_RESET;
      timing3_q <= TIMING3_RESET;
      dfi_timing_q <= DFI_TIMING_RESET;
      idle_close_q <= IDLE_CLOSE_RESET;
      ctrlupd_q <= CTRLUPD_RESET;
      slot_lo_q <= '0;
      slot_hi_q <= '0;
      slot_cycles_q <= SLOT_CYCLES_RESET;
      port_class_q <= '0;
      throttle_q <= '0;
      overrun_limit_q <= OVERRUN_LIMIT_RESET;
      bank_owner_q <= '0;
      bank_reserved_q <= '0;
      write_batch_q <= WRITE_BATCH_RESET;
      irq_enable_q <= '0;
    end else if (access_write) begin
      unique case (access_addr)
        REG_TIMING0: timing0_q <= access_wdata & TIMING_MASK;
        REG_TIMING1: timing1_q <= access_wdata & TIMING_MASK;
        REG_TIMING2: timing2_q <= access_wdata & TIMING_MASK;
        REG_TIMING3: timing3_q <= access_wdata & TIMING3_MASK;
        REG_DFI_TIMING: dfi_timing_q <= access_wdata & DFI_TIMING_MASK;
        REG_IDLE_CLOSE: idle_close_q <= access_wdata & BYTE_MASK;
        REG_CTRLUPD: ctrlupd_q <= access_wdata & HALF_MASK;
        REG_SLOT_TABLE_LO: slot_lo_q <= access_wdata;
        REG_SLOT_TABLE_HI: slot_hi_q <= access_wdata;
        REG_SLOT_CYCLES: slot_cycles_q <= access_wdata & BYTE_MASK;
        REG_PORT_CLASS: port_class_q <= access_wdata & PORT_CLASS_MASK;
        REG_THROTTLE: throttle_q <= access_wdata;
        REG_OVERRUN_LIMIT: overrun_limit_q <= access_wdata & HALF_MASK;
        REG_BANK_OWNER: bank_owner_q <= access_wdata;
        REG_BANK_RESERVED: bank_reserved_q <= access_wdata & HALF_MASK;
        REG_WRITE_BATCH: write_batch_q <= access_wdata & WRITE_BATCH_MASK;
        REG_IRQ_ENABLE: irq_enable_q <= access_wdata[IRQ_W-1:0];
        default: ;
      endcase
    end
  end

  // drive the configuration outputs
  assign timing = {timing3_q, timing2_q, timing1_q, timing0_q};
  assign wrlat = dfi_timing_q[5:0];
  assign rddata_en_delay = dfi_timing_q[13:8];
  assign idle_close = idle_close_q[7:0];
  assign ctrlupd_interval = ctrlupd_q[15:0];
  assign slot_table = {slot_hi_q, slot_lo_q};
  assign slot_cycles = slot_cycles_q[7:0];
  assign port_class = port_class_q;
  assign throttle = throttle_q;
  assign overrun_limit = overrun_limit_q[15:0];
  assign bank_owner = bank_owner_q;
  assign bank_reserved = bank_reserved_q[15:0];
  assign write_batch = write_batch_q[15:0];

  // register the control pulses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
      degraded_req <= 1'b0;
      normal_req <= 1'b0;
      cnt_clear <= 1'b0;
    end else begin
      commit <= commit_write;
      degraded_req <= ctrl_write & access_wdata[0];
      normal_req <= ctrl_write & access_wdata[1];
      cnt_clear <= clear_counts;
    end
  end

  // select the counter of a counter read for all ports
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cnt_sel <= '0;
    end else if (access_read && bank_counter) begin
      cnt_sel <= access_addr[4:2];
    end
  end

  // track a commit until the scheduler answers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (commit_write) begin
      pending_q <= 1'b1;
    end else if (commit_done || commit_refused) begin
      pending_q <= 1'b0;
    end
  end

  // collect the interrupt events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mode_last_q <= MODE_NORMAL;
    end else begin
      mode_last_q <= mode;
    end
  end

  // The scheduler registers csr_overrun and csr_mode on one edge, so an
  // overrun that starts the change shows with the first changing cycle.
  assign irq_set[IRQ_OVERRUN] = (mode_last_q == MODE_NORMAL) & (mode == MODE_CHANGING) & (|overrun);
  assign irq_set[IRQ_COMMIT_REFUSED] = commit_refused;
  assign irq_set[IRQ_WRITE_PARITY] = |parity_fail_bytes;
  assign irq_set[IRQ_ADDR_ERR] = |addr_err;
  assign irq_set[IRQ_MODE_DONE] = (mode != mode_last_q) & ((mode == MODE_DEGRADED) | (mode == MODE_NORMAL));
  assign irq_set[IRQ_UNEXPECTED_READ] = unexpected_read;
  assign irq_set[IRQ_COMMIT_DONE] = commit_done;
  assign irq_clear = (access_write && access_addr == REG_IRQ_STATUS) ? access_wdata[IRQ_W-1:0] : '0;

  // update the interrupt status, a new event winning over its clear
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
    end
  end

  // register the interrupt line
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // count errors, saturating
  assign addr_err_sum = {2'b0, addr_err[0]} + {2'b0, addr_err[1]} + {2'b0, addr_err[2]} + {2'b0, addr_err[3]};
  assign parity_sum = {1'b0, parity_count_q} + {11'b0, parity_fail_bytes};
  assign addr_sum = {1'b0, addr_count_q} + {14'b0, addr_err_sum};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parity_count_q <= '0;
      addr_count_q <= '0;
    end else if (clear_counts) begin
      parity_count_q <= '0;
      addr_count_q <= '0;
    end else begin
      parity_count_q <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
      addr_count_q <= addr_sum[16] ? 16'hFFFF : addr_sum[15:0];
    end
  end

  // read the registers
  always_comb begin
    bank_rdata = '0;
    bank_err = 1'b0;
    if (bank_counter) begin
      bank_rdata = cnt_data[counter_port];
    end else begin
      unique case (access_addr)
        REG_ID: bank_rdata = ID_VALUE;
        REG_CTRL: bank_rdata = '0;
        REG_STATUS: bank_rdata = {24'b0, overrun, pending_q, dram_ready, mode};
        REG_IRQ_STATUS: bank_rdata = {{(32-IRQ_W){1'b0}}, irq_status_q};
        REG_IRQ_ENABLE: bank_rdata = {{(32-IRQ_W){1'b0}}, irq_enable_q};
        REG_ERR_COUNT: bank_rdata = {addr_count_q, parity_count_q};
        REG_TIMING0: bank_rdata = timing0_q;
        REG_TIMING1: bank_rdata = timing1_q;
        REG_TIMING2: bank_rdata = timing2_q;
        REG_TIMING3: bank_rdata = timing3_q;
        REG_DFI_TIMING: bank_rdata = dfi_timing_q;
        REG_IDLE_CLOSE: bank_rdata = idle_close_q;
        REG_CTRLUPD: bank_rdata = ctrlupd_q;
        REG_SLOT_TABLE_LO: bank_rdata = slot_lo_q;
        REG_SLOT_TABLE_HI: bank_rdata = slot_hi_q;
        REG_SLOT_CYCLES: bank_rdata = slot_cycles_q;
        REG_COMMIT: bank_rdata = '0;
        REG_PORT_CLASS: bank_rdata = port_class_q;
        REG_THROTTLE: bank_rdata = throttle_q;
        REG_OVERRUN_LIMIT: bank_rdata = overrun_limit_q;
        REG_BANK_OWNER: bank_rdata = bank_owner_q;
        REG_BANK_RESERVED: bank_rdata = bank_reserved_q;
        REG_WRITE_BATCH: bank_rdata = write_batch_q;
        default: bank_err = 1'b1;
      endcase
    end
  end

endmodule
