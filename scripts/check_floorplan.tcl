# Floorplan and scan check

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

proc ::um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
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
proc ::setting {name} {
  if {![dict exists $::settings $name]} {
    ::fail settings "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

# Read the placed design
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
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [::um [$die dx]]
set height [::um [$die dy]]

proc ::instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named [lmap inst $found {list [$inst getName] $inst}]
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Corners of a polygon, without the closing repeat
proc ::polygon_points {polygon} {
  set raw [$polygon getPoints]
  set points {}
  if {[catch {$raw size} count]} {
    set points $raw
  } else {
    for {set index 0} {$index < $count} {incr index} {
      set point [$raw get $index]
      lappend points [list [$point getX] [$point getY]]
    }
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc ::overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc ::pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

# Macro orientations
set turned {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {![$inst isFixed]} {
      lappend turned "[$inst getName] not fixed"
    }
  }
}
if {$macro_count == 0} {
  ::fail orientation "no macros found"
} elseif {[llength $turned] > 0} {
  ::fail orientation "[llength $turned] macros turned or loose: [lrange $turned 0 9]"
} else {
  ::pass orientation "$macro_count macros in R0, MX, MY or R180, all fixed"
}

# Routing layers
set signal_top [::setting MAX_ROUTING_LAYER]
set signal_level [[$tech findLayer $signal_top] getRoutingLevel]
set expected_top [expr {$level eq "cle_part" ? "M5" : "M7"}]
if {$signal_top ne $expected_top} {
  ::fail layers "MAX_ROUTING_LAYER is $signal_top, $expected_top expected"
} else {
  ::pass layers "signals end at $signal_top"
}
set high_signal 0
set high_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_level} {
        incr high_signal
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? ($level eq "cle_part" ? 5 : 9) : $signal_level}]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
set supply_top 0
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set routing_level [[$wire getTechLayer] getRoutingLevel]
        set supply_top [expr {max($supply_top, $routing_level)}]
        dict incr supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
if {$high_signal > 0 || [llength $high_pins] > 0} {
  ::fail layers "$high_signal signal shapes and [llength $high_pins] pins above their layer: [lrange $high_pins 0 5]"
} else {
  ::pass layers "no signal wire or pin above $signal_top"
}
if {$level eq "cle_part"} {
  if {$supply_top > 5} {
    ::fail supply "partition supply reaches M$supply_top"
  } else {
    ::pass supply "partition supply on [lsort [dict keys $supply_layers]]"
  }
} else {
  if {![dict exists $supply_layers M8] || ![dict exists $supply_layers M9] || $supply_top > 9} {
    ::fail supply "top supply on [lsort [dict keys $supply_layers]], M8 and M9 expected as its highest"
  } else {
    ::pass supply "top supply on [lsort [dict keys $supply_layers]], mesh on M8 and M9"
  }
}

# Share of SLVT cells
set standard 0
set fast 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr standard
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast
  }
}
set slvt_limit [::setting SLVT_LIMIT]
set share [expr {$standard > 0 ? 100.0 * $fast / $standard : 0}]
set detail [format "%d of %d standard cells (%.1f%%), at most %s%%" $fast $standard $share $slvt_limit]
if {$standard == 0 || $share > $slvt_limit} {
  ::fail slvt $detail
} else {
  ::pass slvt $detail
}

# Scan chains, traced from each scan input through SI and QN
# The next link is the nearest scan input or latch input behind the net, through buffers and inverters.
proc ::next_link {net seen} {
  set pending [list $net]
  for {set depth 0} {$depth < 64 && [llength $pending] > 0} {incr depth} {
    set further {}
    foreach current $pending {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI" && ![dict exists $seen [$inst getName]]} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          return [list partition "[$inst getName]/$pin"]
        }
        if {[regexp {^(DLL|DHL)} [[$inst getMaster] getName]] && $pin eq "D" && ![dict exists $seen [$inst getName]]} {
          return [list latch $inst]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend further $output
          }
        }
      }
    }
    set pending $further
  }
  return [list open ""]
}

# A latch on the chain is recorded by the position of the flop that follows it
proc ::trace_chain {block bterm} {
  set net [$bterm getNet]
  set flops {}
  set latches [dict create]
  set seen [dict create]
  while {$net ne "NULL"} {
    lassign [::next_link $net $seen] kind target
    switch -- $kind {
      flop {
        lappend flops $target
        dict set seen [$target getName] 1
        set net [[$target findITerm QN] getNet]
      }
      latch {
        dict lappend latches [llength $flops] $target
        dict set seen [$target getName] 1
        set net [[$target findITerm Q] getNet]
      }
      port {
        return [list $target "" $flops $latches]
      }
      partition {
        return [list partition $target $flops $latches]
      }
      default {
        return [list open "" $flops $latches]
      }
    }
  }
  return [list open "" $flops $latches]
}

proc ::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      return "cell [$cell getName]"
    }
  }
  return "deep"
}

# Tell whether a flop's data comes from a flop of another clock root, through buffers and inverters
proc ::samples_other_clock {flop root} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[::clock_root $driver] ne $root}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Spare flops are tied off and left out of the chains
set spare_prefix [expr {[dict exists $settings SPARE_PREFIX] ? [dict get $settings SPARE_PREFIX] : ""}]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set chain_map [::setting SCAN_CHAIN_MAP]
set own_chains {}
foreach entry $chain_map {
  lassign [split $entry :] clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend own_chains $index
  }
}
# A chain may pass from one clock root to another only across a lockup latch
# clocked from the root that launches into it, and nowhere else may it hold a latch.
set lockup_cell [expr {[dict exists $settings SCAN_LOCKUP_CELL] ? [dict get $settings SCAN_LOCKUP_CELL] : ""}]
set chained 0
set lockups 0
set chain_faults {}
set chain_report {}
set chain_lengths {}
foreach index [lsort -integer $own_chains] {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "no port scan_in\[$index\]"
    continue
  }
  lassign [::trace_chain $block $bterm] end partition_pin flops latches
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at $end after [llength $flops] flops"
    continue
  }
  incr chained [llength $flops]
  lappend chain_lengths [llength $flops]
  set roots [lmap flop $flops {::clock_root $flop}]
  dict for {position found} $latches {
    foreach latch $found {
      incr lockups
      if {[[$latch getMaster] getName] ne $lockup_cell} {
        lappend chain_faults "chain $index passes [$latch getName], a [[$latch getMaster] getName], not a lockup cell"
      }
    }
    if {$position == 0 || $position == [llength $flops] || [llength $found] != 1} {
      lappend chain_faults "chain $index has [llength $found] latches at position $position"
    }
  }
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set from [lindex $roots [expr {$position - 1}]]
    set to [lindex $roots $position]
    set flop [lindex $flops $position]
    if {![dict exists $latches $position]} {
      if {$from ne $to} {
        lappend chain_faults "chain $index passes from $from to $to at [$flop getName] without a lockup latch"
      }
      continue
    }
    set latch [lindex [dict get $latches $position] 0]
    set latch_root [::clock_root $latch]
    if {$from eq $to} {
      lappend chain_faults "chain $index has lockup latch [$latch getName] inside $from"
    } elseif {$latch_root ne $from} {
      lappend chain_faults "lockup latch [$latch getName] of chain $index is clocked from $latch_root, not from $from"
    }
  }
  set ends [list [expr {[llength $flops] - 1}] "scan_out"]
  foreach position [dict keys $latches] {
    lappend ends [expr {$position - 1}] "a lockup latch"
  }
  foreach {position load} $ends {
    set flop [lindex $flops $position]
    if {$flop ne "" && [::samples_other_clock $flop [lindex $roots $position]]} {
      lappend chain_faults "chain $index drives $load from [$flop getName], which samples another clock"
    }
  }
  lappend chain_report "$index:[llength $flops]"
}
set partition_chains 0
if {$level eq "cle_top"} {
  for {set index 0} {$index < 16} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      lappend chain_faults "no port scan_in\[$index\]"
      continue
    }
    lassign [::trace_chain $block $bterm] end partition_pin flops
    set expected "u_part[expr {$index / 4}]/scan_in\[[expr {$index % 4}]\]"
    if {$end ne "partition" || $partition_pin ne $expected} {
      lappend chain_faults "scan_in\[$index\] reaches $end $partition_pin, $expected expected"
    } else {
      incr partition_chains
    }
  }
}
set unchained [expr {$scan_flops - $chained}]
if {$unchained > 0} {
  lappend chain_faults "$unchained of $scan_flops scan flops in no chain"
}
if {$scan_flops == 0} {
  lappend chain_faults "no scan flops"
}
if {[llength $chain_faults] > 0} {
  ::fail scan "[llength $chain_faults] faults: [lrange $chain_faults 0 5]"
} else {
  set note [expr {$level eq "cle_top" ? ", and $partition_chains partition chains reach their partitions" : ""}]
  ::pass scan "[llength $own_chains] chains of [join $chain_report { }] flops hold all $scan_flops scan flops, with $lockups lockup latches$note, and $spare_flops spare flops stand outside them"
}

# Chain balance, where other clocks' chains share one clock's flops
# The longest chain may stand 2% above the mean. The stitch fills each chain to
# the mean rounded up, so only a clock whose own flops outgrow that share misses the bar.
if {[dict exists $settings SCAN_CHAIN_SHARED]} {
  set lengths [lsort -integer $chain_lengths]
  set mean [expr {[llength $lengths] > 0 ? $chained / double([llength $lengths]) : 0}]
  set detail [format "chains of %d to %d flops, mean %.1f" [lindex $lengths 0] [lindex $lengths end] $mean]
  if {[llength $lengths] != [llength $own_chains] || $mean == 0 || [lindex $lengths end] > 1.02 * $mean} {
    ::fail scan_balance "$detail, the longest at most 2% above the mean"
  } else {
    ::pass scan_balance $detail
  }
}

# Scan enable tree
set enable [$block findBTerm scan_en]
set enable_loads {}
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend enable_loads [[[$iterm getInst] getMaster] getName]
    }
  }
}
set direct [llength [lsearch -all -inline -not -regexp $enable_loads {^(BUF|INV|HB)}]]
set fanout [::setting SCAN_ENABLE_FANOUT]
if {[llength $enable_loads] == 0 || [llength $enable_loads] > $fanout} {
  ::fail scan_enable "scan_en drives [llength $enable_loads] pins, at most $fanout allowed"
} else {
  ::pass scan_enable "scan_en drives [llength $enable_loads] pins, $direct of them not buffers or inverters"
}

if {$level eq "cle_part"} {
  # Utilization of the core
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target [::setting PART_UTILIZATION]
  set growth [::setting PART_UTILIZATION_GROWTH]
  set detail [format "%.1f%% of the core (cells, taps and SRAMs), sized for %s%%" $utilization $target]
  if {$utilization < $target || $utilization > $target + $growth} {
    ::fail utilization "$detail, outside $target to [expr {$target + $growth}]%"
  } else {
    ::pass utilization $detail
  }

  # Pins at the northeast corner
  set span [::setting PART_PIN_SPAN]
  set stray {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    foreach box [::pin_boxes $bterm] {
      set on_north [expr {[$box yMax] == [$die yMax] && [::um [expr {[$die xMax] - [$box xMin]}]] <= $span}]
      set on_east [expr {[$box xMax] == [$die xMax] && [::um [expr {[$die yMax] - [$box yMin]}]] <= $span}]
      if {!$on_north && !$on_east} {
        lappend stray [$bterm getName]
      }
    }
  }
  if {$pin_count == 0 || [llength $stray] > 0} {
    ::fail pins "[llength $stray] of $pin_count pins farther than $span um from the northeast corner: [lrange $stray 0 5]"
  } else {
    ::pass pins "$pin_count pins within $span um of the northeast corner"
  }
}

if {$level eq "cle_top"} {
  # Read the notch corner off the die polygon
  set notch_x 0
  set notch_y 0
  set corners 0
  foreach point [::polygon_points [$block getDieAreaPolygon]] {
    incr corners
    lassign $point x y
    if {$y == [$die yMax] && $x < [$die xMax]} {
      set notch_x [expr {max($notch_x, [::um $x])}]
    }
    if {$x == [$die xMax] && $y < [$die yMax]} {
      set notch_y [expr {max($notch_y, [::um $y])}]
    }
  }
  set shape [format "%.1f x %.1f um less the corner above x = %.2f, y = %.2f" $width $height $notch_x $notch_y]
  if {$corners != 6 || abs($width - 1.6 * $height) > 0.5 || abs($notch_x - 0.6 * $width) > 0.5 || abs($notch_y - 0.55 * $height) > 0.5} {
    ::fail outline "$shape, not W = 1.6 H less 0.4 W x 0.45 H"
  } else {
    ::pass outline $shape
  }

  # Channels between the partitions
  set partitions [::instances_of cle_part]
  if {[llength $partitions] != 4} {
    ::fail channels "[llength $partitions] partitions, 4 expected"
  } else {
    set boxes [lmap inst $partitions {$inst getBBox}]
    lassign $boxes p0 p1 p2 p3
    set gaps [list \
      [::um [expr {[$p1 xMin] - [$p0 xMax]}]] [::um [expr {[$p3 xMin] - [$p2 xMax]}]] \
      [::um [expr {[$p2 yMin] - [$p0 yMax]}]] [::um [expr {[$p3 yMin] - [$p1 yMax]}]]]
    set limit [::setting TOP_CHANNEL]
    set bad 0
    foreach gap $gaps {
      if {$gap > $limit + 1e-6 || $gap <= 0} {
        incr bad
      }
    }
    set orientations [lmap inst $partitions {$inst getOrient}]
    if {$orientations ne {R0 MY MX R180}} {
      ::fail channels "partitions in $orientations, R0 MY MX R180 expected"
    } elseif {$bad > 0} {
      ::fail channels "gaps $gaps um, at most $limit um allowed"
    } else {
      ::pass channels "gaps $gaps um, at most $limit um"
    }

    # Mirrored partitions on the routing tracks
    set off_track {}
    foreach inst $partitions {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set layer NULL
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
          }
        }
        if {$layer eq "NULL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set positions [$grid getGridX]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set positions [$grid getGridY]
        }
        set first [lindex $positions 0]
        set step [expr {[lindex $positions 1] - $first}]
        if {($centre - $first) % $step != 0} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {[llength $off_track] > 0} {
      ::fail tracks "[llength $off_track] partition pins off the top's tracks: [lrange $off_track 0 5]"
    } else {
      ::pass tracks "every partition pin lies on a routing track"
    }
  }

  # PLL keep-out, free of cells
  set keepout [::setting TOP_PLL_KEEPOUT]
  set pll [::instances_of cle_pll]
  if {[llength $pll] != 1} {
    ::fail keepout "[llength $pll] PLLs, one expected"
  } else {
    set pll_box [$pll getBBox]
    set margin [expr {round($keepout * $dbu)}]
    set x0 [expr {[$pll_box xMin] - $margin}]
    set y0 [expr {max([$die yMin], [$pll_box yMin] - $margin)}]
    set x1 [expr {[$pll_box xMax] + $margin}]
    set y1 [expr {[$pll_box yMax] + $margin}]
    set intruders {}
    foreach inst [$block getInsts] {
      if {$inst ne $pll && [::overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$inst getName]
      }
    }
    foreach row [$block getRows] {
      if {[::overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders "row [$row getName]"
      }
    }
    if {[llength $intruders] > 0} {
      ::fail keepout "[llength $intruders] cells or rows in the keep-out: [lrange $intruders 0 5]"
    } else {
      ::pass keepout "no cell or row within $keepout um of the PLL"
    }

    # Routing blockage over the PLL, and no signal wire or pin there
    set inset [expr {round([::setting TOP_PLL_BLOCKAGE_INSET] * $dbu)}]
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= [$pll_box xMin] + $inset && [$box yMin] <= [$pll_box yMin] + $inset &&
          [$box xMax] >= [$pll_box xMax] - $inset && [$box yMax] >= [$pll_box yMax] - $inset} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set missing {}
    for {set routing_level 1} {$routing_level <= 7} {incr routing_level} {
      set name [[$tech findRoutingLayer $routing_level] getName]
      if {$name ni $covered} {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      ::fail blockage "no routing blockage over the PLL on $missing"
    } else {
      ::pass blockage "routing blockage over the PLL on M1 to M7"
    }
    set crossing {}
    set fx0 [expr {[$pll_box xMin] + $inset}]
    set fy0 [expr {[$pll_box yMin] + $inset}]
    set fx1 [expr {[$pll_box xMax] - $inset}]
    set fy1 [expr {[$pll_box yMax] - $inset}]
    set routed 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr routed
      foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7 && [::overlaps $shape $fx0 $fy0 $fx1 $fy1]} {
          lappend crossing [$net getName]
          break
        }
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach box [::pin_boxes $bterm] {
        if {[[$box getTechLayer] getRoutingLevel] <= 7 && [::overlaps $box $fx0 $fy0 $fx1 $fy1]} {
          lappend crossing "pin [$bterm getName]"
        }
      }
    }
    if {[llength $crossing] > 0} {
      ::fail pll_wires "[llength $crossing] signal wires or pins over the PLL: [lrange $crossing 0 5]"
    } else {
      ::pass pll_wires "no signal wire or pin over the PLL ($routed routed nets read)"
    }

    # Bypass mux next to CLKOUT
    set clock_iterm [$pll findITerm CLKOUT]
    set pin_box [$clock_iterm getBBox]
    set readers {}
    if {[$clock_iterm getNet] ne "NULL"} {
      foreach iterm [[$clock_iterm getNet] getITerms] {
        if {[$iterm getInst] ne $pll} {
          lappend readers [$iterm getInst]
        }
      }
    }
    set reach [::setting TOP_BYPASS_MUX_REACH]
    if {[llength $readers] != 1 || ![string match AO22* [[[lindex $readers 0] getMaster] getName]]} {
      ::fail bypass_mux "CLKOUT reaches [llength $readers] cells, one AO22 expected"
    } else {
      set mux [lindex $readers 0]
      set mux_box [$mux getBBox]
      set distance [::um [expr {hypot(([$mux_box xMin] + [$mux_box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0,
                                        ([$mux_box yMin] + [$mux_box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0)}]]
      set detail [format "%s %.1f um from CLKOUT, at most %s um" [$mux getName] $distance $reach]
      if {$distance > $reach || ![$mux isPlaced]} {
        ::fail bypass_mux $detail
      } else {
        ::pass bypass_mux $detail
      }
    }
  }

  # Notch, blocked for cells, rows and every layer
  set inside {}
  foreach inst [$block getInsts] {
    if {[::overlaps [$inst getBBox] [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[::overlaps [$row getBBox] [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]} {
      lappend inside "row [$row getName]"
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[::um [$box xMin]] <= $notch_x + 1e-6 && [::um [$box yMin]] <= $notch_y + 1e-6 &&
        [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
      lappend open_layers [$layer getName]
    }
  }
  if {[llength $inside] > 0 || [llength $open_layers] > 0} {
    ::fail notch "[llength $inside] cells or rows in the notch, open on $open_layers"
  } else {
    ::pass notch "notch free of cells and rows, blocked on every routing layer"
  }

  # Pin sides by interface
  set sides [dict create]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes [::pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex $boxes 0]
    # The ingress pins end up to 0.1 um short of the notch's edge
    set on_notch [expr {(abs([::um [$box yMax]] - $notch_y + 0.05) <= 0.05 + 1e-6 && [::um [$box xMin]] >= $notch_x) ||
                        ([::um [$box xMin]] == $notch_x && [::um [$box yMin]] >= $notch_y)}]
    set on_west [expr {[$box xMin] == [$die xMin]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    switch -glob -- $name {
      s_axis_* { set wanted notch; set ok $on_notch }
      m_axis_* { set wanted west; set ok $on_west }
      default { set wanted south; set ok $on_south }
    }
    dict incr sides $wanted
    if {!$ok} {
      lappend misplaced "$name off the $wanted edge"
    }
  }
  if {[llength $misplaced] > 0} {
    ::fail pins "[llength $misplaced] pins misplaced: [lrange $misplaced 0 5]"
  } else {
    ::pass pins "pins by edge: $sides"
  }
}

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
