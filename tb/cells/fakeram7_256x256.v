// Single-port RAM model, 256 bits by 256 words
`timescale 1ns/1ps
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  // Write replaces the word; read gives the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
