module rfe_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import rfe_model::*;

  real         skew_ns = 1.0;
  int          timeout_cycles = 4000;
  logic [63:0] seed = 64'h0F1E_2D3C_4B5A_6978;

  int     errors = 0;
  bit     busy = 0;
  bit     fields_held = 0;    // fields set by the test stay until the next access
  longint accesses = 0;
  longint cycle = 0;

  // PORT HISTORY FOR THE HANDSHAKE CHECKS
  bit ack_before = 0;
  bit req_before = 0;
  bit core_reset_arrived = 0;   // since the last reg_clk edge
  bit port_reset_arrived = 0;

  task automatic report(string text);
    errors++;
    $display("ERROR t=%0.1f ns reg: %s", $realtime, text);
  endtask

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // A port reset lowers the request at once, as the host's own reset would
  always @(negedge reg_rst_n)
    reg_req = 0;

  // Address and data toggle between accesses, so the port must sample them only under a request
  always @(posedge reg_clk) begin
    if (!busy && !fields_held) begin
      #(skew_ns);
      if (!busy && !fields_held) begin
        reg_we = next_random(seed) % 2 == 1;
        reg_addr = 8'(next_random(seed));
        reg_wdata = next_random(seed);
      end
    end
  end

  // Fields driven with no request, as a host does when it sets up its next access
  task automatic hold_fields(bit write, logic [7:0] address, logic [31:0] value);
    fields_held = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
  endtask

  // 4-PHASE HANDSHAKE
  // acknowledged: reg_ack was seen high; completed: the whole handshake ended without a port reset. A port
  // reset may span no reg_clk edge, so each wait also ends when it falls.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] value,
                        output logic [31:0] data, output bit acknowledged, output bit completed);
    int waited = 0;
    data = '0;
    acknowledged = 0;
    completed = 0;
    while (busy)
      @(posedge reg_clk);
    busy = 1;
    @(posedge reg_clk);
    #(skew_ns);
    if (!reg_rst_n) begin
      busy = 0;
      return;
    end
    fields_held = 0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        busy = 0;
        return;
      end
      if (reg_ack) begin
        data = reg_rdata;
        acknowledged = 1;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("no reg_ack within %0d reg_clk cycles (%s %h)", timeout_cycles, write ? "write" : "read", address));
        reg_req = 0;
        busy = 0;
        return;
      end
    end
    #(skew_ns);
    reg_req = 0;
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        busy = 0;
        return;
      end
      if (!reg_ack)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        report("reg_ack did not fall after reg_req fell");
        busy = 0;
        return;
      end
    end
    accesses++;
    completed = 1;
    busy = 0;
  endtask

  // PORT CHECKS
  // Either reset drops reg_ack at once; reg_rdata may wait for the next reg_clk edge
  always @(negedge core_rst_n) begin
    core_reset_arrived = 1;
    #0.05;
    if (reg_ack)
      report("reg_ack still high after the core reset arrived");
  end

  always @(negedge reg_rst_n) begin
    port_reset_arrived = 1;
    #0.05;
    if (reg_ack)
      report("reg_ack still high after the port reset arrived");
  end

  always @(posedge reg_clk)
    check_port();

  // Outputs change only at reg_clk edges and when a reset arrives, so values sampled at each edge cover the cycle before
  task automatic check_port();
    cycle++;
    if (!reg_ack && reg_rdata != 32'd0 && !port_reset_arrived && !core_reset_arrived)
      report($sformatf("reg_rdata %h while reg_ack is low (reg_rst_n %b, core_rst_n %b, reg_req %b, reg_ack before %b)", reg_rdata,
                       reg_rst_n, core_rst_n, req_before, ack_before));
    if (!reg_rst_n && reg_ack)
      report("reg_ack high during the port reset");
    if (!core_rst_n && reg_ack)
      report("reg_ack high during the core reset");
    if (reg_ack && !ack_before && !req_before)
      report("reg_ack rose without a request");
    if (!reg_ack && ack_before && req_before && reg_rst_n && core_rst_n && !core_reset_arrived && !port_reset_arrived)
      report("reg_ack fell while reg_req was still high");
    ack_before = reg_ack;
    req_before = reg_req;
    core_reset_arrived = 0;
    port_reset_arrived = 0;
  endtask

endmodule
