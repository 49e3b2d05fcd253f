// Register mirror of the core domain

class bench_config;
  int trcd, trp, tras, trc;
  int twr, trtp, trrd, tfaw;
  int tccd_s, tccd_l, twtr, trtw;
  int trfcpb, trefi;
  int wrlat, rddata_en;
  int idle_close, ctrlupd;
  bit [31:0] irq_enable = 0;
  bit [31:0] slot_table_lo, slot_table_hi, slot_cycles;
  bit [31:0] port_class, throttle, overrun_limit;
  bit [31:0] bank_owner, bank_reserved, write_batch;
  bit [31:0] timing0, timing1, timing2, timing3, dfi_timing;

  // cycle of the last write to BANK_OWNER or BANK_RESERVED, taken at the
  // start of its transfer
  int bank_map_at = -1000000;

  function new();
    reset();
  endfunction

  function void reset();
    timing0 = 32'h3022_0F0F;
    timing1 = 32'h1004_061C;
    timing2 = 32'h0C13_0402;
    timing3 = 32'h000C_3070;
    dfi_timing = 32'h0000_0F09;
    idle_close = 64;
    ctrlupd = 0;
    irq_enable = 0;
    slot_table_lo = 0;
    slot_table_hi = 0;
    slot_cycles = 16;
    port_class = 0;
    throttle = 0;
    overrun_limit = 512;
    bank_owner = 0;
    bank_reserved = 0;
    write_batch = 32'h0000_040C;
    decode();
  endfunction

  function void decode();
    trcd = timing0[5:0];
    trp = timing0[13:8];
    tras = timing0[21:16];
    trc = timing0[29:24];
    twr = timing1[5:0];
    trtp = timing1[13:8];
    trrd = timing1[21:16];
    tfaw = timing1[29:24];
    tccd_s = timing2[5:0];
    tccd_l = timing2[13:8];
    twtr = timing2[21:16];
    trtw = timing2[29:24];
    trfcpb = timing3[7:0];
    trefi = timing3[23:8];
    wrlat = dfi_timing[5:0];
    rddata_en = dfi_timing[13:8];
  endfunction

  // follow a register write that the core domain accepted
  function void write(bit [15:0] addr, bit [31:0] data);
    case (addr)
      REG_IRQ_ENABLE:    irq_enable = data & 32'h7F;
      REG_TIMING0:       timing0 = data & 32'h3F3F_3F3F;
      REG_TIMING1:       timing1 = data & 32'h3F3F_3F3F;
      REG_TIMING2:       timing2 = data & 32'h3F3F_3F3F;
      REG_TIMING3:       timing3 = data & 32'h00FF_FFFF;
      REG_DFI_TIMING:    dfi_timing = data & 32'h0000_3F3F;
      REG_IDLE_CLOSE:    idle_close = data[7:0];
      REG_CTRLUPD:       ctrlupd = data[15:0];
      REG_SLOT_TABLE_LO: slot_table_lo = data;
      REG_SLOT_TABLE_HI: slot_table_hi = data;
      REG_SLOT_CYCLES:   slot_cycles = data & 32'hFF;
      REG_PORT_CLASS:    port_class = data & 32'hF7F7_F7F7;
      REG_THROTTLE:      throttle = data;
      REG_OVERRUN_LIMIT: overrun_limit = data & 32'hFFFF;
      REG_BANK_OWNER: begin
        bank_owner = data;
        bank_map_at = bench_log::now;
      end
      REG_BANK_RESERVED: begin
        bank_reserved = data & 32'hFFFF;
        bank_map_at = bench_log::now;
      end
      REG_WRITE_BATCH:   write_batch = data & 32'h0000_3F3F;
      default: ;
    endcase
    decode();
  endfunction

  // value that a read of a plain register returns; -1 for the others
  function longint expected(bit [15:0] addr);
    case (addr)
      REG_ID:            return ID_VALUE;
      REG_CTRL:          return 0;
      REG_COMMIT:        return 0;
      REG_IRQ_ENABLE:    return irq_enable;
      REG_TIMING0:       return timing0;
      REG_TIMING1:       return timing1;
      REG_TIMING2:       return timing2;
      REG_TIMING3:       return timing3;
      REG_DFI_TIMING:    return dfi_timing;
      REG_IDLE_CLOSE:    return idle_close;
      REG_CTRLUPD:       return ctrlupd;
      REG_SLOT_TABLE_LO: return slot_table_lo;
      REG_SLOT_TABLE_HI: return slot_table_hi;
      REG_SLOT_CYCLES:   return slot_cycles;
      REG_PORT_CLASS:    return port_class;
      REG_THROTTLE:      return throttle;
      REG_OVERRUN_LIMIT: return overrun_limit;
      REG_BANK_OWNER:    return bank_owner;
      REG_BANK_RESERVED: return bank_reserved;
      REG_WRITE_BATCH:   return write_batch;
      default:           return -1;
    endcase
  endfunction

  function bit is_hi(int port);
    return port_class[8*port];
  endfunction

  function int action(int port);
    return port_class[8*port+1 +: 2];
  endfunction

  function int throttle_limit(int port);
    return throttle[8*port +: 8];
  endfunction

  function int bank_owner_of(int bank);
    return bank_owner[2*bank +: 2];
  endfunction

  // owner port of a private bank, -1 for a shared bank
  function int private_owner(int bank);
    if (bank_reserved[bank]) return bank_owner[2*bank +: 2];
    return -1;
  endfunction
endclass
