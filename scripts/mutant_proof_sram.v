// Proof models of the fakeram pins, with read data from outside and each access kept for the compare.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  // The proof drives both designs' stored and idle words with the same values. Stored words stand for the
  // array, whose contents agree while both designs have made the same accesses. An edge with ce_in low gives
  // an unknown word, and a design whose clock did not tick keeps its last word.
  wire [63:0] proof_stored;
  wire [63:0] proof_idle;

  (* keep *) reg proof_access_toggle;
  (* keep *) reg [7:0] proof_access_address;
  (* keep *) reg proof_access_write;
  (* keep *) reg [63:0] proof_access_data;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out               <= proof_stored;
      proof_access_toggle  <= ~proof_access_toggle;
      proof_access_address <= addr_in;
      proof_access_write   <= we_in;
      proof_access_data    <= we_in ? wd_in : 64'd0;
    end else begin
      rd_out <= proof_idle;
    end
  end

endmodule

module fakeram_32x46 (
  output reg [45:0] rd_out,
  input      [4:0]  addr_in,
  input             we_in,
  input      [45:0] wd_in,
  input             clk,
  input             ce_in
);

  wire [45:0] proof_stored;
  wire [45:0] proof_idle;

  (* keep *) reg proof_access_toggle;
  (* keep *) reg [4:0] proof_access_address;
  (* keep *) reg proof_access_write;
  (* keep *) reg [45:0] proof_access_data;

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out               <= proof_stored;
      proof_access_toggle  <= ~proof_access_toggle;
      proof_access_address <= addr_in;
      proof_access_write   <= we_in;
      proof_access_data    <= we_in ? wd_in : 46'd0;
    end else begin
      rd_out <= proof_idle;
    end
  end

endmodule
