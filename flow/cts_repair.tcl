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

# Hang each detached macro clock pin on the nearest leaf of its own tree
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
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 951 "No leaf of the $net_name tree for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "Clock pin %s/%s on %s, driver %.1f um away" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
