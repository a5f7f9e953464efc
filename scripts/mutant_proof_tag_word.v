// Tag SRAM model that keeps one word, chosen freely in the first step, and reads a free value elsewhere.
module fakeram_32x46_tracked (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  // The tracked word and its first contents are free inputs of the first step, held from then on. Every
  // other word, and an edge with ce_in low, gives a free value in every step.
  wire [4:0]  proof_choice;
  wire [45:0] proof_start;
  wire [45:0] proof_other;

  // Initial values keep synthesis from folding these flops into constants.
  reg         proof_started = 1'b0;
  reg  [4:0]  proof_word_q  = 5'd0;
  reg  [45:0] proof_kept_q  = 46'd0;

  wire [4:0]  proof_word = proof_started ? proof_word_q : proof_choice;
  wire [45:0] proof_kept = proof_started ? proof_kept_q : proof_start;
  wire        here       = addr_in == proof_word;

  always @(posedge clk) begin
    proof_started <= 1'b1;
    proof_word_q  <= proof_word;
    proof_kept_q  <= (ce_in & we_in & here) ? wd_in : proof_kept;
    if (ce_in & here)
      rd_out <= proof_kept;
    else
      rd_out <= proof_other;
  end

endmodule
