// Testbench package

package bench_pkg;
  import dmc_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int NEVER = -1000000;
  localparam int FOREVER = 1 << 30;
  localparam int ALL_PORTS = NUM_PORTS;

  // a 64-byte block is named by addr[31:6] = {row, bank, col}
  typedef bit [25:0] block_t;

  // DRAM command kinds seen at the DFI pins
  typedef enum int {
    DRAM_ACT,
    DRAM_RD,
    DRAM_WR,
    DRAM_PRE,
    DRAM_PREA,
    DRAM_REF
  } dram_cmd_e;

  typedef struct {
    int        at;
    dram_cmd_e kind;
    int        bank;
    int        row;
    int        col;
  } dram_cmd_t;

  // Timing of the specification at the pins. A request accepted at an AXI
  // pin in cycle a is in the scheduler queue from a+3 and can drive its first
  // command on the DFI pins from a+6 (selection at a+4, station at a+5).
  localparam int QUEUE_DELAY = 3;
  localparam int PIN_DELAY = 6;
  localparam int READ_CMD_BOUND = 6;
  localparam int READ_DATA_BOUND = 7;

  // the first pin cycle of frame 0 follows the first init_complete cycle
  localparam int FRAME_START_DELAY = 5;

  // reset lengths of the specification
  localparam int CORE_RESET_MIN_CORE = 32;
  localparam int CORE_RESET_MIN_CFG = 4;
  localparam int CFG_RESET_MIN_CFG = 4;

  // counting the first edge that samples core_rst_n low as 1, the readies are
  // low after edge 3 and the logic behind the pins is reset after edge 6
  localparam int READY_FALL_CYCLES = 3;
  localparam int RESET_LOGIC_CYCLES = 6;

  // cfg_rst_n passes its own two-flop synchroniser before the front end's
  // synchronous reset acts, so cfg_ack and cfg_irq are low after the third edge
  localparam int CFG_RESET_ACT_CYCLES = 3;

  // refresh gap allowed per bank, in units of tREFI
  localparam int REFRESH_GAP_TREFI = 2;

  // odd parity per byte
  function automatic bit [AXI_ADDR_PAR_W-1:0] addr_parity(bit [AXI_ADDR_W-1:0] addr);
    bit [AXI_ADDR_PAR_W-1:0] par;
    for (int i = 0; i < AXI_ADDR_PAR_W; i++) begin
      par[i] = ~^addr[8*i +: 8];
    end
    return par;
  endfunction

  function automatic bit [AXI_STRB_W-1:0] data_parity(bit [AXI_DATA_W-1:0] data);
    bit [AXI_STRB_W-1:0] par;
    for (int i = 0; i < AXI_STRB_W; i++) begin
      par[i] = ~^data[8*i +: 8];
    end
    return par;
  endfunction

  // contents of a block never written since the DRAM was reset
  function automatic bit [AXI_DATA_W-1:0] init_pattern(block_t key, bit beat);
    bit [AXI_DATA_W-1:0] data;
    bit [31:0] word;
    word = {key, 5'd0, beat} ^ 32'h5A3C_96E1;
    for (int i = 0; i < 8; i++) begin
      word = word * 32'h0019_660D + 32'h3C6E_F35F;
      data[32*i +: 32] = word;
    end
    return data;
  endfunction

  function automatic block_t block_of(bit [AXI_ADDR_W-1:0] addr);
    return addr[31:6];
  endfunction

  function automatic bit [AXI_ADDR_W-1:0] make_addr(int bank, int row, int col);
    bit [AXI_ADDR_W-1:0] addr;
    addr = '0;
    addr[ADDR_ROW_LSB +: ROW_W] = row[ROW_W-1:0];
    addr[ADDR_BANK_LSB +: BANK_W] = bank[BANK_W-1:0];
    addr[ADDR_COL_LSB +: COL_W] = col[COL_W-1:0];
    return addr;
  endfunction

  function automatic block_t make_block(int bank, int row, int col);
    return block_of(make_addr(bank, row, col));
  endfunction

  function automatic int key_bank(block_t key);
    return int'(key[9:6]);
  endfunction

  function automatic int key_row(block_t key);
    return int'(key[25:10]);
  endfunction

  function automatic int key_col(block_t key);
    return int'(key[5:0]);
  endfunction

  function automatic string cmd_name(dram_cmd_e kind);
    case (kind)
      DRAM_ACT:  return "ACT";
      DRAM_RD:   return "RD16";
      DRAM_WR:   return "WR16";
      DRAM_PRE:  return "PREpb";
      DRAM_PREA: return "PREab";
      default:   return "REFpb";
    endcase
  endfunction

  typedef class judge_request;

  `include "bench_log.svh"
  `include "bench_config.svh"
  `include "dram_view.svh"
  `include "dram_model.svh"
  `include "scoreboard.svh"
  `include "axi_txn.svh"
  `include "slot_judge.svh"
  `include "axi_master.svh"
  `include "cfg_master.svh"
  `include "bench_env.svh"

endpackage
