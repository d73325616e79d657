// IDFT butterfly stage

module cle_idft_butterfly #(
    parameter WIDTH  = 16,
    parameter BIT    = 5,
    parameter ROTATE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             advance,
    input  wire [WIDTH-1:0] in_re,
    input  wire [WIDTH-1:0] in_im,
    input  wire [5:0]       in_index,
    input  wire [1:0]       in_stream,
    input  wire             in_valid,
    input  wire [2:0]       in_tag,
    output wire [5:0]       next_index,
    output reg  [WIDTH:0]   out_re,
    output reg  [WIDTH:0]   out_im,
    output reg  [5:0]       out_index,
    output reg  [1:0]       out_stream,
    output reg              out_valid,
    output reg  [2:0]       out_tag
);

    localparam LENGTH = 4 << BIT;
    localparam ENTRY  = 2 * (WIDTH + 1);

    wire gated_clk;

    cle_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Decode the half from the carried index
    wire second = in_index[BIT];
    wire rotate;

    generate
        if (ROTATE) begin : g_rotate
            assign rotate = second & in_index[BIT+1];
        end else begin : g_plain
            assign rotate = 1'b0;
        end
    endgenerate

    // Label the output D positions back
    // The sum of a second half and a stored difference both belong D positions before the incoming
    // index, borrowing into the upper bits, so the label is a subtraction and not a bit flip.
    assign next_index = in_index - (6'd1 << BIT);

    // Take the partner from the end of the delay line
    reg  [LENGTH*ENTRY-1:0] line;
    wire [WIDTH:0]          delayed_re = line[LENGTH*ENTRY-1 -: WIDTH+1];
    wire [WIDTH:0]          delayed_im = line[(LENGTH-1)*ENTRY +: WIDTH+1];

    // Multiply the second operand by +j where the index asks for it
    wire [WIDTH:0] input_re   = {in_re[WIDTH-1], in_re};
    wire [WIDTH:0] input_im   = {in_im[WIDTH-1], in_im};
    wire [WIDTH:0] operand_re = rotate ? input_im : input_re;
    wire [WIDTH:0] operand_im = rotate ? input_re : input_im;

    wire [WIDTH:0] sum_re        = rotate ? delayed_re - operand_re : delayed_re + operand_re;
    wire [WIDTH:0] difference_re = rotate ? delayed_re + operand_re : delayed_re - operand_re;
    wire [WIDTH:0] sum_im        = delayed_im + operand_im;
    wire [WIDTH:0] difference_im = delayed_im - operand_im;

    // Store the first half, or the differences of the second half
    always @(posedge gated_clk) begin
        if (second) begin
            line <= {line[(LENGTH-1)*ENTRY-1:0], difference_re, difference_im};
        end else begin
            line <= {line[(LENGTH-1)*ENTRY-1:0], input_re, input_im};
        end
    end

    // Send the sums of the second half, else the stored differences
    reg [2:0] held_tag;
    reg       held_valid;

    always @(posedge gated_clk) begin
        out_index  <= next_index;
        out_stream <= in_stream;
        if (second) begin
            out_re   <= sum_re;
            out_im   <= sum_im;
            out_tag  <= in_tag;
            held_tag <= in_tag;
        end else begin
            out_re  <= delayed_re;
            out_im  <= delayed_im;
            out_tag <= held_tag;
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            held_valid <= 1'b0;
        end else if (second) begin
            out_valid  <= in_valid;
            held_valid <= in_valid;
        end else begin
            out_valid <= held_valid;
        end
    end

endmodule
