// Lane testbench

module tb_lane;

    reg clk = 1'b0;

    always #1 clk = ~clk;

    // Stimulus word per cycle: {phase[7:0], re[15:0], im[15:0]}, the phase three cycles ahead of its sample
    reg [39:0]   stimulus [0:65535];
    reg [1023:0] stimulus_path;
    reg [1023:0] result_path;
    integer      cycles;
    integer      cycle = 0;
    integer      file;

    reg  [7:0]  phase = 8'd0;
    reg  [15:0] sample_re = 16'd0;
    reg  [15:0] sample_im = 16'd0;
    wire [15:0] product_re;
    wire [15:0] product_im;

    cle_lane dut (
        .clk        (clk),
        .phase      (phase),
        .sample_re  (sample_re),
        .sample_im  (sample_im),
        .product_re (product_re),
        .product_im (product_im)
    );

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("result=%s", result_path)
            || !$value$plusargs("cycles=%d", cycles)) begin
            $display("tb_lane: FAIL missing +stimulus, +result or +cycles");
            $finish;
        end
        $readmemh(stimulus_path, stimulus);
        file = $fopen(result_path, "w");
    end

    // Record the product of the cycle that ends, then apply the next word
    always @(posedge clk) begin
        if (cycle > 0) begin
            $fwrite(file, "%0d %h %h\n", cycle - 1, product_re, product_im);
        end
        if (cycle < cycles) begin
            {phase, sample_re, sample_im} <= stimulus[cycle];
        end
        if (cycle == cycles + 8) begin
            $fclose(file);
            $display("tb_lane: done, %0d cycles", cycle);
            $finish;
        end
        cycle = cycle + 1;
    end

endmodule
