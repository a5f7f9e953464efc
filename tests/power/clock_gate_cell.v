// Model of an ASAP7 ICG cell, renamed to each ICG master that the netlist uses.
/*verilator tracing_off*/
module CLOCK_GATE_CELL (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  // ENABLE LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
