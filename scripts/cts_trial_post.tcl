# Clock tree trial, after the tree

# Finish the tree as the flow does
source $::env(TRIAL_POST_CTS_TCL)

# Hang each spare flop on the nearest leaf of its own clock's tree when asked
# A leaf drives registers alone, so the flops land on the tree's last level and
# no buffer is added for them. Distance is taken to the leaf's nearest register,
# since a leaf's driver can stand far from the spare clusters, and a leaf takes
# at most TRIAL_SPARES_PER_LEAF spare flops.
if {[info exists ::env(TRIAL_SPARES_HANG)] && $::env(TRIAL_SPARES_HANG)} {
  set block [ord::get_db_block]
  set per_leaf [expr {[info exists ::env(TRIAL_SPARES_PER_LEAF)] ? $::env(TRIAL_SPARES_PER_LEAF) : 2}]
  if {![llength $::trial_spare_pins]} { utl::error FLW 974 "TRIAL_SPARES_HANG is set and no spare flop was taken off" }
  set added [dict create]
  set farthest 0
  set most 0
  foreach entry $::trial_spare_pins {
    lassign $entry inst_name net_name
    if {![info exists leaves($net_name)]} {
      if {[$block findNet $net_name] eq "NULL"} { utl::error FLW 975 "no clock net $net_name after the tree" }
      set leaves($net_name) {}
      foreach leaf [::tree_leaves $net_name] {
        set net [lindex $leaf 0]
        set points {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { lappend points {*}[[$iterm getInst] getLocation] }
        }
        lappend leaves($net_name) [list $net $points]
      }
      if {![llength $leaves($net_name)]} { utl::error FLW 976 "no leaf under $net_name" }
    }
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves($net_name) {
      lassign $leaf net points
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $per_leaf} continue
      foreach {leaf_x leaf_y} $points {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
      }
    }
    if {$best eq ""} { utl::error FLW 977 "no leaf with room for $inst_name" }
    lassign $best distance net
    [$inst findITerm $::env(SPARE_FLOP_CLOCK_PIN)] connect $net
    dict incr added [$net getName]
    set most [expr {max($most, [dict get $added [$net getName]])}]
    set farthest [expr {max($farthest, $distance)}]
  }
  estimate_parasitics -placement
  puts [format "clock trial: %d spare flops hung on %d leaves, at most %d on one, farthest %.1f um from a register of its leaf" \
    [llength $::trial_spare_pins] [dict size $added] $most [expr {$farthest / double([$block getDbUnitsPerMicron])}]]
}

# Find the cells from the root of a clock pin's tree down to the pin
proc trial_path {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_property [$driver instance] ref_name]
    set name [get_full_name [$driver instance]]
    if {[string match ICG* $cell]} {
      set pin [get_pins $name/CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set pin [get_pins -of_objects [$driver instance] -filter "direction == input"]
    } else {
      break
    }
    set cells [linsert $cells 0 [list $name $cell [get_property $driver arrival_max_rise]]]
  }
  return $cells
}

# Report the latest and earliest register clock pins of clk_core at the estimate
set latest ""
set earliest ""
foreach pin [all_registers -clock clk_core -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set name [get_full_name $pin]
  if {$latest eq "" || $arrival > [lindex $latest 0]} { set latest [list $arrival $name] }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $name] }
}
if {$latest eq ""} { utl::error FLW 972 "no register of clk_core has an arrival" }
foreach {label entry} [list latest $latest earliest $earliest] {
  lassign $entry arrival name
  set cells [trial_path [get_pins $name]]
  puts [format "clock trial: %s sink %.1f ps at %s, %d cells" $label $arrival $name [llength $cells]]
}

# Report the trunk to each partition clock pin, from the mux output
set mux_pin [get_pins -quiet $::env(TRIAL_MUX_PIN)]
foreach pin [get_pins -quiet */$::env(TRIAL_PART_CLOCK) -filter "direction == input"] {
  if {$mux_pin eq ""} { utl::error FLW 973 "no mux output $::env(TRIAL_MUX_PIN)" }
  set cells [trial_path $pin]
  set start [get_property $mux_pin arrival_max_rise]
  set end [get_property $pin arrival_max_rise]
  puts [format "clock trial: trunk to %s %.1f ps, %d buffers: %s" [get_full_name $pin] [expr {$end - $start}] \
    [llength $cells] [join [lmap cell $cells { format "%s %s" [lindex $cell 1] [lindex $cell 0] }] ", "]]
}
