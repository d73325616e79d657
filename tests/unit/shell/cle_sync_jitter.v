// Synchronizer model with late resolution
`timescale 1ns/1ps
// Stands in for the two-flop synchronizer in the jitter runs. A bit that
// changed less than WINDOW before the clock edge is taken as its previous value
// half of the time, as a flop that went metastable and settled back, so it
// arrives one cycle late. Bits that changed earlier are taken as they are.
module cle_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam real WINDOW = 0.3;

    reg [WIDTH-1:0] capture;
    reg [WIDTH-1:0] settle;
    reg [WIDTH-1:0] last;
    reg [WIDTH-1:0] previous;
    realtime        changed [0:WIDTH-1];
    integer         i;
    integer         j;

    initial begin
        for (j = 0; j < WIDTH; j = j + 1) begin
            changed[j] = -1.0;
        end
    end

    // Note when each bit last changed, and its value until then
    always @(d) begin
        for (j = 0; j < WIDTH; j = j + 1) begin
            if (d[j] !== last[j]) begin
                previous[j] = last[j];
                changed[j] = $realtime;
            end
        end
        last = d;
    end

    always @(posedge clk) begin
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (changed[i] >= 0.0 && $realtime - changed[i] < WINDOW && $urandom_range(1) == 0) begin
                capture[i] <= previous[i];
            end else begin
                capture[i] <= d[i];
            end
        end
        settle <= capture;
    end

    assign q = settle;

endmodule
