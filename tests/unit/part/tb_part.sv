// Partition testbench

module tb_part #(
    parameter LANES = 2
);

    reg clk = 1'b0;

    always #1 clk = ~clk;

    // Stimulus word per cycle, first field highest: smp_valid, smp_addr, smp_data, seq_valid, seq_kind,
    // seq_bank, seq_row, seq_stream, seq_group, seq_first, seq_phase0, seq_phase1, seq_lane, seq_half
    localparam WORD = 1 + 9 + 128 + 1 + 2 + 1 + 8 + 2 + 2 + 1 + 8 + 8 + 1 + 1;

    reg [WORD-1:0]  stimulus [0:131071];
    reg [1023:0]    stimulus_path;
    reg [1023:0]    result_path;
    reg [47:0]      shift;
    integer         cycles;
    integer         cycle = -8;
    integer         file;
    integer         returns = 0;

    reg         rst_n = 1'b0;
    reg         smp_valid = 1'b0;
    reg [8:0]   smp_addr;
    reg [127:0] smp_data;
    reg         seq_valid = 1'b0;
    reg [1:0]   seq_kind;
    reg         seq_bank;
    reg [7:0]   seq_row;
    reg [1:0]   seq_stream;
    reg [1:0]   seq_group;
    reg         seq_first;
    reg [7:0]   seq_phase0;
    reg [7:0]   seq_phase1;
    reg         seq_lane;
    reg         seq_half;

    wire [1:0]  ret_valid;
    wire        ret_tap;
    wire [63:0] ret_data;
    wire [3:0]  scan_out;

    cle_part #(
        .LANES (LANES)
    ) dut (
        .clk_core   (clk),
        .rst_n      (rst_n),
        .smp_valid  (smp_valid),
        .smp_addr   (smp_addr),
        .smp_data   (smp_data),
        .seq_valid  (seq_valid),
        .seq_kind   (seq_kind),
        .seq_bank   (seq_bank),
        .seq_row    (seq_row),
        .seq_stream (seq_stream),
        .seq_group  (seq_group),
        .seq_first  (seq_first),
        .seq_phase0 (seq_phase0),
        .seq_phase1 (seq_phase1),
        .seq_lane   (seq_lane),
        .seq_half   (seq_half),
        .cfg_shift  (shift),
        .ret_valid  (ret_valid),
        .ret_tap    (ret_tap),
        .ret_data   (ret_data),
        .scan_en    (1'b0),
        .scan_in    (4'b0000),
        .scan_out   (scan_out)
    );

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("result=%s", result_path)
            || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("shift=%h", shift)) begin
            $display("tb_part: FAIL missing +stimulus, +result, +cycles or +shift");
            $finish;
        end
        $readmemh(stimulus_path, stimulus);
        file = $fopen(result_path, "w");
    end

    // Record the returns and the tap-profile activity of the cycle that ends, then apply the next word
    always @(posedge clk) begin
        if (cycle > 0) begin
            if (ret_valid != 2'b00 || ret_tap) begin
                $fwrite(file, "ret %0d %0d %0d %h\n", cycle - 1, ret_valid, ret_tap, ret_data);
                returns = returns + 1;
            end
            if (scan_out != 4'b0000) begin
                $fwrite(file, "scan %0d\n", cycle - 1);
            end
            if (dut.g_lane[0].u_idft.out_strobe) begin
                $fwrite(file, "idft %0d\n", cycle - 1);
            end
            if (dut.g_lane[0].u_profile.write_valid) begin
                $fwrite(file, "write %0d\n", cycle - 1);
            end
        end
        if (cycle >= 0 && cycle < cycles) begin
            {smp_valid, smp_addr, smp_data, seq_valid, seq_kind, seq_bank, seq_row, seq_stream, seq_group,
             seq_first, seq_phase0, seq_phase1, seq_lane, seq_half} <= stimulus[cycle];
            if (cycle % 2000 == 0) begin
                $display("tb_part: cycle %0d of %0d, %0d returns", cycle, cycles, returns);
            end
        end else begin
            smp_valid <= 1'b0;
            seq_valid <= 1'b0;
        end
        if (cycle == cycles + 16) begin
            $fwrite(file, "end %0d\n", cycle);
            $fclose(file);
            $display("tb_part: done, %0d cycles, %0d returns", cycle, returns);
            $finish;
        end
        rst_n <= cycle >= -4;
        cycle = cycle + 1;
    end

endmodule
