// Tap profile

module cle_tap_profile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         tap_valid,
    input  wire [7:0]   tap_row,
    input  wire [1:0]   tap_stream,
    input  wire         tap_first,
    input  wire [25:0]  tap_power,
    input  wire         drain_valid,
    input  wire [7:0]   drain_row,
    output reg  [127:0] read_data
);

    // Align each tap with its power
    reg       tap_valid_2;
    reg       tap_valid_3;
    reg       tap_valid_4;
    reg       write_valid;
    reg [7:0] tap_row_2;
    reg [7:0] tap_row_3;
    reg [7:0] tap_row_4;
    reg [7:0] write_row;
    reg [1:0] tap_stream_2;
    reg [1:0] tap_stream_3;
    reg [1:0] tap_stream_4;
    reg       tap_first_2;
    reg       tap_first_3;
    reg       tap_first_4;

    wire lag_done = tap_valid_4 & (tap_stream_4 == 2'd3);

    always @(posedge clk) begin
        tap_row_2    <= tap_row;
        tap_row_3    <= tap_row_2;
        tap_row_4    <= tap_row_3;
        write_row    <= tap_row_4;
        tap_stream_2 <= tap_stream;
        tap_stream_3 <= tap_stream_2;
        tap_stream_4 <= tap_stream_3;
        tap_first_2  <= tap_first;
        tap_first_3  <= tap_first_2;
        tap_first_4  <= tap_first_3;
        if (!rst_n) begin
            tap_valid_2 <= 1'b0;
            tap_valid_3 <= 1'b0;
            tap_valid_4 <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            tap_valid_2 <= tap_valid;
            tap_valid_3 <= tap_valid_2;
            tap_valid_4 <= tap_valid_3;
            write_valid <= lag_done;
        end
    end

    // Read the row two cycles ahead of the lag's last power
    // The write then lands before the next lag's read, so the macro never reads and writes in one cycle.
    // The first block of an occasion replaces the row and skips the read.
    wire lag_read = tap_valid_2 & (tap_stream_2 == 2'd3) & ~tap_first_2;
    wire read     = lag_read | drain_valid;

    // Arm the checks once a reset has acted
    // A random start leaves state unreset for the first edges. The flag
    // serves the assertions alone, so synthesis drops it.
    reg checks_armed;
    initial checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            checks_armed <= 1'b1;
    end

    always @(posedge clk) begin
        if (rst_n && checks_armed) begin
            assert (!(write_valid & read));
            assert (!(lag_read & drain_valid));
        end
    end

    wire [127:0] ram_data;
    reg  [127:0] write_data;

    cle_sram_256x128 u_ram (
        .clk   (clk),
        .ce    (write_valid | read),
        .we    (write_valid),
        .addr  (write_valid ? write_row : (lag_read ? tap_row_2 : drain_row)),
        .wdata (write_data),
        .rdata (ram_data)
    );

    // Register the read data
    reg read_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else begin
            read_taken <= read;
        end
    end

    wire read_clk;

    cle_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_taken),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= ram_data;
    end

    // Hold the powers of streams 0 to 2
    reg [25:0] power_0;
    reg [25:0] power_1;
    reg [25:0] power_2;

    always @(posedge clk) begin
        if (tap_valid_4 && tap_stream_4 == 2'd0) begin
            power_0 <= tap_power;
        end
        if (tap_valid_4 && tap_stream_4 == 2'd1) begin
            power_1 <= tap_power;
        end
        if (tap_valid_4 && tap_stream_4 == 2'd2) begin
            power_2 <= tap_power;
        end
    end

    // Add the lag's powers, or replace the row in the first block
    wire [127:0] lag_power = {6'd0, tap_power, 6'd0, power_2, 6'd0, power_1, 6'd0, power_0};
    wire [127:0] base      = tap_first_4 ? 128'd0 : read_data;
    wire         write_clk;

    cle_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (lag_done),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    genvar stream;

    generate
        for (stream = 0; stream < 4; stream = stream + 1) begin : g_stream
            always @(posedge write_clk) begin
                write_data[32*stream +: 32] <= base[32*stream +: 32] + lag_power[32*stream +: 32];
            end
        end
    endgenerate

endmodule
