// Reset synchronizer that asserts at once and releases on the second clock edge.
module rfe_reset_sync (
  input  clk,
  input  async_rst_n,
  output rst_n
);

  reg first_stage;
  reg second_stage;

  // Written as flops with an asynchronous clear rather than as kit cells, because the kit's model of
  // DFFASRHQNx1 collapses the two stages into one in Verilator. Synthesis maps both flops to that cell.
  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n = second_stage;

endmodule
