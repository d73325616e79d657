# Spare cell check

set level $::env(CHECK_LEVEL)
set platform $::env(PLATFORM_DIR)
set failures 0
set checks 0

proc ::pass {name detail} {
  incr ::checks
  puts "PASS $name: $detail"
}

proc ::fail {name detail} {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $detail"
}

# Read the flow settings
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
foreach name {SPARE_PREFIX SPARE_REACH SPARE_MIX SPARE_FLOP SPARE_CELL_SUFFIX SPARE_TIE_CELL SPARE_MIN_CELLS
    SPARE_NEAR SPARE_NEAR_GATES SPARE_NEAR_FLOPS SPARE_RESET_MASTERS SPARE_RESET_FLOP SPARE_HIGH_PINS
    SPARE_TIE_HIGH_CELL SPARE_FLOP_MASTERS SPARE_FLOP_CLOCK_PIN SPARE_CLOCK_GATES SPARE_CLOCK_GATE_PIN MACRO_PLACE_HALO} {
  if {![dict exists $settings $name]} {
    puts "FAIL settings: $name is not set in $::env(CHECK_CONFIG)"
    exit 1
  }
  set $name [dict get $settings $name]
}

# Read the placed or routed design
puts "Reading $::env(CHECK_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($SPARE_REACH * $dbu)}]
set near [expr {round($SPARE_NEAR * $dbu)}]

proc ::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Follow a clock pin back through the tree's buffers and the clock gates
# Returns the first net that neither drives, with the number of gates passed.
proc ::clock_root {net} {
  if {$net ne "NULL" && [dict exists $::root_cache [$net getName]]} {
    return [dict get $::root_cache [$net getName]]
  }
  set first $net
  set gates 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match $::SPARE_CLOCK_GATES $master]} {
      incr gates
      set net [[$driver findITerm $::SPARE_CLOCK_GATE_PIN] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set result [list [expr {$net eq "NULL" ? "" : [$net getName]}] $gates]
  if {$first ne "NULL"} {
    dict set ::root_cache [$first getName] $result
  }
  return $result
}
set root_cache [dict create]

# Sort the cells into flops, spare clusters and macros
set flops {}
set clusters [dict create]
set macros {}
set function_cells 0
set function_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match ${SPARE_PREFIX}* $name]} {
    if {![regexp "^${SPARE_PREFIX}(\\d+)_" $name -> cluster]} {
      ::fail names "spare $name has no cluster number"
      continue
    }
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] || [string match {TAPCELL*} [$master getName]]} {
    continue
  }
  incr function_cells
  set function_area [expr {$function_area + $area}]
  if {[::matches $SPARE_FLOP_MASTERS [$master getName]]} {
    set clock [[$inst findITerm $SPARE_FLOP_CLOCK_PIN] getNet]
    lappend flops [list {*}[::center $inst] [lindex [::clock_root $clock] 0] $name \
      [::matches $SPARE_RESET_MASTERS [$master getName]]]
  }
}
puts "[llength $flops] flops, [dict size $clusters] spare clusters, $function_cells function cells"

# Count the spares and their mix
# Each cluster holds the mix of gates, pairs of spare flops on one or more
# clock roots, and a flop with a reset on roots whose flops have one. The
# distance checks below ask for these on each flop's own root.
set expected_mix [dict create]
foreach entry $SPARE_MIX {
  lassign [split $entry :] cell count
  dict set expected_mix $cell$SPARE_CELL_SUFFIX $count
}
lassign [split $SPARE_FLOP :] flop_cell flops_per_root
set flop_master $flop_cell$SPARE_CELL_SUFFIX
lassign [split $SPARE_RESET_FLOP :] reset_cell resets_per_root
set reset_master $reset_cell$SPARE_CELL_SUFFIX
set tie_low $SPARE_TIE_CELL$SPARE_CELL_SUFFIX
set tie_high $SPARE_TIE_HIGH_CELL$SPARE_CELL_SUFFIX
set spare_count 0
set tie_count 0
set mix_faults {}
set complete [dict create]
foreach cluster [dict keys $clusters] {
  set found [dict create]
  set roots [dict create]
  set reset_roots [dict create]
  set us {}
  set vs {}
  foreach inst [dict get $clusters $cluster] {
    set master [[$inst getMaster] getName]
    lassign [::center $inst] x y
    lappend us [expr {$x + $y}]
    lappend vs [expr {$x - $y}]
    if {$master in [list $tie_low $tie_high]} {
      incr tie_count
      continue
    }
    incr spare_count
    if {$master in [list $flop_master $reset_master]} {
      set root [lindex [::clock_root [[$inst findITerm $SPARE_FLOP_CLOCK_PIN] getNet]] 0]
      if {$master eq $flop_master} {
        dict incr roots $root
      } else {
        dict incr reset_roots $root
      }
    } else {
      dict incr found $master
    }
  }
  set faults {}
  dict for {master count} $expected_mix {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} {
      lappend faults "$have of $count $master"
    }
  }
  dict for {master count} $found {
    if {![dict exists $expected_mix $master]} {
      lappend faults "unplanned $master"
    }
  }
  set good_roots [dict create]
  dict for {root count} $roots {
    if {$count >= $flops_per_root} {
      dict set good_roots $root $count
    } else {
      lappend faults "$count spare flops on $root"
    }
  }
  if {[dict size $good_roots] == 0} {
    lappend faults "no spare flop pair"
  }
  set good_resets {}
  dict for {root count} $reset_roots {
    if {$count >= $resets_per_root} {
      lappend good_resets $root
    }
  }
  if {[llength $faults] > 0} {
    lappend mix_faults "cluster $cluster: [join $faults {, }]"
  } else {
    set gates 0
    dict for {master count} $expected_mix {
      incr gates $count
    }
    dict set complete $cluster [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
      [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs] $gates $good_roots $good_resets]
  }
}
if {$spare_count < $SPARE_MIN_CELLS} {
  ::fail count "$spare_count spare cells, at least $SPARE_MIN_CELLS planned"
} else {
  ::pass count "$spare_count spare cells in [dict size $clusters] clusters (at least $SPARE_MIN_CELLS), and $tie_count tie cells"
}
if {[llength $mix_faults] > 0} {
  ::fail mix "[llength $mix_faults] clusters off the plan: [lrange $mix_faults 0 4]"
} else {
  ::pass mix "every cluster holds the mix of gates and $flops_per_root spare flops on each of its clock roots"
}

# Measure each flop's distance to the farthest cell of its nearest complete cluster
# In the coordinates u = x + y and v = x - y the Manhattan distance is the larger
# of |du| and |dv|, so the farthest cell follows from the cluster's extremes.
# Only clusters with spare flops on the flop's own clock root count, and a flop
# with a reset also needs a spare flop with a reset on its root within reach.
# The clusters within SPARE_NEAR must give a fix SPARE_NEAR_GATES gates and
# SPARE_NEAR_FLOPS flops of the root.
set worst 0
set worst_reset 0
set fewest_gates -1
set fewest_flops -1
set uncovered {}
set reset_uncovered {}
set starved {}
foreach flop $flops {
  lassign $flop fx fy root name has_reset
  set fu [expr {$fx + $fy}]
  set fv [expr {$fx - $fy}]
  set best -1
  set best_reset -1
  set near_gates 0
  set near_flops 0
  dict for {cluster info} $complete {
    lassign $info min_u max_u min_v max_v gates good_roots good_resets
    if {![dict exists $good_roots $root]} {
      continue
    }
    set far [expr {max($fu - $min_u, $max_u - $fu, $fv - $min_v, $max_v - $fv)}]
    if {$best < 0 || $far < $best} {
      set best $far
    }
    if {$root in $good_resets && ($best_reset < 0 || $far < $best_reset)} {
      set best_reset $far
    }
    if {$far <= $near} {
      incr near_gates $gates
      incr near_flops [dict get $good_roots $root]
    }
  }
  if {$best < 0 || $best > $reach} {
    lappend uncovered [format "%s (%s)" $name [expr {$best < 0 ? "none" : [format %.1f [expr {double($best) / $dbu}]]}]]
  }
  set worst [expr {$best < 0 ? $worst : max($worst, $best)}]
  if {$has_reset} {
    if {$best_reset < 0 || $best_reset > $reach} {
      lappend reset_uncovered $name
    }
    set worst_reset [expr {$best_reset < 0 ? $worst_reset : max($worst_reset, $best_reset)}]
  }
  if {$near_gates < $SPARE_NEAR_GATES || $near_flops < $SPARE_NEAR_FLOPS} {
    lappend starved "$name ($near_gates gates, $near_flops flops)"
  }
  set fewest_gates [expr {$fewest_gates < 0 ? $near_gates : min($fewest_gates, $near_gates)}]
  set fewest_flops [expr {$fewest_flops < 0 ? $near_flops : min($fewest_flops, $near_flops)}]
}
if {[llength $uncovered] > 0 || [llength $flops] == 0} {
  ::fail distance "[llength $uncovered] of [llength $flops] flops beyond $SPARE_REACH um of a complete cluster: [lrange $uncovered 0 4]"
} else {
  ::pass distance [format "all %d flops within %.1f um of a complete cluster (at most %s um)" \
    [llength $flops] [expr {double($worst) / $dbu}] $SPARE_REACH]
}
if {[llength $reset_uncovered] > 0} {
  ::fail reset_distance "[llength $reset_uncovered] flops with a reset beyond $SPARE_REACH um of a spare flop with one: [lrange $reset_uncovered 0 4]"
} else {
  ::pass reset_distance [format "every flop with a reset within %.1f um of a spare flop with one on its root" \
    [expr {double($worst_reset) / $dbu}]]
}
if {[llength $starved] > 0 || [llength $flops] == 0} {
  ::fail capacity "[llength $starved] flops with fewer than $SPARE_NEAR_GATES spare gates or $SPARE_NEAR_FLOPS spare flops of their clock within $SPARE_NEAR um: [lrange $starved 0 4]"
} else {
  ::pass capacity "every flop has at least $fewest_gates spare gates and $fewest_flops spare flops of its clock within $SPARE_NEAR um (at least $SPARE_NEAR_GATES and $SPARE_NEAR_FLOPS)"
}

# Check the ties, open outputs, fixed placement and clocks of every spare
set tie_faults {}
set placement_faults {}
set clock_faults {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend placement_faults "$name is [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$master in [list $tie_low $tie_high]} {
        if {[$iterm isOutputSignal] && ($net eq "NULL" || ![string match ${SPARE_PREFIX}* [$net getName]])} {
          lappend tie_faults "$name drives no spare tie net"
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend tie_faults "$name/$pin drives [$net getName]"
        }
      } elseif {$master in [list $flop_master $reset_master] && $pin eq $SPARE_FLOP_CLOCK_PIN} {
        lassign [::clock_root $net] root gates
        if {$root eq "" || $gates > 0} {
          lappend clock_faults "$name clocked from '$root' through $gates gates"
        }
      } elseif {[$iterm isInputSignal]} {
        set driver ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [[[$other getInst] getMaster] getName]
            }
          }
        }
        set wanted [expr {$pin in $SPARE_HIGH_PINS ? $tie_high : $tie_low}]
        if {$driver ne $wanted} {
          lappend tie_faults "$name/$pin driven by '$driver', $wanted planned"
        }
      }
    }
  }
}
foreach {name faults detail} [list ties $tie_faults "every spare input on a tie cell of the planned level, every output open" \
    fixed $placement_faults "every spare and tie cell fixed" \
    clocks $clock_faults "every spare flop on its ungated clock root"] {
  if {[llength $faults] > 0} {
    ::fail $name "[llength $faults] faults: [lrange $faults 0 4]"
  } else {
    ::pass $name $detail
  }
}

# Keep spares out of blockages, macro halos and places without rows
lassign $MACRO_PLACE_HALO halo_x halo_y
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "blockage"]
}
foreach macro $macros {
  set box [$macro getBBox]
  set hx [expr {round($halo_x * $dbu)}]
  set hy [expr {round($halo_y * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
    [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}] [$macro getName]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set keepout_faults {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 what
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend keepout_faults "[$inst getName] in $what"
      }
    }
    set on_row 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
        set on_row 1
        break
      }
    }
    if {!$on_row} {
      lappend keepout_faults "[$inst getName] off the rows"
    }
  }
}
if {[llength $keepout_faults] > 0} {
  ::fail keepouts "[llength $keepout_faults] spares misplaced: [lrange $keepout_faults 0 4]"
} else {
  ::pass keepouts "no spare in a blockage, a macro halo or off the rows"
}

# Report utilization with the spares apart, over the rows' area
set row_area 0.0
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
puts [format "utilization: function cells %.1f%%, spares and ties %.2f%% (%.1f um2) of %.0f um2 of rows" \
  [expr {100.0 * $function_area / $row_area}] [expr {100.0 * $spare_area / $row_area}] $spare_area $row_area]

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
