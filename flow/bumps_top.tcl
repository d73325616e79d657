# Top supply joins and bumps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set pll_region [$block findRegion pll_supply]

# Join the PLL domain's VSS straps to the top's VSS
# The grid keeps a region's straps apart from the rest. Each M9 VSS strap of the
# region lies in the column of a VSS strap of the top, and is carried up to it.
set m9 [$tech findLayer M9]
set vss [$block findNet VSS]
set region_box [lindex [$pll_region getBoundaries] 0]
set spacing [expr {round(1.0 * $dbu)}]
set straps {}
set columns {}
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      set box [$wire getBox]
      set inside [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] \
        && [$box yMax] <= [$region_box yMax]}]
      if {$net eq $vss && $inside} {
        lappend straps [list $swire $box]
      } elseif {$net eq $vss && [$box yMin] >= [$region_box yMax]} {
        lappend columns $box
      } elseif {$net ne $vss} {
        lappend others $box
      }
    }
  }
}
set joined 0
foreach strap $straps {
  lassign $strap swire box
  set x0 [$box xMin]
  set x1 [$box xMax]
  set column NULL
  foreach candidate $columns {
    if {[$candidate xMin] == $x0 && [$candidate xMax] == $x1 \
        && ($column eq "NULL" || [$candidate yMin] < [$column yMin])} {
      set column $candidate
    }
  }
  if {$column eq "NULL"} {
    continue
  }
  set y1 [expr {min([$column yMax], [$column yMin] + ($x1 - $x0))}]
  set clear 1
  foreach other $others {
    if {[$other xMax] + $spacing > $x0 && [$other xMin] - $spacing < $x1 \
        && [$other yMax] + $spacing > [$box yMax] && [$other yMin] - $spacing < $y1} {
      set clear 0
    }
  }
  if {!$clear} {
    continue
  }
  odb::dbSBox_create $swire $m9 $x0 [$box yMax] $x1 $y1 STRIPE
  incr joined
}
puts "Joined $joined of [llength $straps] PLL VSS straps to the top's VSS straps"

if {$joined == 0} {
  utl::error FLW 943 "The PLL's VSS straps reach no VSS strap of the top"
}

# Check the ground again, now that the PLL's part is joined
# The grid generator warns that the PLL's VSS pins are cut off, because it
# checks before this join.
check_power_grid -net VSS

# Land the bumps on the M9 straps under each pad
proc ::add_bump {net_name center_x center_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($::env(TOP_BUMP_SIZE) * $dbu / 2)}]
  set x [expr {round($center_x * $dbu)}]
  set y [expr {round($center_y * $dbu)}]
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set layer [[[ord::get_db] getTech] findLayer M9]
  set landed 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      set box [$wire getBox]
      set x0 [expr {max([$box xMin], $x - $half)}]
      set x1 [expr {min([$box xMax], $x + $half)}]
      set y0 [expr {max([$box yMin], $y - $half)}]
      set y1 [expr {min([$box yMax], $y + $half)}]
      if {$x0 < $x1 && $y0 < $y1} {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        incr landed
      }
    }
  }
  return $landed
}

# Place VDD and VSS bumps on one square lattice, the rails alternating like a checkerboard
# A bump goes only where its pad lies wholly in the top's own area and clear of
# the PLL's supply. Rows are spaced evenly so that one row runs along the
# notch's south edge and one along the die's south edge, because cells there
# are otherwise fed from one side only.
set spacing_limit $::env(TOP_BUMP_SPACING)
set pad $::env(TOP_BUMP_SIZE)
set edge $::env(TOP_BUMP_EDGE)
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set notch_x 0
set notch_y 0
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$y == [$die yMax] && $x < [$die xMax]} {
    set notch_x [expr {max($notch_x, $x / double($dbu))}]
  }
  if {$x == [$die xMax] && $y < [$die yMax]} {
    set notch_y [expr {max($notch_y, $y / double($dbu))}]
  }
}
set region [lmap value [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] {expr {$value / double($dbu)}}]
set span [expr {$notch_y - $pad - 2 * $edge}]
set spacing [expr {$span / ceil($span / $spacing_limit)}]
set row_anchor [expr {$notch_y - $edge - $pad / 2}]
set column_anchor [expr {$width - $edge - $pad / 2}]
puts [format "Bump lattice: %.3f um between neighbours, rows from y = %.3f, columns from x = %.3f" \
  $spacing $row_anchor $column_anchor]
set bumps [dict create VDD 0 VSS 0 VDDA 0]
set first_row [expr {-int(floor(($row_anchor - $edge - $pad / 2) / $spacing + 1e-6))}]
set last_row [expr {int(floor(($height - $edge - $pad / 2 - $row_anchor) / $spacing + 1e-6))}]
set last_column [expr {int(floor(($column_anchor - $edge - $pad / 2) / $spacing + 1e-6))}]
for {set row $first_row} {$row <= $last_row} {incr row} {
  set y [expr {$row_anchor + $row * $spacing}]
  for {set column 0} {$column <= $last_column} {incr column} {
    set x [expr {$column_anchor - $column * $spacing}]
    set x0 [expr {$x - $pad / 2}]
    set x1 [expr {$x + $pad / 2}]
    set y0 [expr {$y - $pad / 2}]
    set y1 [expr {$y + $pad / 2}]
    if {$x1 > $notch_x && $y1 > $notch_y} {
      continue
    }
    if {$x1 > [lindex $region 0] && $x0 < [lindex $region 2] && $y1 > [lindex $region 1] && $y0 < [lindex $region 3]} {
      continue
    }
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    if {[::add_bump $net_name $x $y] > 0} {
      dict incr bumps $net_name
    }
  }
}

# Feed the PLL from two VDDA bumps and one VSS bump of its own
lassign $region region_x0 region_y0 region_x1 region_y1
set middle_y [expr {($region_y0 + $region_y1) / 2}]
foreach x [list [expr {$region_x0 + $pad / 2}] [expr {$region_x1 - $pad / 2}]] {
  if {[::add_bump VDDA $x $middle_y] > 0} {
    dict incr bumps VDDA
  }
}
if {[::add_bump VSS [expr {($region_x0 + $region_x1) / 2}] [expr {$region_y1 - $pad / 2}]] > 0} {
  dict incr bumps VSS
}
dict for {net_name count} $bumps {
  puts "Bumps on $net_name: $count"
}
