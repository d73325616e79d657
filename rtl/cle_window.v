// Tap window

module cle_window #(
    parameter LANES = 2,
    parameter LANE  = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_strobe,
    input  wire [5:0]  in_position,
    input  wire [1:0]  in_stream,
    input  wire [2:0]  in_tag,
    input  wire [47:0] shift,
    output reg         out_valid,
    output reg  [7:0]  out_row,
    output reg  [1:0]  out_stream,
    output reg         out_first
);

    wire [1:0] group = in_tag[1:0];

    // Pick SHIFT of the lane's hypothesis
    wire [2:0] hypothesis = (LANES == 2) ? {group, LANE[0]} : {1'b0, group};
    wire [5:0] hypothesis_shift = shift[6*hypothesis +: 6];

    // Undo the bit reversal and move lag n to tap m = (n - SHIFT) mod 64
    wire [5:0] lag = {in_position[0], in_position[1], in_position[2], in_position[3], in_position[4], in_position[5]};
    wire [5:0] tap = lag - hypothesis_shift;

    always @(posedge clk) begin
        out_row    <= {group, tap};
        out_stream <= in_stream;
        out_first  <= in_tag[2];
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_strobe;
        end
    end

endmodule
