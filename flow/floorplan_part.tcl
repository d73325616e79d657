# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
puts "Partition die $die_width x $die_height um"

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 4} {
  utl::error FLW 901 "Expected 4 SRAMs in the partition, found [llength $srams]: $srams"
}

# Place the SRAMs along the south edge as two back-to-back pairs
# Each pair turns its pins outwards, into a channel of logic on either side.
# The halo takes the rows under them, which leaves a strip for wires that cross
# from one channel to the next, since no horizontal layer passes over an SRAM.
set sram_width [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set sram_bottom [expr {$core_bottom + $::env(PART_SRAM_SOUTH_CHANNEL)}]
set west_channel $::env(PART_SRAM_WEST_CHANNEL)
set pair_channel $::env(PART_SRAM_PAIR_CHANNEL)
set x [expr {$core_left + $west_channel}]
foreach {first second} $srams {
  place_macro -macro_name $first -location [list $x $sram_bottom] -orientation R0
  set x [expr {$x + $sram_width}]
  place_macro -macro_name $second -location [list $x $sram_bottom] -orientation MY
  set x [expr {$x + $sram_width + $pair_channel}]
}
foreach name $srams {
  set inst [$block findInst $name]
  puts "SRAM $name at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]"
  $inst setPlacementStatus FIRM
}

# Put the clock pin at the northeast corner
set corner_gap $::env(PART_PIN_CORNER_GAP)
place_pin -pin_name clk_core -layer M5 \
  -location [list [expr {$die_width - $corner_gap}] $die_height] -force_to_die_boundary

# Put every other pin on the north edge, next to the clock pin
# Pins are spread over a stretch sized for three tracks a pin.
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr port_count
  }
}
set pin_pitch [expr {3 * 0.048}]
set pin_span [expr {ceil($port_count * $pin_pitch)}]
set span_start [expr {$die_width - $corner_gap - 1.0 - $pin_span}]
set span_end [expr {$die_width - $corner_gap - 1.0}]
puts "Placing $port_count pins on the north edge from $span_start to $span_end um"
set_io_pin_constraint -region top:$span_start-$span_end -pin_names [get_ports -quiet *]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# Fix the pins for later steps
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
