# Clock tree trial, before the tree

# Prepare the tree as the flow does
source [file join $::env(FLOW_DIR) cts_prepare.tcl]

# Take the spare flops' clock pins off the tree when asked
# The pins are left open, so the trial's tree is built as if the clusters held
# no flop. The post hook can hang them on the built tree's leaves.
set spare_clocks 0
set ::trial_spare_pins {}
if {[info exists ::env(TRIAL_SPARES_OFF)] && $::env(TRIAL_SPARES_OFF)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
    set iterm [$inst findITerm $::env(SPARE_FLOP_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::trial_spare_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
    incr spare_clocks
  }
  if {$spare_clocks == 0} { utl::error FLW 971 "TRIAL_SPARES_OFF is set and no spare flop has a clock" }
}
puts "clock trial: $spare_clocks spare flop clock pins taken off the tree"
