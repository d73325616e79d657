// Lane product

module cle_lane (
    input  wire        clk,
    input  wire [7:0]  phase,
    input  wire [15:0] sample_re,
    input  wire [15:0] sample_im,
    output wire [15:0] product_re,
    output wire [15:0] product_im
);

    // Delay the phase to meet the sample at the multiplier
    reg [7:0] phase_delayed;
    reg [7:0] phase_aligned;

    always @(posedge clk) begin
        phase_delayed <= phase;
        phase_aligned <= phase_delayed;
    end

    // Look up the conjugate of the phase
    wire [14:0] cos_magnitude;
    wire        cos_negative;
    wire [14:0] sin_magnitude;
    wire        sin_negative;

    cle_phase_table #(
        .CONJUGATE (1)
    ) u_table (
        .phase         (phase_aligned),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative)
    );

    // Multiply, round and saturate
    cle_complex_multiply #(
        .WIDTH    (16),
        .SATURATE (1)
    ) u_multiply (
        .clk           (clk),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative),
        .in_re         (sample_re),
        .in_im         (sample_im),
        .out_re        (product_re),
        .out_im        (product_im)
    );

endmodule
