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

# Delay the port clocks' trees to the core clock's mean arrival
# In shift every domain runs on scan_clk, so the difference between the
# core's deep tree and a port clock's short one falls on the hold checks of
# every path between them. A buffer chain at the root of each port clock's tree
# removes that difference. In func the ports count from the mean arrival and
# the crossings ignore latency, so the added delay costs them nothing.
proc ::mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(S?DF|ASYNC)} $master_name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 961 "No register of $clock_name has an arrival"
  }
  return [expr {$total / $count}]
}

if {[info exists ::env(CTS_BALANCED_CLOCKS)] && $::env(CTS_BALANCED_CLOCKS) ne ""} {
  set target [::mean_register_arrival $::env(CTS_REFERENCE_CLOCK)]
  set chain_master [[ord::get_db] findMaster $::env(CTS_CHAIN_BUFFER)]
  puts [format "Mean arrival of %s at its registers: %.1f ps" $::env(CTS_REFERENCE_CLOCK) $target]
  foreach entry $::env(CTS_BALANCED_CLOCKS) {
    lassign [split $entry :] clock_name root_name
    set root [$block findInst $root_name]
    if {$root eq "NULL"} {
      utl::error FLW 962 "No clock root $root_name for $clock_name"
    }
    lassign [$root getLocation] root_x root_y
    set stages 0
    set arrival [::mean_register_arrival $clock_name]
    while {$target - $arrival > $::env(CTS_CHAIN_TOLERANCE) && $stages < $::env(CTS_CHAIN_MAX)} {
      # Put one more buffer between the root's output and its loads
      set root_net [[$root findITerm Y] getNet]
      incr stages
      set buffer [odb::dbInst_create $block $chain_master "clkdelay_${stages}_[string map {. _} $root_name]"]
      set chain_net [odb::dbNet_create $block "clkdelay_net_${stages}_[string map {. _} $root_name]"]
      $chain_net setSigType CLOCK
      foreach iterm [$root_net getITerms] {
        if {[$iterm getInst] ne $root && [$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $chain_net
        }
      }
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm Y] connect $chain_net
      $buffer setLocation $root_x $root_y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      set root $buffer
      estimate_parasitics -placement
      set arrival [::mean_register_arrival $clock_name]
    }
    puts [format "Clock %s: %d delay buffers, mean arrival %.1f ps" $clock_name $stages $arrival]
    if {$target - $arrival > $::env(CTS_CHAIN_TOLERANCE)} {
      utl::error FLW 963 "$clock_name stays [format %.1f [expr {$target - $arrival}]] ps ahead of $::env(CTS_REFERENCE_CLOCK)"
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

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
