// IDFT unit testbench

module tb_idft;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #1 clk = ~clk;

    // Stimulus word per cycle: {step, valid, tag[2:0], index[5:0], stream[1:0], re[15:0], im[15:0]}
    reg [44:0] stimulus [0:65535];
    reg [44:0] word;
    integer    cycles;
    integer    cycle = -6;
    integer    steps = 0;
    integer    outputs = 0;
    integer    file;
    reg [1023:0] stimulus_path;
    reg [1023:0] result_path;

    reg        step = 1'b0;
    reg        in_valid;
    reg [2:0]  in_tag;
    reg [5:0]  in_index;
    reg [1:0]  in_stream;
    reg [15:0] in_re;
    reg [15:0] in_im;

    wire        out_strobe;
    wire [23:0] out_re;
    wire [23:0] out_im;
    wire [5:0]  out_position;
    wire [1:0]  out_stream;
    wire [2:0]  out_tag;

    cle_idft dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .step         (step),
        .in_re        (in_re),
        .in_im        (in_im),
        .in_index     (in_index),
        .in_stream    (in_stream),
        .in_valid     (in_valid),
        .in_tag       (in_tag),
        .out_strobe   (out_strobe),
        .out_re       (out_re),
        .out_im       (out_im),
        .out_position (out_position),
        .out_stream   (out_stream),
        .out_tag      (out_tag)
    );

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("result=%s", result_path)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("tb_idft: FAIL missing +stimulus, +result or +cycles");
            $finish;
        end
        $readmemh(stimulus_path, stimulus);
        file = $fopen(result_path, "w");
    end

    // Apply one stimulus word a cycle after the reset
    always @(posedge clk) begin
        if (cycle < 0) begin
            step <= 1'b0;
        end else if (cycle < cycles) begin
            word = stimulus[cycle];
            {step, in_valid, in_tag, in_index, in_stream, in_re, in_im} <= word;
            if (cycle % 2000 == 0) begin
                $display("tb_idft: cycle %0d of %0d, %0d outputs", cycle, cycles, outputs);
            end
        end else begin
            step <= 1'b0;
        end
        if (cycle == cycles + 4) begin
            $fwrite(file, "end %0d\n", steps);
            $fclose(file);
            $display("tb_idft: done, %0d steps, %0d outputs", steps, outputs);
            $finish;
        end
        rst_n <= cycle >= -2;
        cycle = cycle + 1;
    end

    // Record each valid output with the number of steps taken before it
    always @(posedge clk) begin
        if (rst_n && out_strobe) begin
            $fwrite(file, "%0d %h %h %0d %0d %0d\n", steps, out_re, out_im, out_position, out_stream, out_tag);
            outputs = outputs + 1;
        end
        if (rst_n && step) begin
            steps = steps + 1;
        end
    end

endmodule
