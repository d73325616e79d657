// PLL black box
module cle_pll (
    input  wire       REFCLK,
    input  wire       EN,
    input  wire [6:0] MULT_INT,
    input  wire [7:0] MULT_FRAC,
    output wire       CLKOUT,
    output wire       LOCK
);

endmodule
