# Top supply bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll_region [$block findRegion pll_supply]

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

# Place VDD and VSS bumps on two offset grids, one pitch apart on each rail
# A bump goes only where its pad lies wholly in the top's own area and clear of the PLL's supply.
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_SIZE)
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
set region_box [lindex [$pll_region getBoundaries] 0]
set region [lmap value [list [$region_box xMin] [$region_box yMin] [$region_box xMax] [$region_box yMax]] {expr {$value / double($dbu)}}]
set bumps [dict create VDD 0 VSS 0 VDDA 0]
foreach {net_name shift} [list VDD 0.0 VSS 0.5] {
  for {set row 0} {($row + 0.5 + $shift) * $pitch + $pad / 2 <= $height} {incr row} {
    set y [expr {($row + 0.5 + $shift) * $pitch}]
    for {set column 0} {($column + 0.5 + $shift) * $pitch + $pad / 2 <= $width} {incr column} {
      set x [expr {($column + 0.5 + $shift) * $pitch}]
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
      if {[::add_bump $net_name $x $y] > 0} {
        dict incr bumps $net_name
      }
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
