// Two-flop synchronizer
module cle_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH-1:0] capture;
    (* async_reg = "true" *) reg [WIDTH-1:0] settle;

    always @(posedge clk) begin
        capture <= d;
        settle <= capture;
    end

    assign q = settle;

endmodule
