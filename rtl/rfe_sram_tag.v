// Tag SRAM wrapper around one 32x46 macro.
module rfe_sram_tag (
  input         clk,
  input         enable,
  input         write,
  input  [4:0]  address,
  input  [45:0] write_data,
  output [45:0] read_data
);

  fakeram_32x46 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
