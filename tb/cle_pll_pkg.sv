// PLL model controls
`timescale 1ns/1ps
package cle_pll_pkg;

  // Reference cycles from EN rising to LOCK
  int unsigned lock_cycles = 32;

  // Lock lost while set
  bit force_unlock = 1'b0;

  // Lock lost once for this long, just after the next CLKOUT rise
  real glitch_ns = 0.0;

  // EN may fall while locked, as the PLL's pin table allows
  // A bench that knows when it stops the PLL clears this, so that any other fall fails.
  bit disable_expected = 1'b1;

endpackage
