# Clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree runs
# The platform's clock estimate (51 ohm/um) is far above M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off their nets
# The tree builder would clock them on a macro tree of their own, apart from the
# registers, so they join the register tree once it is built.
set ::detached_clock_pins {}
foreach entry $::env(CTS_DETACHED_PINS) {
  lassign [split $entry /] master_name pin_name
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::detached_clock_pins [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::detached_clock_pins] macro clock pins before the tree"
