// Reset synchronizer
module cle_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    (* async_reg = "true" *) reg capture;
    (* async_reg = "true" *) reg settle;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            capture <= 1'b0;
            settle <= 1'b0;
        end else begin
            capture <= 1'b1;
            settle <= capture;
        end
    end

    assign rst_n = settle;

endmodule
