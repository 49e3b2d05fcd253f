// DFI write data station with byte parity check

module dmc_top_wr_station
  import dmc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // merged pairs P0/P1 and P2/P3
  input  logic                  low_valid,
  input  logic [AXI_DATA_W-1:0] low_data,
  input  logic [AXI_STRB_W-1:0] low_strb,
  input  logic [AXI_STRB_W-1:0] low_par,
  input  logic                  high_valid,
  input  logic [AXI_DATA_W-1:0] high_data,
  input  logic [AXI_STRB_W-1:0] high_strb,
  input  logic [AXI_STRB_W-1:0] high_par,

  // DFI pins
  output logic [AXI_DATA_W-1:0] dfi_wrdata,
  output logic [AXI_STRB_W-1:0] dfi_wrdata_mask,
  output logic                  dfi_wrdata_en,

  // bytes that failed the check in one beat, two cycles after the pins
  output logic [5:0]            parity_fail_bytes
);

  logic                  beat_valid;
  logic [AXI_DATA_W-1:0] beat_data;
  logic [AXI_STRB_W-1:0] beat_strb;
  logic [AXI_STRB_W-1:0] beat_par;
  logic [AXI_STRB_W-1:0] beat_fail;
  logic                  station_clk;
  logic [AXI_STRB_W-1:0] fail_q;
  logic [5:0]            fail_sum;

  // merge the pairs: each is already gated by its valids
  assign beat_valid = low_valid | high_valid;
  assign beat_data = low_data | high_data;
  assign beat_strb = low_strb | high_strb;
  assign beat_par = low_par | high_par;

  // check odd parity of each byte
  always_comb begin
    for (int i = 0; i < AXI_STRB_W; i++) begin
      beat_fail[i] = ~(^{beat_data[8*i +: 8], beat_par[i]});
    end
  end

  // Gate the station clock by the beat valid. It also runs in reset, so that
  // the idle merge (all zero) clears the station.
  dmc_clock_gate u_station_gate (
    .clk     (core_clk),
    .en      (beat_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (station_clk)
  );

  // register the beat at the pins, masking failed bytes
  always_ff @(posedge station_clk) begin
    dfi_wrdata <= beat_data;
    dfi_wrdata_mask <= ~beat_strb | beat_fail;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dfi_wrdata_en <= 1'b0;
      fail_q <= '0;
    end else begin
      dfi_wrdata_en <= beat_valid;
      fail_q <= beat_valid ? beat_fail : '0;
    end
  end

  // count the failed bytes of the beat
  always_comb begin
    fail_sum = '0;
    for (int i = 0; i < AXI_STRB_W; i++) begin
      fail_sum = fail_sum + {5'b0, fail_q[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      parity_fail_bytes <= '0;
    end else begin
      parity_fail_bytes <= fail_sum;
    end
  end

endmodule
