// Clock multiplexer
module cle_clock_mux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire sel,
    output wire clk_out
);

    wire sel_n;

    // Build the mux from kit cells so that synthesis keeps a known clock path
    (* keep *) INVx1_ASAP7_75t_R u_inv (
        .A(sel),
        .Y(sel_n)
    );

    (* keep *) AO22x1_ASAP7_75t_R u_ao (
        .A1(clk_a),
        .A2(sel_n),
        .B1(clk_b),
        .B2(sel),
        .Y(clk_out)
    );

endmodule
