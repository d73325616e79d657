// PLL behavioural model
`timescale 1ns/1ps
module cle_pll (
  input  wire       REFCLK,
  input  wire       EN,
  input  wire [6:0] MULT_INT,
  input  wire [7:0] MULT_FRAC,
  output reg        CLKOUT,
  output reg        LOCK
);

  realtime     last_rise;
  realtime     ref_period;
  int unsigned ref_cycles;
  bit          glitching;

  initial begin
    CLKOUT = 1'b0;
    LOCK = 1'b0;
    last_rise = -1.0;
    ref_period = 0.0;
    ref_cycles = 0;
    glitching = 1'b0;
  end

  // Measure the reference and count the lock time
  always @(posedge REFCLK) begin
    if (last_rise >= 0.0)
      ref_period = $realtime - last_rise;
    last_rise = $realtime;
    if (EN !== 1'b1 || cle_pll_pkg::force_unlock) begin
      ref_cycles = 0;
      LOCK = 1'b0;
    end else begin
      if (ref_cycles < cle_pll_pkg::lock_cycles)
        ref_cycles = ref_cycles + 1;
      if (ref_cycles >= cle_pll_pkg::lock_cycles && !glitching)
        LOCK = 1'b1;
    end
  end

  // Drop LOCK briefly on request, with CLKOUT running on
  // Otherwise LOCK changes only on reference edges, so this is the only loss shorter than a clk_core cycle.
  always @(posedge CLKOUT) begin
    if (cle_pll_pkg::glitch_ns > 0.0 && LOCK) begin
      glitching = 1'b1;
      #0.1;
      LOCK = 1'b0;
      #(cle_pll_pkg::glitch_ns);
      glitching = 1'b0;
      cle_pll_pkg::glitch_ns = 0.0;
      if (EN === 1'b1 && !cle_pll_pkg::force_unlock)
        LOCK = 1'b1;
    end
  end

  // Check the enable and clear the lock when it falls
  always @(negedge EN) begin
    if ($realtime > 0.0 && LOCK && !cle_pll_pkg::disable_expected) begin
      $display("%t ERROR cle_pll: EN fell while LOCK was high", $realtime);
      $error("PLL enable changed while locked");
    end
    LOCK = 1'b0;
    ref_cycles = 0;
  end

  // Check that the multiplier is static while enabled or locked
  always @(MULT_INT or MULT_FRAC) begin
    if ($realtime > 0.0 && (EN === 1'b1 || LOCK)) begin
      $display("%t ERROR cle_pll: MULT_INT/MULT_FRAC changed to %0d + %0d/256 while EN = %b, LOCK = %b",
               $realtime, MULT_INT, MULT_FRAC, EN, LOCK);
      $error("PLL multiplier changed while enabled");
    end
  end

  // Generate the output clock from the measured reference period
  initial begin : generate_clkout
    realtime start;
    realtime half;
    realtime next;
    real     mult;
    longint  edges;
    forever begin
      wait (EN === 1'b1 && ref_period > 0.0 && (MULT_INT != 7'd0 || MULT_FRAC != 8'd0));
      @(posedge REFCLK);
      start = $realtime;
      edges = 0;
      mult = MULT_INT + MULT_FRAC / 256.0;
      half = ref_period / mult / 2.0;
      while (EN === 1'b1) begin
        edges = edges + 1;
        next = start + edges * half;
        #(next - $realtime);
        if (EN === 1'b1)
          CLKOUT = ~CLKOUT;
      end
      CLKOUT = 1'b0;
    end
  end

endmodule
