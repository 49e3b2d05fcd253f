// Block requests, credits and stop

module dmc_port_request
  import dmc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // read and write blocks ready to go
  input  logic                         read_valid,
  input  logic [PORT_BLOCK_ADDR_W-1:0] read_addr,
  input  logic [TAG_W-1:0]             read_tag,
  output logic                         read_grant,
  input  logic                         write_valid,
  input  logic [PORT_BLOCK_ADDR_W-1:0] write_addr,
  input  logic [TAG_W-1:0]             write_tag,
  output logic                         write_grant,

  // stop as seen at the pin, one cycle late
  output logic                         stopped,

  // request interface to the scheduler
  output logic                         req_valid,
  output logic                         req_write,
  output logic [BANK_W-1:0]            req_bank,
  output logic [ROW_W-1:0]             req_row,
  output logic [COL_W-1:0]             req_col,
  output logic [TAG_W-1:0]             req_tag,
  input  logic                         req_credit,
  input  logic                         req_stop,
  output logic                         req_stop_ack
);

  logic                         credit_q;
  logic [CREDIT_W-1:0]          credits;
  logic                         can_send;
  logic                         read_go;
  logic                         write_go;
  logic                         last_read;
  logic                         sent;
  logic [PORT_BLOCK_ADDR_W-1:0] block_addr;

  // capture the pins
  always_ff @(posedge clk) begin
    credit_q <= req_credit;
    stopped <= req_stop;
  end

  // send only with a credit and while not stopped
  assign can_send = (credits != '0) & ~stopped & ~req_stop_ack;
  assign read_go = read_valid & can_send;
  assign write_go = write_valid & can_send;

  // alternate when both have a block
  assign read_grant = read_go & (~write_go | ~last_read);
  assign write_grant = write_go & ~read_grant;
  assign sent = read_grant | write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else if (sent) begin
      last_read <= read_grant;
    end
  end

  // load the request register
  assign block_addr = read_grant ? read_addr : write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      req_write <= ~read_grant;
      req_col <= block_addr[PORT_BLOCK_BANK_LSB-1:0];
      req_bank <= block_addr[PORT_BLOCK_ROW_LSB-1:PORT_BLOCK_BANK_LSB];
      req_row <= block_addr[PORT_BLOCK_ADDR_W-1:PORT_BLOCK_ROW_LSB];
      req_tag <= read_grant ? read_tag : write_tag;
    end
  end

  // acknowledge stop once the request register is empty
  logic stop_ack_next;

  assign stop_ack_next = stopped & ~req_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_stop_ack <= 1'b0;
    end else begin
      req_stop_ack <= stop_ack_next;
    end
  end

  // Drop every credit on the edge that raises the acknowledge, and any pulse
  // seen while it is high. The scheduler reclaims them all with the acknowledge,
  // so none may be held in a cycle in which it is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (stop_ack_next | req_stop_ack) begin
      credits <= '0;
    end else if (credit_q & ~sent) begin
      if (credits != CREDIT_W'(CREDIT_MAX)) begin
        credits <= credits + 1'b1;
      end
    end else if (sent & ~credit_q) begin
      credits <= credits - 1'b1;
    end
  end

  // The checks below start once a full reset has been seen.
  logic checks_on;
  dmc_checks_arm u_checks_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_on)
  );

  // the scheduler never grants more than the limit
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(credit_q && !sent && !stop_ack_next && !req_stop_ack && credits == CREDIT_W'(CREDIT_MAX)));
      assert (!req_stop_ack || credits == '0);
    end
  end

endmodule
