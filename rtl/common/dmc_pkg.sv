// Gyrolite-DMC package

package dmc_pkg;

  // sizing
  localparam int QUEUE_DEPTH = 24;
  localparam int QUEUE_INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int NUM_PORTS = 4;
  localparam int PORT_W = 2;

  // AXI4 client ports
  localparam int AXI_DATA_W = 256;
  localparam int AXI_STRB_W = AXI_DATA_W / 8;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_ADDR_PAR_W = AXI_ADDR_W / 8;
  localparam int AXI_ID_W = 8;
  localparam int AXI_LEN_W = 8;
  localparam logic [2:0] AXI_SIZE_FULL = 3'd5;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [1:0] AXI_RESP_OKAY = 2'b00;
  localparam logic [1:0] AXI_RESP_SLVERR = 2'b10;

  // DRAM organisation: one 64-byte block is two data beats
  localparam int BANKS = 16;
  localparam int BANK_W = 4;
  localparam int ROW_W = 16;
  localparam int COL_W = 6;
  localparam int BEATS_PER_BLOCK = 2;

  // address map of a byte address
  localparam int ADDR_BEAT_LSB = 5;
  localparam int ADDR_COL_LSB = 6;
  localparam int ADDR_BANK_LSB = 12;
  localparam int ADDR_ROW_LSB = 16;
  localparam int ADDR_TOP_LSB = 32;

  // port buffers: 64 beats, so 32 blocks, each way
  localparam int BUFFER_BEATS = 64;
  localparam int BUFFER_BLOCKS = BUFFER_BEATS / BEATS_PER_BLOCK;
  localparam int TAG_W = $clog2(BUFFER_BLOCKS);
  localparam int MACRO_W = 64;
  localparam int MACRO_ADDR_W = 6;
  localparam int MACROS_PER_BUFFER = 5;

  // credits a port may hold
  localparam int CREDIT_MAX = 8;
  localparam int CREDIT_W = 4;

  // scheduler to top command codes
  localparam logic [2:0] CMD_NOP = 3'd0;
  localparam logic [2:0] CMD_ACT = 3'd1;
  localparam logic [2:0] CMD_RD = 3'd2;
  localparam logic [2:0] CMD_WR = 3'd3;
  localparam logic [2:0] CMD_PRE = 3'd4;
  localparam logic [2:0] CMD_PREA = 3'd5;
  localparam logic [2:0] CMD_REF = 3'd6;

  // DFI command codes in dfi_address[13:11]
  localparam int DFI_ADDR_W = 14;
  localparam logic [2:0] DFI_ACT1 = 3'd1;
  localparam logic [2:0] DFI_ACT2 = 3'd2;
  localparam logic [2:0] DFI_RD16 = 3'd3;
  localparam logic [2:0] DFI_WR16 = 3'd4;
  localparam logic [2:0] DFI_PREPB = 3'd5;
  localparam logic [2:0] DFI_PREAB = 3'd6;
  localparam logic [2:0] DFI_REFPB = 3'd7;

  // write data leaves the port this many cycles after the scheduler's command register
  localparam int WRITE_FETCH_CYCLES = 3;

  // slot table
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_REFRESH = 2'd2;

  // degraded-mode action of a port
  localparam logic [1:0] ACTION_KEEP = 2'd0;
  localparam logic [1:0] ACTION_THROTTLE = 2'd1;
  localparam logic [1:0] ACTION_DROP = 2'd2;

  // controller mode
  localparam logic [1:0] MODE_NORMAL = 2'd0;
  localparam logic [1:0] MODE_CHANGING = 2'd1;
  localparam logic [1:0] MODE_DEGRADED = 2'd2;
  localparam logic [1:0] MODE_RETURNING = 2'd3;

  // configuration register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_ERR_COUNT = 16'h0014;
  localparam logic [15:0] REG_TIMING0 = 16'h0020;
  localparam logic [15:0] REG_TIMING1 = 16'h0024;
  localparam logic [15:0] REG_TIMING2 = 16'h0028;
  localparam logic [15:0] REG_TIMING3 = 16'h002C;
  localparam logic [15:0] REG_DFI_TIMING = 16'h0030;
  localparam logic [15:0] REG_IDLE_CLOSE = 16'h0034;
  localparam logic [15:0] REG_CTRLUPD = 16'h0038;
  localparam logic [15:0] REG_SLOT_TABLE_LO = 16'h0040;
  localparam logic [15:0] REG_SLOT_TABLE_HI = 16'h0044;
  localparam logic [15:0] REG_SLOT_CYCLES = 16'h0048;
  localparam logic [15:0] REG_COMMIT = 16'h004C;
  localparam logic [15:0] REG_PORT_CLASS = 16'h0050;
  localparam logic [15:0] REG_THROTTLE = 16'h0054;
  localparam logic [15:0] REG_OVERRUN_LIMIT = 16'h0058;
  localparam logic [15:0] REG_BANK_OWNER = 16'h005C;
  localparam logic [15:0] REG_BANK_RESERVED = 16'h0060;
  localparam logic [15:0] REG_WRITE_BATCH = 16'h0064;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h444D_4301;

  // reset values: LPDDR5-6400 at 1.25 ns
  localparam logic [5:0] RESET_TRCD = 6'd15;
  localparam logic [5:0] RESET_TRP = 6'd15;
  localparam logic [5:0] RESET_TRAS = 6'd34;
  localparam logic [5:0] RESET_TRC = 6'd48;
  localparam logic [5:0] RESET_TWR = 6'd28;
  localparam logic [5:0] RESET_TRTP = 6'd6;
  localparam logic [5:0] RESET_TRRD = 6'd4;
  localparam logic [5:0] RESET_TFAW = 6'd16;
  localparam logic [5:0] RESET_TCCD_S = 6'd2;
  localparam logic [5:0] RESET_TCCD_L = 6'd4;
  localparam logic [5:0] RESET_TWTR = 6'd19;
  localparam logic [5:0] RESET_TRTW = 6'd12;
  localparam logic [7:0] RESET_TRFCPB = 8'd112;
  localparam logic [15:0] RESET_TREFI = 16'd3120;
  localparam logic [5:0] RESET_WRLAT = 6'd9;
  localparam logic [5:0] RESET_RDDATA_EN = 6'd15;
  localparam logic [7:0] RESET_IDLE_CLOSE = 8'd64;
  localparam logic [7:0] RESET_SLOT_CYCLES = 8'd16;
  localparam logic [15:0] RESET_OVERRUN_LIMIT = 16'd512;
  localparam logic [5:0] RESET_WRITE_HIGH = 6'd12;
  localparam logic [5:0] RESET_WRITE_LOW = 6'd4;

  // top level: read return FIFO, register port waits, IRQ_STATUS bits
  localparam int RETURN_FIFO_DEPTH = 32;
  localparam int RETURN_FIFO_INDEX_W = $clog2(RETURN_FIFO_DEPTH);
  localparam int COUNTER_WAIT_CYCLES = 6;
  localparam int HOLD_SETTLE_CYCLES = 4;
  localparam logic [15:0] RESET_CTRLUPD = 16'd0;
  localparam int IRQ_W = 7;
  localparam int IRQ_OVERRUN = 0;
  localparam int IRQ_COMMIT_REFUSED = 1;
  localparam int IRQ_WRITE_PARITY = 2;
  localparam int IRQ_ADDR_ERR = 3;
  localparam int IRQ_MODE_DONE = 4;
  localparam int IRQ_UNEXPECTED_READ = 5;
  localparam int IRQ_COMMIT_DONE = 6;

  // port partition
  localparam int PORT_AR_DEPTH = 16;
  localparam int PORT_AW_DEPTH = 8;
  localparam int PORT_WRITE_QUEUE_DEPTH = 16;
  localparam int PORT_BLOCK_ADDR_W = ADDR_TOP_LSB - ADDR_COL_LSB;
  localparam int PORT_BLOCK_BANK_LSB = ADDR_BANK_LSB - ADDR_COL_LSB;
  localparam int PORT_BLOCK_ROW_LSB = ADDR_ROW_LSB - ADDR_COL_LSB;
  localparam int PORT_BLOCK_COUNT_W = AXI_LEN_W;
  localparam int PORT_BEAT_COUNT_W = AXI_LEN_W + 1;
  localparam int PORT_STAMP_W = 32;
  localparam int PORT_COUNTER_W = 32;
  localparam int PORT_READ_ENTRY_W = PORT_BLOCK_ADDR_W + PORT_BLOCK_COUNT_W + 1;
  localparam int PORT_RETURN_ENTRY_W = AXI_ID_W + 1 + AXI_LEN_W + 1 + PORT_STAMP_W;
  localparam int PORT_WRITE_ENTRY_W = PORT_BLOCK_ADDR_W + 1 + AXI_LEN_W + 1;
  localparam int PORT_RESPONSE_ENTRY_W = AXI_ID_W + 1;
  localparam int PORT_BLOCK_ENTRY_W = TAG_W + PORT_BLOCK_ADDR_W + $clog2(PORT_AW_DEPTH) + 1;

  // scheduler
  localparam int SCHED_GROUPS = 4;
  localparam int SCHED_AGE_CAP = 64;
  localparam int SCHED_STAMP_W = 16;
  localparam int SCHED_COUNT_W = QUEUE_INDEX_W + 1;
  localparam int SCHED_PORT_ENTRIES = QUEUE_DEPTH / NUM_PORTS;
  localparam int SCHED_RANKS = 10;
  localparam int SCHED_RANK_W = 4;
  localparam int SCHED_LOOKAHEAD = 4;
  localparam int SCHED_FETCH_DEPTH = 59;
  localparam int SCHED_TICKS_URGENT = 8;
  localparam int SCHED_COMMIT_CYCLES = 40;
  localparam int SCHED_DIST_W = 13;
  localparam logic [1:0] KIND_ACT = 2'd0;
  localparam logic [1:0] KIND_COL = 2'd1;
  localparam logic [1:0] KIND_PRE = 2'd2;
  localparam logic [1:0] KIND_REF = 2'd3;

endpackage
