# Partition supply feed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions
set partition_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cle_part"} {
    lappend partition_insts $inst
  }
}
if {[llength $partition_insts] == 0} {
  utl::error FLW 950 "no cle_part instance to feed"
}

# Add M8 straps over each partition between the regular ones
# The regular straps stand 12.8 um apart on each net, and the partition's
# M5 straps carry its current to the nearest stack, so a strap between
# each pair halves that distance. Each new strap takes the net of the strap
# above it. The band along the partition's trunk edge stays as it is,
# because the top's signals cross the partitions there on M6, and every
# stack blocks the M6 tracks under its strap.
set half_width [expr {round($::env(TOP_M8_STRAP_WIDTH) * $dbu / 2)}]
set clear [expr {round($::env(TOP_PART_M8_CLEAR) * $dbu)}]
set m8 [$tech findLayer M8]
set added_straps 0
set feed_areas {}
foreach inst $partition_insts {
  set box [$inst getBBox]

  # Find the trunk edge, which is the master's north edge
  if {[$inst getOrient] in {R0 MY}} {
    set free_y0 [$box yMin]
    set free_y1 [expr {[$box yMax] - $clear}]
  } else {
    set free_y0 [expr {[$box yMin] + $clear}]
    set free_y1 [$box yMax]
  }
  lappend feed_areas [list [$box xMin] $free_y0 [$box xMax] $free_y1]

  # Collect the regular M8 straps, the M9 straps, the stack columns and the vias of each net
  # The new straps take the same vias as the regular ones over the partition.
  set straps {}
  set stack_vias {}
  foreach net_name {VDD VSS} {
    dict set columns $net_name {}
    dict set m9 $net_name {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set bottom [[$via getBottomLayer] getName]
          lassign [$wire getViaXY] x y
          if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            if {$bottom eq "M5"} {
              dict lappend columns $net_name $x
            }
            dict set stack_vias $net_name $bottom $via
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M8" && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} {
          lappend straps [list [expr {([$wire yMin] + [$wire yMax]) / 2}] $net_name]
        }
        if {$layer eq "M9" && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
          dict lappend m9 $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
      }
    }
    dict set columns $net_name [lsort -integer -unique [dict get $columns $net_name]]
  }
  set straps [lsort -integer -index 0 -unique $straps]

  # Draw each new strap with its M9 vias and its stacks onto the M5 straps
  foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    lassign $lower lower_y lower_net
    lassign $upper upper_y net_name
    if {$lower_net eq $net_name} {
      continue
    }
    set y [expr {($lower_y + $upper_y) / 2}]
    if {$y - $half_width < $free_y0 || $y + $half_width > $free_y1} {
      continue
    }
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $swire $m8 [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}] STRIPE
    foreach strap [dict get $m9 $net_name] {
      lassign $strap x y0 y1
      if {$y0 <= $y - $half_width && $y1 >= $y + $half_width} {
        odb::dbSBox_create $swire [dict get $stack_vias $net_name M8] $x $y STRIPE
      }
    }
    foreach x [dict get $columns $net_name] {
      foreach bottom {M5 M6 M7} {
        odb::dbSBox_create $swire [dict get $stack_vias $net_name $bottom] $x $y STRIPE
      }
    }
    incr added_straps
  }
}
puts "Added $added_straps M8 straps over the partitions"

# Tell whether a point lies inside one of the areas
proc ::inside_area {areas x y} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Make a via like an existing one with more rows of cuts
# The cut rows are centred on the via, and each metal shape covers them.
proc ::via_with_rows {template rows pitch} {
  set block [ord::get_db_block]
  set name "[$template getName]_rows$rows"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  foreach box [$template getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_layer [$box getTechLayer]
      set cut_x0 [$box xMin]
      set cut_x1 [$box xMax]
      set cut_dy [expr {[$box yMax] - [$box yMin]}]
    }
  }
  set step [expr {round($pitch * [$block getDbUnitsPerMicron])}]
  set reach [expr {round(($rows - 1) / 2.0 * $step) + $cut_dy / 2}]

  # Stretch a metal shape that doesn't cover the rows
  set via [odb::dbVia_create $block $name]
  foreach box [$template getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      odb::dbBox_create $via $layer [$box xMin] [expr {min([$box yMin], -$reach)}] \
        [$box xMax] [expr {max([$box yMax], $reach)}]
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set center [expr {round(($row - ($rows - 1) / 2.0) * $step)}]
    set y0 [expr {$center - $cut_dy / 2}]
    odb::dbBox_create $via $cut_layer $cut_x0 $y0 $cut_x1 [expr {$y0 + $cut_dy}]
  }
  return $via
}

# Make a via like an existing one with one metal shape replaced
proc ::via_with_pad {template layer_name pad} {
  set block [ord::get_db_block]
  set name "[$template getName]_pad"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  foreach box [$template getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq $layer_name} {
      odb::dbBox_create $via $layer {*}$pad
    } else {
      odb::dbBox_create $via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $via
}

# Split each stack that lands on a partition's M5 strap into two
# The band along the trunk edge keeps its single stacks, as above.
# M6's width rules hold one stack to 6 cuts, so a second stack of its own
# under the same M8 strap doubles the cuts of V5 and V6. Both lower stacks sit
# a distance apart from the strap's centre, with their M6 pads 0.446 um
# apart, and the M7 to M8 via above them takes twice the rows of cuts.
set split [expr {round($::env(TOP_PART_STACK_SPLIT) * $dbu)}]
set added 0
set patches 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set lower {}
    set upper {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
        continue
      }
      set via [$wire getBlockVia]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M5 M6 M7}} {
        continue
      }
      set xy [$wire getViaXY]
      if {![::inside_area $feed_areas {*}$xy]} {
        continue
      }
      if {$bottom eq "M7"} {
        lappend upper [list $wire $via $xy]
      } else {
        lappend lower [list $wire $via $xy]
      }
    }
    # Give the M5 to M6 and M6 to M7 vias one M6 pad
    # Their own M6 shapes differ, and M6 takes rectangles only, so both
    # take the box round the two.
    set pad {}
    foreach entry $lower {
      foreach box [[lindex $entry 1] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {$pad eq ""} {
            set pad $edges
          }
          lassign $pad x0 y0 x1 y1
          set pad [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    }
    # Take away the M6 and M7 patches that the grid drew at the stacks
    # Near a partition's edge a stack can carry a plain M6 shape of its pad's
    # size at its centre, which would join the two split pads into one shape
    # taller than M6 allows (M6.W.2).
    set centres {}
    foreach entry $lower {
      dict set centres [lindex $entry 2] 1
    }
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M6 M7}} {
        continue
      }
      set centre [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      if {[dict exists $centres $centre]} {
        odb::dbSBox_destroy $wire
        incr patches
      }
    }

    foreach entry $lower {
      lassign $entry wire via xy
      lassign $xy x y
      set type [$wire getWireShapeType]
      set padded [::via_with_pad $via M6 $pad]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $padded $x [expr {$y - $split}] $type
      odb::dbSBox_create $swire $padded $x [expr {$y + $split}] $type
      incr added
    }
    foreach entry $upper {
      lassign $entry wire via xy
      lassign $xy x y
      set type [$wire getWireShapeType]
      set cuts 0
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire [::via_with_rows $via [expr {2 * $cuts}] $::env(TOP_PART_STACK_CUT_PITCH)] $x $y $type
    }
  }
}
puts "Split [expr {$added / 2}] partition via stacks into two and took away $patches M6 and M7 patches"
