// Phase table

module cle_phase_table #(
    parameter CONJUGATE = 0
) (
    input  wire [7:0]  phase,
    output wire [14:0] cos_magnitude,
    output wire        cos_negative,
    output wire [14:0] sin_magnitude,
    output wire        sin_negative
);

    wire [1:0]  quadrant = phase[7:6];
    wire [6:0]  rising_index = {1'b0, phase[5:0]};
    wire [6:0]  falling_index = 7'd64 - rising_index;
    wire [14:0] rising_value;
    wire [14:0] falling_value;

    // Look up Q(r) and Q(64 - r)
    cle_phase_rom u_rising (
        .index (rising_index),
        .value (rising_value)
    );

    cle_phase_rom u_falling (
        .index (falling_index),
        .value (falling_value)
    );

    // Form C and S by quadrant
    assign sin_magnitude = quadrant[0] ? falling_value : rising_value;
    assign cos_magnitude = quadrant[0] ? rising_value : falling_value;
    assign sin_negative  = quadrant[1] ^ (CONJUGATE != 0);
    assign cos_negative  = quadrant[1] ^ quadrant[0];

endmodule
