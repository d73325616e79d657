// Chunk buffer

module cle_chunk_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [8:0]   write_addr,
    input  wire [127:0] write_data,
    input  wire         read_valid,
    input  wire         read_bank,
    input  wire [7:0]   read_row,
    input  wire [1:0]   select_stream,
    input  wire         select_sample,
    output reg  [15:0]  sample_re,
    output reg  [15:0]  sample_im
);

    // Drive each bank port
    wire [127:0] bank_data [0:1];
    wire [1:0]   bank_write;
    wire [1:0]   bank_read;

    genvar bank;

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
            assign bank_write[bank] = write_valid & (write_addr[8] == bank);
            assign bank_read[bank]  = read_valid & (read_bank == bank);

            cle_sram_256x128 u_ram (
                .clk   (clk),
                .ce    (bank_write[bank] | bank_read[bank]),
                .we    (bank_write[bank]),
                .addr  (bank_write[bank] ? write_addr[7:0] : read_row),
                .wdata (write_data),
                .rdata (bank_data[bank])
            );
        end
    endgenerate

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
            assert ((bank_write & bank_read) == 2'b00);
        end
    end

    // Register the row read by stream 0
    // Streams 1 to 3 of the same sample follow it and take the held row, so each row is read once.
    reg read_taken;
    reg read_bank_taken;

    always @(posedge clk) begin
        read_bank_taken <= read_bank;
        if (!rst_n) begin
            read_taken <= 1'b0;
        end else begin
            read_taken <= read_valid;
        end
    end

    wire row_clk;

    cle_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (read_taken),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    reg [127:0] row_data;

    always @(posedge row_clk) begin
        row_data <= bank_data[read_bank_taken];
    end

    // Select the stream, zero for pad and flush steps
    wire [31:0] stream_data = row_data[32*select_stream +: 32];

    always @(posedge clk) begin
        sample_re <= select_sample ? stream_data[15:0] : 16'd0;
        sample_im <= select_sample ? stream_data[31:16] : 16'd0;
    end

endmodule
