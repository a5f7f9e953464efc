`timescale 1ns/10ps

module scan_shift_tb;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [16:0] scan_in = 17'd0;
  wire [16:0] scan_out;
  reg [16:0] pattern [0:65535];
  reg [1023:0] pattern_file;
  integer cycles;
  integer cycle;

  edisto_rfe dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .cand_valid(1'b0),
    .cand_ready(),
    .cand_data(64'd0),
    .win_valid(),
    .win_ready(1'b0),
    .win_data(),
    .win_tag(),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_arid(),
    .axi_araddr(),
    .axi_arlen(),
    .axi_arsize(),
    .axi_arburst(),
    .axi_arcache(),
    .axi_arprot(),
    .axi_rvalid(1'b0),
    .axi_rready(),
    .axi_rid(6'd0),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both at the shift period of 10 ns and in phase; no chain crosses between them.
  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // SHIFT
  // Bit k enters at 10k+1 ns, the edge at 10k+5 ns takes it, and the outputs are read at 10k+9 ns.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing +patterns or +cycles");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #8 $display("OUT %b", scan_out);
      #1;
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
