// DFI command station and read data enable

module dmc_top_cmd_station
  import dmc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic [5:0]            rddata_en_delay,

  // scheduler command register
  input  logic                  cmd_valid,
  input  logic [2:0]            cmd_code,
  input  logic [BANK_W-1:0]     cmd_bank,
  input  logic [ROW_W-1:0]      cmd_row,
  input  logic [COL_W-1:0]      cmd_col,

  // DFI pins
  output logic                  dfi_cs,
  output logic [DFI_ADDR_W-1:0] dfi_address,
  output logic                  dfi_rddata_en
);

  localparam int HISTORY = 62;

  logic               act2_pending;
  logic [8:0]         act2_row;
  logic               command_cs;
  logic [2:0]         command_code;
  logic [10:0]        command_payload;
  logic               read_at_pins;
  logic [HISTORY-1:0] read_history;
  logic [HISTORY:0]   read_taps;
  logic [5:0]         history_index;
  logic               enable_tap;
  logic               enable_tap_q;

  // encode the command
  always_comb begin
    command_cs = 1'b0;
    command_code = '0;
    command_payload = '0;
    if (act2_pending) begin
      command_cs = 1'b1;
      command_code = DFI_ACT2;
      command_payload = {act2_row, 2'b00};
    end else if (cmd_valid) begin
      unique case (cmd_code)
        CMD_ACT: begin
          command_cs = 1'b1;
          command_code = DFI_ACT1;
          command_payload = {cmd_bank, cmd_row[15:9]};
        end
        CMD_RD: begin
          command_cs = 1'b1;
          command_code = DFI_RD16;
          command_payload = {cmd_bank, cmd_col, 1'b0};
        end
        CMD_WR: begin
          command_cs = 1'b1;
          command_code = DFI_WR16;
          command_payload = {cmd_bank, cmd_col, 1'b0};
        end
        CMD_PRE: begin
          command_cs = 1'b1;
          command_code = DFI_PREPB;
          command_payload = {cmd_bank, 7'b0};
        end
        CMD_PREA: begin
          command_cs = 1'b1;
          command_code = DFI_PREAB;
          command_payload = '0;
        end
        CMD_REF: begin
          command_cs = 1'b1;
          command_code = DFI_REFPB;
          command_payload = {cmd_bank, 7'b0};
        end
        default: ;
      endcase
    end
  end

  // register the command at the pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dfi_cs <= 1'b0;
      dfi_address <= '0;
      act2_pending <= 1'b0;
    end else begin
      dfi_cs <= command_cs;
      dfi_address <= {command_code, command_payload};
      act2_pending <= ~act2_pending & cmd_valid & (cmd_code == CMD_ACT);
    end
  end

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (core_clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // the scheduler leaves the cycle after an ACT free
  always_ff @(posedge core_clk) begin
    if (checks_on && rst_n && act2_pending) begin
      assert (!cmd_valid);
    end
  end

  // keep the low row bits for the second activate cycle
  always_ff @(posedge core_clk) begin
    if (cmd_valid && cmd_code == CMD_ACT) begin
      act2_row <= cmd_row[8:0];
    end
  end

  // record the cycles in which RD16 is at the pins
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_at_pins <= 1'b0;
      read_history <= '0;
    end else begin
      read_at_pins <= ~act2_pending & cmd_valid & (cmd_code == CMD_RD);
      read_history <= {read_history[HISTORY-2:0], read_at_pins};
    end
  end

  // Tap the history RDDATA_EN - 1 cycles back, so that the enable register is
  // high RDDATA_EN and RDDATA_EN + 1 cycles after the RD16 cycle. A delay of 0
  // acts as 1.
  assign history_index = (rddata_en_delay == '0) ? 6'd0 : rddata_en_delay - 6'd1;

  assign read_taps = {read_history, read_at_pins};
  assign enable_tap = read_taps[history_index];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable_tap_q <= 1'b0;
      dfi_rddata_en <= 1'b0;
    end else begin
      enable_tap_q <= enable_tap;
      dfi_rddata_en <= enable_tap | enable_tap_q;
    end
  end

endmodule
