// Carry-save adder tree

module cle_carry_save_tree #(
    parameter ROWS     = 3,
    parameter WIDTH    = 8,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    localparam GROUPS = ROWS / 3;
    localparam LEFT   = ROWS % 3;
    localparam NEXT   = 2 * GROUPS + LEFT;

    genvar group;

    generate
        if (ROWS == OUT_ROWS) begin : g_done
            assign reduced = rows;
        end else if (ROWS < OUT_ROWS) begin : g_short
            assign reduced = {{((OUT_ROWS-ROWS)*WIDTH){1'b0}}, rows};
        end else begin : g_level
            wire [NEXT*WIDTH-1:0] next;

            // Compress each group of three rows into two
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = rows[(3*group)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = rows[(3*group+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = rows[(3*group+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

                assign next[(2*group)*WIDTH +: WIDTH]   = a ^ b ^ c;
                assign next[(2*group+1)*WIDTH +: WIDTH] = majority << 1;
            end

            // Pass the rows left over
            if (LEFT > 0) begin : g_left
                assign next[(2*GROUPS)*WIDTH +: LEFT*WIDTH] = rows[(3*GROUPS)*WIDTH +: LEFT*WIDTH];
            end

            cle_carry_save_tree #(
                .ROWS     (NEXT),
                .WIDTH    (WIDTH),
                .OUT_ROWS (OUT_ROWS)
            ) u_next (
                .rows    (next),
                .reduced (reduced)
            );
        end
    endgenerate

endmodule
