# Spare cell clusters

read_db $::env(SPARE_DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set suffix $::env(SPARE_CELL_SUFFIX)
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set aim [expr {round(($::env(SPARE_REACH) - $::env(SPARE_MARGIN)) * $dbu)}]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set near [expr {round($::env(SPARE_NEAR) * $dbu)}]

proc ::spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "No cell $name for the spare clusters"
  }
  return $master
}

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

# Follow a clock net back through clock gates to its ungated net
proc ::clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set gate NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [string match $::env(SPARE_CLOCK_GATES) $master]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL"} {
      return $net
    }
    set net [[$gate findITerm $::env(SPARE_CLOCK_GATE_PIN)] getNet]
  }
  return $net
}

# Index the rows by their lower edge
set rows [dict create]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Move a point to the nearest place on a row
proc ::on_row {x y} {
  set best {}
  set best_distance -1
  dict for {row_y spans} $::rows {
    set py [expr {min(max($y, $row_y), $row_y + $::row_height)}]
    foreach span $spans {
      lassign $span x0 x1
      set px [expr {min(max($x, $x0), $x1)}]
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set best [list $px $py]
      }
    }
  }
  return $best
}

# Tell whether a point lies on a row already
proc ::is_on_row {x y} {
  set row_y [expr {$y - ($y - [lindex [dict keys $::rows] 0]) % $::row_height}]
  if {![dict exists $::rows $row_y]} {
    return 0
  }
  foreach span [dict get $::rows $row_y] {
    lassign $span x0 x1
    if {$x >= $x0 && $x <= $x1} {
      return 1
    }
  }
  return 0
}

# Collect the flops, each on its nearest row, with its ungated clock net
# Global placement can leave a flop over a macro, and detailed placement puts
# it back onto the nearest row.
set flops {}
set roots [dict create]
set reset_roots [dict create]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![::matches $::env(SPARE_FLOP_MASTERS) $master] || [string match ${prefix}* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm $::env(SPARE_FLOP_CLOCK_PIN)] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 962 "Flop [$inst getName] has no clock net"
  }
  set root [::clock_root $clock]
  dict set roots [$root getName] $root
  lassign [::center $inst] x y
  if {![::is_on_row $x $y]} {
    lassign [::on_row $x $y] x y
    incr moved
  }
  set has_reset [::matches $::env(SPARE_RESET_MASTERS) $master]
  lappend flops [list $x $y [$root getName] $has_reset]
}
puts "Found [llength $flops] flops on [dict size $roots] clock roots, $moved of them moved onto their rows"

# Lay a diamond lattice over the core
# Points stand a pitch apart on rows a pitch apart, every other row shifted by
# a pitch, so each point covers the diamond of Manhattan radius one pitch.
set core [$block getCoreArea]
set sites {}
set row_index 0
for {set y [$core yMin]} {$y <= [$core yMax] + $pitch} {incr y $pitch} {
  set start [expr {[$core xMin] + ($row_index % 2) * $pitch}]
  for {set x $start} {$x <= [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    foreach flop $flops {
      lassign $flop fx fy
      if {abs($fx - $x) + abs($fy - $y) <= $pitch} {
        lappend sites [::on_row $x $y]
        break
      }
    }
  }
  incr row_index
}
puts "Lattice of [format %.1f [expr {double($pitch) / $dbu}]] um: [llength $sites] points near flops"

# Return the clock roots of the flops within reach of a point, and of the flops with a reset
proc ::roots_near {x y} {
  set found {}
  set with_reset {}
  foreach flop $::flops {
    lassign $flop fx fy root has_reset
    if {abs($fx - $x) + abs($fy - $y) <= $::reach} {
      if {$root ni $found} {
        lappend found $root
      }
      if {$has_reset && $root ni $with_reset} {
        lappend with_reset $root
      }
    }
  }
  return [list [lsort $found] [lsort $with_reset]]
}

# Create one cluster at a site
# Cells start in a block of rows about four microns wide around the site. Every
# input is tied low, or high where the cell's pin must be held inactive, and
# every output is left open. Gates, tie cells and tie nets are kept from repair,
# and the flops stay free, since the tree builder stops on a dont-touch sink.
set clusters {}
proc ::make_cluster {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cluster [format %02d [llength $::clusters]]
  set suffix $::env(SPARE_CELL_SUFFIX)
  lassign [::roots_near $x $y] root_names reset_root_names
  set members {}
  foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] cell count
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list [string tolower $cell]_$i $cell ""]
    }
  }
  lassign [split $::env(SPARE_FLOP) :] flop_cell flop_count
  foreach root_name $root_names {
    for {set i 0} {$i < $flop_count} {incr i} {
      lappend members [list flop_[llength $members] $flop_cell $root_name]
    }
  }
  lassign [split $::env(SPARE_RESET_FLOP) :] reset_cell reset_count
  foreach root_name $reset_root_names {
    for {set i 0} {$i < $reset_count} {incr i} {
      lappend members [list reset_flop_[llength $members] $reset_cell $root_name]
    }
  }

  set left [expr {$x - 2 * $dbu}]
  set place_x $left
  set place_y $y
  set insts {}
  set kept {}
  foreach member $members {
    lassign $member name cell root_name
    set master [::spare_master $cell$suffix]
    set inst [odb::dbInst_create $block $master $::prefix${cluster}_$name]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]
    if {$place_x > $x + 2 * $dbu} {
      set place_x $left
      incr place_y $::row_height
    }
    if {$root_name ne ""} {
      [$inst findITerm $::env(SPARE_FLOP_CLOCK_PIN)] connect [dict get $::roots $root_name]
    } else {
      lappend kept $inst
    }
    lappend insts $inst
  }

  # Sort the open inputs into those held high and those tied low
  set low {}
  set high {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $::env(SPARE_HIGH_PINS)} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }

  # Tie the inputs in groups of at most SPARE_TIE_FANOUT
  set tie_index 0
  foreach {cell inputs} [list $::env(SPARE_TIE_CELL) $low $::env(SPARE_TIE_HIGH_CELL) $high] {
    set tie_master [::spare_master $cell$suffix]
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(SPARE_TIE_FANOUT)} {
      set tie [odb::dbInst_create $block $tie_master $::prefix${cluster}_tie_$tie_index]
      $tie setLocation $place_x $place_y
      $tie setPlacementStatus PLACED
      incr place_x [$tie_master getWidth]
      # Name the net apart from its cell, since parasitics readers take a net
      # node that shares a cell's name for a pin of that cell.
      set net [odb::dbNet_create $block $::prefix${cluster}_tie_${tie_index}_y]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $first [expr {$first + $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend insts $tie
      lappend kept $tie $net
      incr tie_index
    }
  }

  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  lappend ::clusters [list $insts $root_names]
  return $insts
}

# Legalize new spares among the locked cells, then fix them
proc ::legalize {spares} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $spares} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Measure each flop against the legalized clusters
# In u = x + y and v = x - y a Manhattan distance is the larger of |du| and
# |dv|, so a cluster's farthest cell follows from its extremes. A flop counts
# as covered when a cluster with spare flops on its root lies within the aim,
# and as served when the clusters with such flops within SPARE_NEAR give it
# SPARE_NEAR_GATES gates and SPARE_NEAR_FLOPS flops of its root.
proc ::shortfalls {} {
  set flop_master [lindex [split $::env(SPARE_FLOP) :] 0]$::env(SPARE_CELL_SUFFIX)
  set extremes {}
  foreach cluster $::clusters {
    lassign $cluster insts
    set us {}
    set vs {}
    set gates 0
    set root_flops [dict create]
    foreach inst $insts {
      lassign [::center $inst] x y
      lappend us [expr {$x + $y}]
      lappend vs [expr {$x - $y}]
      if {[[$inst getMaster] getName] eq $flop_master} {
        dict incr root_flops [[[$inst findITerm $::env(SPARE_FLOP_CLOCK_PIN)] getNet] getName]
      } elseif {![string match *_tie_* [$inst getName]] && ![string match *reset_flop* [$inst getName]]} {
        incr gates
      }
    }
    lappend extremes [list [tcl::mathfunc::min {*}$us] [tcl::mathfunc::max {*}$us] \
      [tcl::mathfunc::min {*}$vs] [tcl::mathfunc::max {*}$vs] $gates $root_flops]
  }
  set short {}
  foreach flop $::flops {
    lassign $flop fx fy root
    set fu [expr {$fx + $fy}]
    set fv [expr {$fx - $fy}]
    set best -1
    set near_gates 0
    set near_flops 0
    foreach cluster $extremes {
      lassign $cluster min_u max_u min_v max_v gates root_flops
      if {![dict exists $root_flops $root]} {
        continue
      }
      set far [expr {max($fu - $min_u, $max_u - $fu, $fv - $min_v, $max_v - $fv)}]
      if {$best < 0 || $far < $best} {
        set best $far
      }
      if {$far <= $::near} {
        incr near_gates $gates
        incr near_flops [dict get $root_flops $root]
      }
    }
    set far_off [expr {$best < 0 || $best > $::aim}]
    set few [expr {$near_gates < $::env(SPARE_NEAR_GATES) || $near_flops < $::env(SPARE_NEAR_FLOPS)}]
    if {$far_off || $few} {
      lappend short [list $fx $fy $far_off $few]
    }
  }
  return $short
}

# Say how many flops are short, and why
proc ::say_short {short} {
  set far_off 0
  set few 0
  foreach flop $short {
    incr far_off [lindex $flop 2]
    incr few [lindex $flop 3]
  }
  puts "[llength $short] flops short of spares: $far_off beyond the aim, $few with too few within reach of a fix"
}

# Place the lattice's clusters
set spares {}
foreach site $sites {
  lappend spares {*}[::make_cluster {*}$site]
}
::legalize $spares
puts "Placed [llength $::clusters] clusters on the lattice"

# Add clusters at flops that are short of their aim, until none is
# Each round adds one cluster at the first flop short, and legalizes it.
for {set round 0} {$round < $::env(SPARE_MAX_ADDED)} {incr round} {
  set short [::shortfalls]
  ::say_short $short
  if {[llength $short] == 0} {
    break
  }
  ::legalize [::make_cluster {*}[::on_row {*}[lrange [lindex $short 0] 0 1]]]
}
set short [::shortfalls]
if {[llength $short] > 0} {
  utl::error FLW 963 "[llength $short] flops still short of spares after $round added clusters"
}
puts "Added $round clusters where flops were short of spares"

# Report the clusters
set counts [dict create]
set area 0.0
foreach cluster $clusters {
  lassign $cluster insts
  foreach inst $insts {
    set master [$inst getMaster]
    regexp "^${prefix}\\d+_(\[a-z\]+)" [$inst getName] -> kind
    dict incr counts [expr {$kind eq "tie" ? "tie" : ($kind in {flop reset} ? "flop" : "gate")}]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Spare clusters: %d, spare gates %d, spare flops %d, tie cells %d, area %.1f um2" \
  [llength $clusters] [dict get $counts gate] [dict get $counts flop] [dict get $counts tie] $area]

write_db $::env(SPARE_DB_OUT)
