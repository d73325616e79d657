// Estimator partition

module cle_part #(
    parameter  LANES       = 2,

    // Cycles from a step on the seq_ pins to its return on the ret_ pins
    localparam RET_LATENCY = 7
) (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         smp_valid,
    input  wire [8:0]   smp_addr,
    input  wire [127:0] smp_data,
    input  wire         seq_valid,
    input  wire [1:0]   seq_kind,
    input  wire         seq_bank,
    input  wire [7:0]   seq_row,
    input  wire [1:0]   seq_stream,
    input  wire [1:0]   seq_group,
    input  wire         seq_first,
    input  wire [7:0]   seq_phase0,
    input  wire [7:0]   seq_phase1,
    input  wire         seq_lane,
    input  wire         seq_half,
    input  wire [47:0]  cfg_shift,
    output reg  [1:0]   ret_valid,
    output reg          ret_tap,
    output reg  [63:0]  ret_data,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    localparam KIND_SAMPLE = 2'd0;
    localparam KIND_DRAIN  = 2'd3;

    // Register the inputs at the pins
    // Scan enable alone goes straight to the clock gates: a register on it would sit in a scan chain
    // and lose the enable while the chains shift.
    wire        reset_n;
    reg         smp_valid_pin;
    reg [8:0]   smp_addr_pin;
    reg [127:0] smp_data_pin;
    reg         seq_valid_pin;
    reg [1:0]   seq_kind_pin;
    reg         seq_bank_pin;
    reg [7:0]   seq_row_pin;
    reg [1:0]   seq_stream_pin;
    reg [1:0]   seq_group_pin;
    reg         seq_first_pin;
    reg [7:0]   seq_phase0_pin;
    reg [7:0]   seq_phase1_pin;
    reg         seq_lane_pin;
    reg         seq_half_pin;
    reg [47:0]  cfg_shift_pin;

    // Register the reset at its pin
    // It asserts at once, so that nothing in the partition runs unreset while a
    // release is on its way, and releases on clk_core.
    cle_reset_sync u_reset_sync (
        .clk(clk_core),
        .arst_n(rst_n),
        .rst_n(reset_n)
    );

    always @(posedge clk_core) begin
        smp_addr_pin   <= smp_addr;
        smp_data_pin   <= smp_data;
        seq_kind_pin   <= seq_kind;
        seq_bank_pin   <= seq_bank;
        seq_row_pin    <= seq_row;
        seq_stream_pin <= seq_stream;
        seq_group_pin  <= seq_group;
        seq_first_pin  <= seq_first;
        seq_phase0_pin <= seq_phase0;
        seq_phase1_pin <= seq_phase1;
        seq_lane_pin   <= seq_lane;
        seq_half_pin   <= seq_half;
        cfg_shift_pin  <= cfg_shift;
        if (!reset_n) begin
            smp_valid_pin <= 1'b0;
            seq_valid_pin <= 1'b0;
        end else begin
            smp_valid_pin <= smp_valid;
            seq_valid_pin <= seq_valid;
        end
    end

    // Decode the step (cycle 0)
    wire step_sample = seq_valid_pin & (seq_kind_pin == KIND_SAMPLE);
    wire step_idft   = seq_valid_pin & (seq_kind_pin != KIND_DRAIN);
    wire step_drain  = seq_valid_pin & (seq_kind_pin == KIND_DRAIN);
    wire step_block  = ~seq_kind_pin[1];

    // Carry the step through cycles 1 to 5
    localparam ELEMENT = 12;
    localparam DRAIN   = 10;

    wire [ELEMENT-1:0] element_0 = {seq_row_pin[5:0], seq_stream_pin, step_block, seq_first_pin, seq_group_pin};
    wire [DRAIN-1:0]   drain_0   = {seq_row_pin, seq_lane_pin, seq_half_pin};

    reg [4:0]           sample_pipe;
    reg [4:0]           idft_pipe;
    reg [4:0]           drain_pipe;
    reg [5*ELEMENT-1:0] element_pipe;
    reg [5*DRAIN-1:0]   drain_info_pipe;

    always @(posedge clk_core) begin
        element_pipe    <= {element_pipe[4*ELEMENT-1:0], element_0};
        drain_info_pipe <= {drain_info_pipe[4*DRAIN-1:0], drain_0};
        if (!reset_n) begin
            sample_pipe <= 5'd0;
            idft_pipe   <= 5'd0;
            drain_pipe  <= 5'd0;
        end else begin
            sample_pipe <= {sample_pipe[3:0], step_sample};
            idft_pipe   <= {idft_pipe[3:0], step_idft};
            drain_pipe  <= {drain_pipe[3:0], step_drain};
        end
    end

    wire [1:0] stream_2     = element_pipe[1*ELEMENT+4 +: 2];
    wire [5:0] index_5      = element_pipe[4*ELEMENT+6 +: 6];
    wire [1:0] stream_5     = element_pipe[4*ELEMENT+4 +: 2];
    wire       block_5      = element_pipe[4*ELEMENT+3];
    wire [2:0] tag_5        = element_pipe[4*ELEMENT +: 3];
    wire [7:0] drain_row_3  = drain_info_pipe[2*DRAIN+2 +: 8];
    wire       drain_lane_3 = drain_info_pipe[2*DRAIN+1];
    wire       drain_lane_5 = drain_info_pipe[4*DRAIN+1];
    wire       drain_half_5 = drain_info_pipe[4*DRAIN];

    // Read the sample row on stream 0 (cycle 0) and select the stream (cycle 2)
    wire [15:0] sample_re;
    wire [15:0] sample_im;

    cle_chunk_buffer u_buffer (
        .clk           (clk_core),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .write_valid   (smp_valid_pin),
        .write_addr    (smp_addr_pin),
        .write_data    (smp_data_pin),
        .read_valid    (step_sample & (seq_stream_pin == 2'd0)),
        .read_bank     (seq_bank_pin),
        .read_row      (seq_row_pin),
        .select_stream (stream_2),
        .select_sample (sample_pipe[1]),
        .sample_re     (sample_re),
        .sample_im     (sample_im)
    );

    // Build each lane
    wire [32*LANES-1:0]  products;
    wire [128*LANES-1:0] taps;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [15:0] product_re;
            wire [15:0] product_im;

            cle_lane u_lane (
                .clk        (clk_core),
                .phase      (lane == 0 ? seq_phase0_pin : seq_phase1_pin),
                .sample_re  (sample_re),
                .sample_im  (sample_im),
                .product_re (product_re),
                .product_im (product_im)
            );

            assign products[32*lane +: 32] = {product_im, product_re};

            wire        idft_strobe;
            wire [23:0] idft_re;
            wire [23:0] idft_im;
            wire [5:0]  idft_position;
            wire [1:0]  idft_stream;
            wire [2:0]  idft_tag;

            cle_idft u_idft (
                .clk          (clk_core),
                .rst_n        (reset_n),
                .scan_en      (scan_en),
                .step         (idft_pipe[4]),
                .in_re        (product_re),
                .in_im        (product_im),
                .in_index     (index_5),
                .in_stream    (stream_5),
                .in_valid     (block_5),
                .in_tag       (tag_5),
                .out_strobe   (idft_strobe),
                .out_re       (idft_re),
                .out_im       (idft_im),
                .out_position (idft_position),
                .out_stream   (idft_stream),
                .out_tag      (idft_tag)
            );

            wire       tap_valid;
            wire [7:0] tap_row;
            wire [1:0] tap_stream;
            wire       tap_first;

            cle_window #(
                .LANES (LANES),
                .LANE  (lane)
            ) u_window (
                .clk         (clk_core),
                .rst_n       (reset_n),
                .in_strobe   (idft_strobe),
                .in_position (idft_position),
                .in_stream   (idft_stream),
                .in_tag      (idft_tag),
                .shift       (cfg_shift_pin),
                .out_valid   (tap_valid),
                .out_row     (tap_row),
                .out_stream  (tap_stream),
                .out_first   (tap_first)
            );

            // The IDFT output stays below 2^22 in magnitude, so bit 23 only repeats the sign
            wire [25:0] tap_power;

            cle_tap_power u_power (
                .clk    (clk_core),
                .in_re  (idft_re[22:0]),
                .in_im  (idft_im[22:0]),
                .power  (tap_power)
            );

            cle_tap_profile u_profile (
                .clk         (clk_core),
                .rst_n       (reset_n),
                .scan_en     (scan_en),
                .tap_valid   (tap_valid),
                .tap_row     (tap_row),
                .tap_stream  (tap_stream),
                .tap_first   (tap_first),
                .tap_power   (tap_power),
                .drain_valid (drain_pipe[2] & (LANES == 1 || drain_lane_3 == lane)),
                .drain_row   (drain_row_3),
                .read_data   (taps[128*lane +: 128])
            );
        end
    endgenerate

    // Return products or taps (cycle 5)
    wire [63:0]  product_word = {{(64-32*LANES){1'b0}}, products};
    wire [127:0] tap_row_data;

    generate
        if (LANES == 2) begin : g_two_lanes
            assign tap_row_data = drain_lane_5 ? taps[255:128] : taps[127:0];
        end else begin : g_one_lane
            assign tap_row_data = taps;
        end
    endgenerate

    wire [63:0]  tap_word     = drain_half_5 ? tap_row_data[127:64] : tap_row_data[63:0];

    always @(posedge clk_core) begin
        ret_data <= drain_pipe[4] ? tap_word : product_word;
        if (!reset_n) begin
            ret_valid <= 2'b00;
            ret_tap   <= 1'b0;
        end else begin
            ret_valid <= {(LANES == 2) & sample_pipe[4], sample_pipe[4]};
            ret_tap   <= drain_pipe[4];
        end
    end

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

endmodule
