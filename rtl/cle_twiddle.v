// IDFT twiddle stage

module cle_twiddle #(
    parameter WIDTH    = 18,
    parameter SIZE_LOG = 6
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                advance,
    input  wire [SIZE_LOG-1:0] coef_index,
    input  wire [WIDTH-1:0]    in_re,
    input  wire [WIDTH-1:0]    in_im,
    input  wire [5:0]          in_index,
    input  wire [1:0]          in_stream,
    input  wire                in_valid,
    input  wire [2:0]          in_tag,
    output wire [WIDTH:0]      out_re,
    output wire [WIDTH:0]      out_im,
    output reg  [5:0]          out_index,
    output reg  [1:0]          out_stream,
    output reg                 out_valid,
    output reg  [2:0]          out_tag
);

    wire gated_clk;

    cle_clock_gate u_gate (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Form the phase (256/M) n k2 of the element taken at the next step
    wire [1:0]          quarter = coef_index[SIZE_LOG-1 -: 2];
    wire [1:0]          reversed_quarter = {quarter[0], quarter[1]};
    wire [SIZE_LOG-1:0] turns = coef_index[SIZE_LOG-3:0] * reversed_quarter;
    wire [7:0]          phase = {turns, {(8-SIZE_LOG){1'b0}}};

    wire [14:0] cos_magnitude;
    wire        cos_negative;
    wire [14:0] sin_magnitude;
    wire        sin_negative;

    cle_phase_table #(
        .CONJUGATE (0)
    ) u_table (
        .phase         (phase),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative)
    );

    // Multiply, the coefficient one step ahead of the data
    cle_complex_multiply #(
        .WIDTH    (WIDTH),
        .SATURATE (0)
    ) u_multiply (
        .clk           (gated_clk),
        .cos_magnitude (cos_magnitude),
        .cos_negative  (cos_negative),
        .sin_magnitude (sin_magnitude),
        .sin_negative  (sin_negative),
        .in_re         (in_re),
        .in_im         (in_im),
        .out_re        (out_re),
        .out_im        (out_im)
    );

    // Carry the index and tag alongside
    reg [5:0] middle_index;
    reg [1:0] middle_stream;
    reg       middle_valid;
    reg [2:0] middle_tag;

    always @(posedge gated_clk) begin
        middle_index  <= in_index;
        middle_stream <= in_stream;
        middle_tag    <= in_tag;
        out_index     <= middle_index;
        out_stream    <= middle_stream;
        out_tag       <= middle_tag;
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            middle_valid <= 1'b0;
            out_valid    <= 1'b0;
        end else begin
            middle_valid <= in_valid;
            out_valid    <= middle_valid;
        end
    end

endmodule
