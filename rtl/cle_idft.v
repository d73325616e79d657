// 64-point IDFT, four interleaved streams

module cle_idft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        step,
    input  wire [15:0] in_re,
    input  wire [15:0] in_im,
    input  wire [5:0]  in_index,
    input  wire [1:0]  in_stream,
    input  wire        in_valid,
    input  wire [2:0]  in_tag,
    output wire        out_strobe,
    output wire [23:0] out_re,
    output wire [23:0] out_im,
    output wire [5:0]  out_position,
    output wire [1:0]  out_stream,
    output wire [2:0]  out_tag
);

    // Run the gated clocks on every step, and in reset to clear the tags
    wire advance = step | ~rst_n;

    // Size-64 butterflies and twiddles
    wire [16:0] first_re;
    wire [16:0] first_im;
    wire [5:0]  first_index;
    wire [1:0]  first_stream;
    wire        first_valid;
    wire [2:0]  first_tag;

    cle_idft_butterfly #(
        .WIDTH  (16),
        .BIT    (5),
        .ROTATE (0)
    ) u_butterfly_64a (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (in_re),
        .in_im      (in_im),
        .in_index   (in_index),
        .in_stream  (in_stream),
        .in_valid   (in_valid),
        .in_tag     (in_tag),
        .next_index (),
        .out_re     (first_re),
        .out_im     (first_im),
        .out_index  (first_index),
        .out_stream (first_stream),
        .out_valid  (first_valid),
        .out_tag    (first_tag)
    );

    wire [17:0] second_re;
    wire [17:0] second_im;
    wire [5:0]  second_next;
    wire [5:0]  second_index;
    wire [1:0]  second_stream;
    wire        second_valid;
    wire [2:0]  second_tag;

    cle_idft_butterfly #(
        .WIDTH  (17),
        .BIT    (4),
        .ROTATE (1)
    ) u_butterfly_64b (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (first_re),
        .in_im      (first_im),
        .in_index   (first_index),
        .in_stream  (first_stream),
        .in_valid   (first_valid),
        .in_tag     (first_tag),
        .next_index (second_next),
        .out_re     (second_re),
        .out_im     (second_im),
        .out_index  (second_index),
        .out_stream (second_stream),
        .out_valid  (second_valid),
        .out_tag    (second_tag)
    );

    wire [18:0] third_re;
    wire [18:0] third_im;
    wire [5:0]  third_index;
    wire [1:0]  third_stream;
    wire        third_valid;
    wire [2:0]  third_tag;

    cle_twiddle #(
        .WIDTH    (18),
        .SIZE_LOG (6)
    ) u_twiddle_64 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .coef_index (second_next),
        .in_re      (second_re),
        .in_im      (second_im),
        .in_index   (second_index),
        .in_stream  (second_stream),
        .in_valid   (second_valid),
        .in_tag     (second_tag),
        .out_re     (third_re),
        .out_im     (third_im),
        .out_index  (third_index),
        .out_stream (third_stream),
        .out_valid  (third_valid),
        .out_tag    (third_tag)
    );

    // Size-16 butterflies and twiddles
    wire [19:0] fourth_re;
    wire [19:0] fourth_im;
    wire [5:0]  fourth_index;
    wire [1:0]  fourth_stream;
    wire        fourth_valid;
    wire [2:0]  fourth_tag;

    cle_idft_butterfly #(
        .WIDTH  (19),
        .BIT    (3),
        .ROTATE (0)
    ) u_butterfly_16a (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (third_re),
        .in_im      (third_im),
        .in_index   (third_index),
        .in_stream  (third_stream),
        .in_valid   (third_valid),
        .in_tag     (third_tag),
        .next_index (),
        .out_re     (fourth_re),
        .out_im     (fourth_im),
        .out_index  (fourth_index),
        .out_stream (fourth_stream),
        .out_valid  (fourth_valid),
        .out_tag    (fourth_tag)
    );

    wire [20:0] fifth_re;
    wire [20:0] fifth_im;
    wire [5:0]  fifth_next;
    wire [5:0]  fifth_index;
    wire [1:0]  fifth_stream;
    wire        fifth_valid;
    wire [2:0]  fifth_tag;

    cle_idft_butterfly #(
        .WIDTH  (20),
        .BIT    (2),
        .ROTATE (1)
    ) u_butterfly_16b (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (fourth_re),
        .in_im      (fourth_im),
        .in_index   (fourth_index),
        .in_stream  (fourth_stream),
        .in_valid   (fourth_valid),
        .in_tag     (fourth_tag),
        .next_index (fifth_next),
        .out_re     (fifth_re),
        .out_im     (fifth_im),
        .out_index  (fifth_index),
        .out_stream (fifth_stream),
        .out_valid  (fifth_valid),
        .out_tag    (fifth_tag)
    );

    wire [21:0] sixth_re;
    wire [21:0] sixth_im;
    wire [5:0]  sixth_index;
    wire [1:0]  sixth_stream;
    wire        sixth_valid;
    wire [2:0]  sixth_tag;

    cle_twiddle #(
        .WIDTH    (21),
        .SIZE_LOG (4)
    ) u_twiddle_16 (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .coef_index (fifth_next[3:0]),
        .in_re      (fifth_re),
        .in_im      (fifth_im),
        .in_index   (fifth_index),
        .in_stream  (fifth_stream),
        .in_valid   (fifth_valid),
        .in_tag     (fifth_tag),
        .out_re     (sixth_re),
        .out_im     (sixth_im),
        .out_index  (sixth_index),
        .out_stream (sixth_stream),
        .out_valid  (sixth_valid),
        .out_tag    (sixth_tag)
    );

    // Size-4 butterflies
    wire [22:0] seventh_re;
    wire [22:0] seventh_im;
    wire [5:0]  seventh_index;
    wire [1:0]  seventh_stream;
    wire        seventh_valid;
    wire [2:0]  seventh_tag;

    cle_idft_butterfly #(
        .WIDTH  (22),
        .BIT    (1),
        .ROTATE (0)
    ) u_butterfly_4a (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (sixth_re),
        .in_im      (sixth_im),
        .in_index   (sixth_index),
        .in_stream  (sixth_stream),
        .in_valid   (sixth_valid),
        .in_tag     (sixth_tag),
        .next_index (),
        .out_re     (seventh_re),
        .out_im     (seventh_im),
        .out_index  (seventh_index),
        .out_stream (seventh_stream),
        .out_valid  (seventh_valid),
        .out_tag    (seventh_tag)
    );

    wire out_valid;

    cle_idft_butterfly #(
        .WIDTH  (23),
        .BIT    (0),
        .ROTATE (1)
    ) u_butterfly_4b (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_re      (seventh_re),
        .in_im      (seventh_im),
        .in_index   (seventh_index),
        .in_stream  (seventh_stream),
        .in_valid   (seventh_valid),
        .in_tag     (seventh_tag),
        .next_index (),
        .out_re     (out_re),
        .out_im     (out_im),
        .out_index  (out_position),
        .out_stream (out_stream),
        .out_valid  (out_valid),
        .out_tag    (out_tag)
    );

    // Mark the cycle after a step that moved a valid output
    reg stepped;

    always @(posedge clk) begin
        if (!rst_n) begin
            stepped <= 1'b0;
        end else begin
            stepped <= step;
        end
    end

    assign out_strobe = stepped & out_valid;

endmodule
