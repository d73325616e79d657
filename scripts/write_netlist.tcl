# Netlist of a layout database

read_db $::env(NETLIST_DB)

# Find the masters without signal pins: fill, tap and decap cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
puts "Wrote $::env(NETLIST_FILE) without [llength $physical_only] physical-only masters"
