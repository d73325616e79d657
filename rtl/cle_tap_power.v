// Tap power

module cle_tap_power (
    input  wire        clk,
    input  wire [22:0] in_re,
    input  wire [22:0] in_im,
    output reg  [25:0] power
);

    localparam TOTAL = 44;
    localparam ROWS  = 24;

    // Fold the sign into m = x xor s (stage 0)
    reg [21:0] magnitude_re;
    reg [21:0] magnitude_im;
    reg        sign_re;
    reg        sign_im;

    always @(posedge clk) begin
        magnitude_re <= in_re[21:0] ^ {22{in_re[22]}};
        magnitude_im <= in_im[21:0] ^ {22{in_im[22]}};
        sign_re      <= in_re[22];
        sign_im      <= in_im[22];
    end

    // Expand x^2 = m^2 + 2 s m + s into partial products
    function [ROWS*TOTAL-1:0] square_rows;
        input [21:0] magnitude;
        input        sign;
        reg   [TOTAL-1:0] wide;
        integer      i;
        begin
            wide        = {{(TOTAL-22){1'b0}}, magnitude};
            square_rows = {ROWS*TOTAL{1'b0}};
            for (i = 0; i < 22; i = i + 1) begin
                if (magnitude[i]) begin
                    square_rows[i*TOTAL +: TOTAL] = ((wide >> (i + 1)) << (2*i + 2)) | ({{(TOTAL-1){1'b0}}, 1'b1} << (2*i));
                end
            end
            if (sign) begin
                square_rows[22*TOTAL +: TOTAL] = wide << 1;
                square_rows[23*TOTAL +: TOTAL] = {{(TOTAL-1){1'b0}}, 1'b1};
            end
        end
    endfunction

    // Reduce each square to four rows (stage 1)
    wire [4*TOTAL-1:0] reduced_re;
    wire [4*TOTAL-1:0] reduced_im;

    cle_carry_save_tree #(
        .ROWS     (ROWS),
        .WIDTH    (TOTAL),
        .OUT_ROWS (4)
    ) u_tree_re (
        .rows    (square_rows(magnitude_re, sign_re)),
        .reduced (reduced_re)
    );

    cle_carry_save_tree #(
        .ROWS     (ROWS),
        .WIDTH    (TOTAL),
        .OUT_ROWS (4)
    ) u_tree_im (
        .rows    (square_rows(magnitude_im, sign_im)),
        .reduced (reduced_im)
    );

    reg [8*TOTAL-1:0] squares;

    always @(posedge clk) begin
        squares <= {reduced_im, reduced_re};
    end

    // Add the rounding term and reduce to two rows (stage 2)
    localparam [TOTAL-1:0] ROUNDING = {{(TOTAL-18){1'b0}}, 18'h20000};

    wire [2*TOTAL-1:0] reduced_sum;

    cle_carry_save_tree #(
        .ROWS     (9),
        .WIDTH    (TOTAL),
        .OUT_ROWS (2)
    ) u_tree_sum (
        .rows    ({ROUNDING, squares}),
        .reduced (reduced_sum)
    );

    reg [2*TOTAL-1:0] partial;

    always @(posedge clk) begin
        partial <= reduced_sum;
    end

    // Add and drop the 18 fraction bits (stage 3)
    wire [TOTAL-1:0] total = partial[TOTAL-1:0] + partial[2*TOTAL-1:TOTAL];

    always @(posedge clk) begin
        power <= total[TOTAL-1:18];
    end

endmodule
