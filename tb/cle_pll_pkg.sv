// PLL model controls
`timescale 1ns/1ps
package cle_pll_pkg;

  // Reference cycles from EN rising to LOCK
  int unsigned lock_cycles = 32;

  // Lock lost while set
  bit force_unlock = 1'b0;

  // EN may fall while locked
  bit disable_expected = 1'b0;

endpackage
