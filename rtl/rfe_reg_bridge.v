// Register port on reg_clk and its four-phase crossing into the core clock domain.
module rfe_reg_bridge (
  // register port
  input         reg_clk,
  input         reg_rst,
  input         core_rst_reg_sync_n,  // core reset on reg_clk, asserts at once
  input         reg_req,
  input         reg_we,
  input  [7:2]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack_q,        // ANDed with both resets at the pin
  output [31:0] reg_rdata,

  // core side
  input         core_clk,
  input         core_rst,
  output        access_valid,
  output        access_we,
  output [7:2]  access_addr,
  output [31:0] access_wdata,
  input         access_done,
  input  [31:0] access_rdata
);

  // port side
  reg        request_q;
  reg        write_q;
  reg [7:2]  address_q;
  reg [31:0] wdata_q;
  reg        forward_q;         // request level to the core
  reg        ack_q;
  reg [31:0] rdata_q;

  // core side
  reg        access_q;
  reg        core_ack_q;
  reg        core_busy_q;
  wire       request_seen;

  // core levels on reg_clk
  wire core_reset_seen;
  wire core_busy_seen;
  wire core_ack_seen;

  // PORT SIDE
  rfe_sync #(
    .WIDTH(3)
  ) u_core_levels (
    .clk(reg_clk),
    .data_in({core_rst, core_busy_q, core_ack_q}),
    .data_out({core_reset_seen, core_busy_seen, core_ack_seen})
  );

  // A new request waits until the core is idle. The busy level covers the ack phase and falls a
  // cycle after the ack, so it also stands for the ack. After a port reset it still shows an
  // access that the core took before the reset.
  wire port_idle = ~forward_q & ~ack_q & ~core_busy_seen;

  // An ack counts only for a request still forwarded and not while the core is in reset. An access
  // that the core finishes in the edge where its reset starts is therefore not acknowledged, and a
  // request still held is done again after the reset. The synchronized core reset clears the ack
  // and read data flops at the first reg_clk edge of a core reset, because the pin gate only
  // covers reg_ack.
  wire ack_next = ~reg_rst & core_rst_reg_sync_n & ~core_reset_seen & core_ack_seen & (forward_q | ack_q);

  // pin registers
  always @(posedge reg_clk) begin
    if (reg_rst)
      request_q <= 1'b0;
    else
      request_q <= reg_req;
  end

  // Access fields load only while the port sees the core idle, since after a port reset the host may
  // drive a new access before the old one is done. The core side reads them only in the cycle in which
  // it takes the access and keeps a drain write's own, so fields loaded while the busy level of a taken
  // access is still crossing change nothing.
  always @(posedge reg_clk) begin
    if (port_idle) begin
      write_q <= reg_we;
      address_q <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // forward and acknowledge
  always @(posedge reg_clk) begin
    if (reg_rst)
      forward_q <= 1'b0;
    else
      forward_q <= request_q & (forward_q | port_idle);
  end

  always @(posedge reg_clk) begin
    ack_q <= ack_next;
  end

  // The core holds its read data from before its ack rises until the next access, so it is stable here.
  always @(posedge reg_clk) begin
    rdata_q <= access_rdata & {32{ack_next}};
  end

  assign reg_ack_q = ack_q;
  assign reg_rdata = rdata_q;

  // CORE SIDE
  rfe_sync u_request (
    .clk(core_clk),
    .data_in(forward_q),
    .data_out(request_seen)
  );

  assign access_valid = request_seen & ~access_q & ~core_ack_q;

  always @(posedge core_clk) begin
    if (core_rst) begin
      access_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      access_q <= access_valid | (access_q & ~access_done);
      core_ack_q <= (access_q & access_done) | (core_ack_q & request_seen);
    end
  end

  // The busy level has no reset, because through a core reset it must keep echoing the request.
  // The port then never takes the core for idle while a request it forwarded is on its way.
  always @(posedge core_clk) begin
    core_busy_q <= request_seen | access_q | core_ack_q;
  end

  assign access_we = write_q;
  assign access_addr = address_q;
  assign access_wdata = wdata_q;

endmodule
