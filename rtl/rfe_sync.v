// Two-flop synchronizer for independent single-bit levels.
module rfe_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] first_stage;
  reg [WIDTH-1:0] second_stage;

  // No reset on the stages: they carry the other domain's live level, which a reset of this
  // domain must not change, and nothing sits in front of the second stage to eat settling time.
  always @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
