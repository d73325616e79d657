// Covariance memory macro
module cle_sram_256x256 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [255:0] wd_in,
  output [255:0] rd_out
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
