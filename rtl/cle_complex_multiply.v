// Complex multiplier with rounding

module cle_complex_multiply #(
    parameter WIDTH    = 16,
    parameter SATURATE = 0
) (
    input  wire                                     clk,
    input  wire [14:0]                              cos_magnitude,
    input  wire                                     cos_negative,
    input  wire [14:0]                              sin_magnitude,
    input  wire                                     sin_negative,
    input  wire [WIDTH-1:0]                         in_re,
    input  wire [WIDTH-1:0]                         in_im,
    output reg  [(SATURATE ? WIDTH : WIDTH + 1)-1:0] out_re,
    output reg  [(SATURATE ? WIDTH : WIDTH + 1)-1:0] out_im
);

    localparam TOTAL = WIDTH + 16;
    localparam ROWS  = 19;

    // Recode a coefficient into radix-4 Booth digits {negative, two, one}
    function [23:0] booth_digits;
        input [14:0] magnitude;
        input        negative;
        reg   [16:0] bits;
        reg   [7:0]  one;
        reg   [7:0]  two;
        reg   [7:0]  minus;
        integer      j;
        begin
            bits = {1'b0, magnitude, 1'b0};
            for (j = 0; j < 8; j = j + 1) begin
                one[j]   = bits[2*j+1] ^ bits[2*j];
                two[j]   = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
                minus[j] = bits[2*j+2] ^ negative;
            end
            booth_digits = {minus, two, one};
        end
    endfunction

    // Form the partial product of one digit, sign bit inverted for the offset row
    function [TOTAL-1:0] booth_row;
        input [WIDTH-1:0] value;
        input             one;
        input             two;
        input             minus;
        input integer     position;
        reg   [WIDTH:0]   chosen;
        begin
            chosen    = ({(WIDTH+1){one}} & {value[WIDTH-1], value}) | ({(WIDTH+1){two}} & {value, 1'b0});
            chosen    = chosen ^ {(WIDTH+1){minus}};
            booth_row = {{(TOTAL-WIDTH-1){1'b0}}, ~chosen[WIDTH], chosen[WIDTH-1:0]} << position;
        end
    endfunction

    // Sum the rounding term and the sign offsets of the 16 partial products
    localparam [TOTAL-1:0] ROUNDING = {{(TOTAL-15){1'b0}}, 15'd16384};
    localparam [TOTAL-1:0] SIGNS    = {{(TOTAL-15){1'b0}}, 15'd21845} << (WIDTH + 1);
    localparam [TOTAL-1:0] OFFSET   = ROUNDING - SIGNS;

    // Recode the coefficient (stage 0)
    reg [7:0] cos_one;
    reg [7:0] cos_two;
    reg [7:0] cos_minus;
    reg [7:0] sin_one;
    reg [7:0] sin_two;
    reg [7:0] sin_minus;

    always @(posedge clk) begin
        {cos_minus, cos_two, cos_one} <= booth_digits(cos_magnitude, cos_negative);
        {sin_minus, sin_two, sin_one} <= booth_digits(sin_magnitude, sin_negative);
    end

    // Reduce the partial products to three rows (stage 1)
    wire [ROWS*TOTAL-1:0] rows_re;
    wire [ROWS*TOTAL-1:0] rows_im;
    wire [3*TOTAL-1:0]    reduced_re;
    wire [3*TOTAL-1:0]    reduced_im;
    wire [TOTAL-1:0]      negate_re_cos;
    wire [TOTAL-1:0]      negate_im_sin;
    wire [TOTAL-1:0]      negate_re_sin;
    wire [TOTAL-1:0]      negate_im_cos;

    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_digit
            // Sum re cos - im sin
            assign rows_re[(2*j)*TOTAL +: TOTAL]   = booth_row(in_re, cos_one[j], cos_two[j], cos_minus[j], 2*j);
            assign rows_re[(2*j+1)*TOTAL +: TOTAL] = booth_row(in_im, sin_one[j], sin_two[j], ~sin_minus[j], 2*j);

            // Sum re sin + im cos
            assign rows_im[(2*j)*TOTAL +: TOTAL]   = booth_row(in_re, sin_one[j], sin_two[j], sin_minus[j], 2*j);
            assign rows_im[(2*j+1)*TOTAL +: TOTAL] = booth_row(in_im, cos_one[j], cos_two[j], cos_minus[j], 2*j);

            // Place the +1 of each negated partial product
            assign negate_re_cos[2*j +: 2] = {1'b0, cos_minus[j]};
            assign negate_re_sin[2*j +: 2] = {1'b0, ~sin_minus[j]};
            assign negate_im_sin[2*j +: 2] = {1'b0, sin_minus[j]};
            assign negate_im_cos[2*j +: 2] = {1'b0, cos_minus[j]};
        end
    endgenerate

    assign negate_re_cos[TOTAL-1:16] = {(TOTAL-16){1'b0}};
    assign negate_re_sin[TOTAL-1:16] = {(TOTAL-16){1'b0}};
    assign negate_im_sin[TOTAL-1:16] = {(TOTAL-16){1'b0}};
    assign negate_im_cos[TOTAL-1:16] = {(TOTAL-16){1'b0}};

    assign rows_re[16*TOTAL +: 3*TOTAL] = {OFFSET, negate_re_sin, negate_re_cos};
    assign rows_im[16*TOTAL +: 3*TOTAL] = {OFFSET, negate_im_cos, negate_im_sin};

    cle_carry_save_tree #(
        .ROWS     (ROWS),
        .WIDTH    (TOTAL),
        .OUT_ROWS (3)
    ) u_tree_re (
        .rows    (rows_re),
        .reduced (reduced_re)
    );

    cle_carry_save_tree #(
        .ROWS     (ROWS),
        .WIDTH    (TOTAL),
        .OUT_ROWS (3)
    ) u_tree_im (
        .rows    (rows_im),
        .reduced (reduced_im)
    );

    reg [3*TOTAL-1:0] partial_re;
    reg [3*TOTAL-1:0] partial_im;

    always @(posedge clk) begin
        partial_re <= reduced_re;
        partial_im <= reduced_im;
    end

    // Add the three rows and drop the 15 fraction bits (stage 2)
    wire [TOTAL-1:0] total_re = partial_re[TOTAL-1:0] + partial_re[2*TOTAL-1:TOTAL] + partial_re[3*TOTAL-1:2*TOTAL];
    wire [TOTAL-1:0] total_im = partial_im[TOTAL-1:0] + partial_im[2*TOTAL-1:TOTAL] + partial_im[3*TOTAL-1:2*TOTAL];
    wire [WIDTH:0]   rounded_re = total_re[TOTAL-1:15];
    wire [WIDTH:0]   rounded_im = total_im[TOTAL-1:15];

    generate
        if (SATURATE) begin : g_saturate
            // Limit to WIDTH bits when the top two bits differ
            wire overflow_re = rounded_re[WIDTH] ^ rounded_re[WIDTH-1];
            wire overflow_im = rounded_im[WIDTH] ^ rounded_im[WIDTH-1];

            always @(posedge clk) begin
                out_re <= overflow_re ? {rounded_re[WIDTH], {(WIDTH-1){~rounded_re[WIDTH]}}} : rounded_re[WIDTH-1:0];
                out_im <= overflow_im ? {rounded_im[WIDTH], {(WIDTH-1){~rounded_im[WIDTH]}}} : rounded_im[WIDTH-1:0];
            end
        end else begin : g_full
            always @(posedge clk) begin
                out_re <= rounded_re;
                out_im <= rounded_im;
            end
        end
    endgenerate

endmodule
