// Clock gate cell, behavioural model for simulation

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enabled;

    // Pass the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            enabled = ENA | SE;
        end
    end

    assign GCLK = CLK & enabled;

endmodule
