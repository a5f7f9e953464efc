// Failure bits that count only while an assumption has held in every cycle so far.
module proof_fold #(
  parameter WIDTH = 1
) (
  input              clk,
  input              assumption,
  input  [WIDTH-1:0] fail,
  output [WIDTH-1:0] bad
);

  reg broken_q = 1'b0;

  always @(posedge clk)
    broken_q <= broken_q | ~assumption;

  assign bad = fail & {WIDTH{assumption & ~broken_q}};

endmodule
