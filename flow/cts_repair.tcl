# Clock tree repair

set block [ord::get_db_block]

# Find the leaf nets of the buffer tree under a net, with their driver
# A leaf drives registers only. The tree also joins buffers, registers and
# clock gates on one net higher up, and those nets are earlier than a leaf.
proc ::tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver NULL
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match BUF* $master_name]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
        incr others
      } elseif {[regexp {^S?DF} $master_name]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0 && $driver ne "NULL"} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Give each detached macro clock pin a leaf buffer of its own
# The buffer hangs on the same parent net as the nearest register leaf, so the
# macro is clocked at the leaves' level. Hung on a leaf itself, the SRAM's pin
# load slowed that leaf's 18 register clock pins to 88 ps of slew at TT.
set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set macro_count 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [::tree_leaves $net_name] {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 951 "No leaf of the $net_name tree for $inst_name/$pin_name"
  }
  set parent [[$best findITerm A] getNet]

  # Place the buffer at the pin; detailed placement moves it out of the halo
  incr macro_count
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_${macro_count}_$net_name"]
  set leaf_net [odb::dbNet_create $block "clknet_macro_${macro_count}_$net_name"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock pin %s/%s on %s under %s, %.1f um from the nearest leaf" $inst_name $pin_name \
    [$leaf_net getName] [$parent getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# Time the port budgets against the built tree
# The SDC then takes each port's delay from the register nearest the mean arrival.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts "Clock latency at corner $corner"
  report_clock_latency -corner $corner -digits 1
}
report_clock_skew -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts "Clock latency at corner $corner"
  report_clock_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
