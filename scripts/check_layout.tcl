# Final layout check

set platform $::env(PLATFORM_DIR)
set failures 0
set checks 0

# Limits
set keepout_um 10.0
set mux_reach_um 30.0
set channel_um 12.0
set utilization_pct 63.0
# The outline moves in steps of four rows, about 0.4 points of the core, and
# the netlist changes with each synthesis, so a point either way is allowed.
set utilization_tolerance_pct 1.0
set slvt_pct 32.0
set part_top_level 5
set top_signal_level 7
set top_supply_levels {8 9}

# Pin access reaches 0.19 um into the PLL on M4, so its own nets may enter a
# ring of this width inside its outline, which the routing blockage leaves open too.
set pll_pin_ring_um 0.3

proc ::pass {name detail} {
  incr ::checks
  puts "PASS $name: $detail"
}

proc ::fail {name detail} {
  incr ::checks
  incr ::failures
  puts "FAIL $name: $detail"
}

# Run one item, which fails if anything in it cannot be read
proc ::item {name body} {
  puts "Checking $name"
  set before $::checks
  if {[catch {uplevel #0 $body} message]} {
    ::fail $name "cannot measure: $message"
  } elseif {$::checks == $before} {
    ::fail $name "gave no verdict"
  }
}

proc ::overlaps {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
}

proc ::value_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

proc ::corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::level_name {tech level} {
  return [[$tech findRoutingLayer $level] getName]
}

proc ::require_file {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Each level in a database of its own
proc ::read_level {def lefs} {
  puts "Reading $def"
  set db [odb::dbDatabase_create]
  set lef_files [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lef_files $::platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef [concat $lef_files $lefs] {
    ::require_file $lef
    odb::read_lef $db $lef
  }
  ::require_file $def
  set chip [odb::read_def [$db getTech] $def]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "no design in $def"
  }
  return [$chip getBlock]
}

proc ::instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Logic cells by threshold
# Fill, decap, tap and antenna cells are left out, since they carry no logic
# and all come in the regular threshold.
proc ::threshold_counts {block} {
  set fast 0
  set total 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr total
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr fast
    } elseif {![string match *_ASAP7_75t_R $name] && ![string match *_ASAP7_75t_L $name]} {
      lappend unknown $name
    }
  }
  if {[llength $unknown] > 0} {
    error "[llength $unknown] cells of no known threshold: [lrange [lsort -unique $unknown] 0 5]"
  }
  if {$total == 0} {
    error "no logic cells in [$block getName]"
  }
  return [list $fast $total]
}

proc ::share_detail {fast total} {
  return [format "%d of %d cells SLVT (%.2f%%), at most %.0f%%" $fast $total [expr {100.0 * $fast / $total}] $::slvt_pct]
}

proc ::judge_share {name fast total} {
  set detail [::share_detail $fast $total]
  if {100.0 * $fast / $total > $::slvt_pct} {
    ::fail $name $detail
  } else {
    ::pass $name $detail
  }
}

# Metal boxes of a via, around its origin, with its two metal levels
proc ::via_shape {via} {
  if {![dict exists $::via_shapes $via]} {
    set bottom [[$via getBottomLayer] getRoutingLevel]
    set top [[$via getTopLayer] getRoutingLevel]
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getRoutingLevel] [::corners $box]]
      }
    }
    dict set ::via_shapes $via [list $bottom $top $boxes]
  }
  return [dict get $::via_shapes $via]
}
set via_shapes [dict create]

# Signal routing of one level
# Returns the wire length and the via count on each metal level, and the
# shapes that lie over the watched box (x0 y0 x1 y1, with the nets that may
# enter its edge ring), counted by level.
proc ::signal_survey {block watch} {
  set dbu [$block getDbUnitsPerMicron]
  set length [dict create]
  set vias [dict create]
  set over [dict create]
  set over_nets [dict create]
  if {[llength $watch] > 0} {
    lassign $watch wx0 wy0 wx1 wy1 ring own_nets
  }
  set decoder [odb::dbWireDecoder]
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
    set name [$net getName]
    if {[llength $watch] > 0} {
      if {$name in $own_nets} {
        set region [list [expr {$wx0 + $ring}] [expr {$wy0 + $ring}] [expr {$wx1 - $ring}] [expr {$wy1 - $ring}]]
      } else {
        set region [list $wx0 $wy0 $wx1 $wy1]
      }
    }
    $decoder begin $wire
    set level 0
    set half 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set shapes {}
      switch -- $op {
        0 {
          set layer [$decoder getLayer]
          set level [$layer getRoutingLevel]
          set half [expr {[$layer getWidth] / 2}]
          set last {}
        }
        4 - 5 {
          lassign [$decoder getPoint] x y
          if {[llength $last] == 2} {
            lassign $last lx ly
            dict set length $level [expr {[::value_of $length $level] + abs($x - $lx) + abs($y - $ly)}]
            lappend shapes $level [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
                                    [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]
          }
          set last [list $x $y]
        }
        6 - 7 {
          set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          lassign [::via_shape $via] bottom top boxes
          dict incr vias $bottom
          dict incr vias $top
          lassign $last x y
          foreach entry $boxes {
            lassign $entry via_level box
            lassign $box bx0 by0 bx1 by1
            lappend shapes $via_level [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]]
          }
          set layer [$decoder getLayer]
          set level [$layer getRoutingLevel]
          set half [expr {[$layer getWidth] / 2}]
        }
        8 {
          # Take a patch as a square of the wire's width at the point it hangs on,
          # since its offsets are not readable here. Patches are under 0.1 um.
          lassign $last x y
          lappend shapes $level [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
        9 - 10 - 11 {
        }
        default {
          error "net $name has wire code $op, which this check does not decode"
        }
      }
      if {[llength $watch] > 0} {
        foreach {shape_level box} $shapes {
          if {[::overlaps {*}$region $box]} {
            dict incr over $shape_level
            dict set over_nets $name 1
          }
        }
      }
    }
  }
  $decoder -delete
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        dict incr pins $level
        if {[llength $watch] > 0 && [::overlaps $wx0 $wy0 $wx1 $wy1 [::corners $box]]} {
          dict incr over $level
          dict set over_nets "pin [$bterm getName]" 1
        }
      }
    }
  }
  return [dict create routed $routed length $length vias $vias pins $pins over $over over_nets [dict keys $over_nets]]
}

# Supply routing of one level
# Returns wire, patch and via counts on each metal level, and the wires on
# levels up to the given one that lie over any of the given boxes. Patches
# (DRCFILL) are the landing pads of via stacks, so they count with the vias.
proc ::supply_survey {block boxes below} {
  set wires [dict create]
  set patches [dict create]
  set vias [dict create]
  set pins [dict create]
  set over [dict create]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    lappend nets [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          dict incr vias [[$via getBottomLayer] getRoutingLevel]
          dict incr vias [[$via getTopLayer] getRoutingLevel]
          continue
        }
        set level [[$sbox getTechLayer] getRoutingLevel]
        if {[$sbox getWireShapeType] eq "DRCFILL"} {
          dict incr patches $level
          continue
        }
        dict incr wires $level
        if {$level <= $below} {
          foreach box $boxes {
            if {[::overlaps {*}$box [::corners $sbox]]} {
              dict incr over $level
              break
            }
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr pins [[$box getTechLayer] getRoutingLevel]
      }
    }
  }
  return [dict create nets $nets wires $wires patches $patches vias $vias pins $pins over $over]
}

proc ::by_level {tech counts {scale 1}} {
  set parts {}
  foreach level [lsort -integer [dict keys $counts]] {
    set value [dict get $counts $level]
    if {$scale != 1} {
      set value [format %.0f [expr {$value / double($scale)}]]
    }
    lappend parts "[::level_name $tech $level] $value"
  }
  return [expr {[llength $parts] > 0 ? [join $parts ", "] : "none"}]
}

proc ::highest {args} {
  set top 0
  foreach counts $args {
    foreach level [dict keys $counts] {
      set top [expr {max($top, $level)}]
    }
  }
  return $top
}

# Read both levels
set part_lefs $::env(LAYOUT_PART_LEFS)
set top_lefs $::env(LAYOUT_TOP_LEFS)
::item read_part {
  set part [::read_level $::env(LAYOUT_PART_DEF) $part_lefs]
  ::pass read_part "[$part getName], [llength [$part getInsts]] instances"
}
::item read_top {
  set top [::read_level $::env(LAYOUT_TOP_DEF) $top_lefs]
  ::pass read_top "[$top getName], [llength [$top getInsts]] instances"
}

# Partition utilization at the floorplan
# The synthesized cells and the SRAMs over the core, each flop counted as the
# scan flop that replaces it after the floorplan. Taps are not counted. The
# routed figure (every cell but fill and decap) is given alongside.
::item part_utilization {
  set db [$part getDb]
  set dbu [$part getDbUnitsPerMicron]
  set area_scale [expr {double($dbu) * $dbu}]
  ::require_file $::env(LAYOUT_PART_NETLIST)
  set cell_area 0.0
  set macro_area 0.0
  set instances 0
  set unknown {}
  set channel [open $::env(LAYOUT_PART_NETLIST)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell_name instance_name]} {
      continue
    }
    if {$cell_name in {module input output inout wire reg assign}} {
      continue
    }
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $cell_name -> edge size flavor] &&
        [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor] ne "NULL"} {
      set cell_name SDF${edge}x${size}_ASAP7_75t_$flavor
    }
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} {
      lappend unknown $cell_name
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $area_scale}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr instances
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $channel
  if {[llength $unknown] > 0} {
    error "[llength $unknown] instances of unknown cells in the netlist: [lrange [lsort -unique $unknown] 0 5]"
  }
  if {$instances == 0} {
    error "no cells in $::env(LAYOUT_PART_NETLIST)"
  }
  set core [$part getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $area_scale}]
  set placed_area 0.0
  foreach inst [$part getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $area_scale}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set routed [expr {100.0 * $placed_area / $core_area}]
  set detail [format "%.2f%% at the floorplan (%.0f um2 in %d cells and %.0f um2 of SRAMs on a core of %.2f x %.2f um), %.2f%% routed, %.0f%% +- %.0f allowed" \
    $utilization $cell_area $instances $macro_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    $routed $utilization_pct $utilization_tolerance_pct]
  if {abs($utilization - $utilization_pct) > $utilization_tolerance_pct} {
    ::fail part_utilization $detail
  } else {
    ::pass part_utilization $detail
  }
}

# SLVT share of the partition
::item part_slvt {
  lassign [::threshold_counts $part] part_fast part_total
  ::judge_share part_slvt $part_fast $part_total
}

# Partition routing layers
::item part_signal_layers {
  set part_tech [[$part getDb] getTech]
  set survey [::signal_survey $part {}]
  set highest [::highest [dict get $survey length] [dict get $survey vias] [dict get $survey pins]]
  set detail "[dict get $survey routed] nets, wire um: [::by_level $part_tech [dict get $survey length] [$part getDbUnitsPerMicron]]; vias touch [::by_level $part_tech [dict get $survey vias]]; pins [::by_level $part_tech [dict get $survey pins]]"
  if {[dict get $survey routed] == 0} {
    ::fail part_signal_layers "no routed signal nets"
  } elseif {$highest > $part_top_level} {
    ::fail part_signal_layers "reaches [::level_name $part_tech $highest], M$part_top_level allowed: $detail"
  } else {
    ::pass part_signal_layers "M1 to [::level_name $part_tech $highest]: $detail"
  }
}

::item part_supply_layers {
  set part_tech [[$part getDb] getTech]
  set survey [::supply_survey $part {} 0]
  set highest [::highest [dict get $survey wires] [dict get $survey patches] [dict get $survey vias] [dict get $survey pins]]
  set detail "[dict get $survey nets] wires: [::by_level $part_tech [dict get $survey wires]]; via patches [::by_level $part_tech [dict get $survey patches]]; vias touch [::by_level $part_tech [dict get $survey vias]]; pins [::by_level $part_tech [dict get $survey pins]]"
  if {[dict size [dict get $survey wires]] == 0} {
    ::fail part_supply_layers "no supply wires"
  } elseif {$highest > $part_top_level} {
    ::fail part_supply_layers "reaches [::level_name $part_tech $highest], M$part_top_level allowed: $detail"
  } else {
    ::pass part_supply_layers "M1 to [::level_name $part_tech $highest]: $detail"
  }
}

# Top PLL and partitions
::item top_macros {
  set top_tech [[$top getDb] getTech]
  set top_dbu [$top getDbUnitsPerMicron]
  set pll [::instances_of $top cle_pll]
  set partitions [::instances_of $top [$part getName]]
  if {[llength $pll] != 1 || [llength $partitions] != 4} {
    error "[llength $pll] PLLs and [llength $partitions] partitions, 1 and 4 expected"
  }
  set pll_box [::corners [$pll getBBox]]
  ::pass top_macros "[$pll getName] at [lmap value $pll_box {expr {$value / double($top_dbu)}}] um, partitions [lmap inst $partitions {$inst getName}]"
}

# PLL keep-out, free of cells
::item keepout {
  set margin [expr {round($keepout_um * $top_dbu)}]
  set die [$top getDieArea]
  lassign $pll_box px0 py0 px1 py1
  set zone [list [expr {max([$die xMin], $px0 - $margin)}] [expr {max([$die yMin], $py0 - $margin)}] \
                 [expr {min([$die xMax], $px1 + $margin)}] [expr {min([$die yMax], $py1 + $margin)}]]
  set intruders {}
  foreach inst [$top getInsts] {
    if {$inst ne $pll && [::overlaps {*}$zone [::corners [$inst getBBox]]]} {
      lappend intruders [$inst getName]
    }
  }
  set rows 0
  foreach row [$top getRows] {
    if {[::overlaps {*}$zone [::corners [$row getBBox]]]} {
      incr rows
    }
  }
  set detail "[llength $intruders] cells and $rows rows within $keepout_um um of the PLL"
  if {[llength $intruders] > 0} {
    ::fail keepout "$detail: [lrange $intruders 0 5]"
  } else {
    ::pass keepout $detail
  }
}

# Signal routing over the PLL, and top signal layers
::item pll_wires {
  set own_nets {}
  foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend own_nets [[$iterm getNet] getName]
    }
  }
  set ring [expr {round($pll_pin_ring_um * $top_dbu)}]
  set top_survey [::signal_survey $top [concat $pll_box [list $ring $own_nets]]]
  set over [dict get $top_survey over]
  set per_level {}
  set total 0
  for {set level 1} {$level <= $top_signal_level} {incr level} {
    set count [::value_of $over $level]
    incr total $count
    lappend per_level "[::level_name $top_tech $level] $count"
  }
  set detail "signal shapes over the PLL: [join $per_level {, }] ([dict get $top_survey routed] routed nets read)"
  if {[dict get $top_survey routed] == 0} {
    ::fail pll_wires "no routed signal nets"
  } elseif {$total > 0} {
    ::fail pll_wires "$detail; nets [lrange [dict get $top_survey over_nets] 0 5]"
  } else {
    ::pass pll_wires $detail
  }
}

# Bypass mux next to CLKOUT
# The clock tree may put its root buffer between CLKOUT and the mux, so the
# net is followed through buffers and inverters to the first AO22.
::item bypass_mux {
  set clock_iterm [$pll findITerm CLKOUT]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    error "u_pll/CLKOUT is not connected"
  }
  set pending [list [$clock_iterm getNet]]
  set muxes {}
  set others {}
  set through {}
  for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
    set further {}
    foreach net $pending {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pll || ![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match AO22* $master]} {
          lappend muxes $inst
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend through [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        } else {
          lappend others "[$inst getName] $master"
        }
      }
    }
    set pending $further
  }
  if {[llength $muxes] != 1 || [llength $others] > 0} {
    ::fail bypass_mux "CLKOUT reaches [llength $muxes] AO22 cells and [llength $others] other cells, one AO22 expected: [lrange $others 0 5]"
  } else {
    set mux [lindex $muxes 0]
    lassign [::corners [$clock_iterm getBBox]] cx0 cy0 cx1 cy1
    lassign [::corners [$mux getBBox]] mx0 my0 mx1 my1
    set dx [expr {($mx0 + $mx1 - $cx0 - $cx1) / 2.0 / $top_dbu}]
    set dy [expr {($my0 + $my1 - $cy0 - $cy1) / 2.0 / $top_dbu}]
    set distance [expr {hypot($dx, $dy)}]
    set via_buffers [expr {[llength $through] > 0 ? "through [join $through {, }]" : "directly"}]
    set detail [format "%s %.2f um from CLKOUT (centres, %.2f um along x and y), reached %s, at most %.0f um" \
      [$mux getName] $distance [expr {abs($dx) + abs($dy)}] $via_buffers $mux_reach_um]
    if {![string match u_clock_reset* [$mux getName]]} {
      ::fail bypass_mux "$detail; the mux is not under u_clock_reset"
    } elseif {![$mux isPlaced] || $distance > $mux_reach_um} {
      ::fail bypass_mux $detail
    } else {
      ::pass bypass_mux $detail
    }
  }
}

# Channels between the partitions
# Partitions 0 to 3 lie southwest, southeast, northwest and northeast.
::item channels {
  lassign [lmap inst $partitions {$inst getBBox}] p0 p1 p2 p3
  set gaps [dict create \
    "south vertical" [expr {([$p1 xMin] - [$p0 xMax]) / double($top_dbu)}] \
    "north vertical" [expr {([$p3 xMin] - [$p2 xMax]) / double($top_dbu)}] \
    "west horizontal" [expr {([$p2 yMin] - [$p0 yMax]) / double($top_dbu)}] \
    "east horizontal" [expr {([$p3 yMin] - [$p1 yMax]) / double($top_dbu)}]]
  set bad 0
  set parts {}
  dict for {name gap} $gaps {
    lappend parts [format "%s %.3f" $name $gap]
    if {$gap > $channel_um + 1e-6 || $gap <= 0} {
      incr bad
    }
  }
  set detail "[join $parts {, }] um, at most $channel_um um"
  if {$bad > 0} {
    ::fail channels $detail
  } else {
    ::pass channels $detail
  }
}

# SLVT share at the top and over the whole design
::item top_slvt {
  lassign [::threshold_counts $top] top_fast top_total
  ::judge_share top_slvt $top_fast $top_total
}

::item all_slvt {
  set count [llength $partitions]
  set fast [expr {$top_fast + $count * $part_fast}]
  set total [expr {$top_total + $count * $part_total}]
  ::judge_share all_slvt $fast $total
}

# Top routing layers
# Top supply below M8 serves only the top's own cells and macros, so it may
# run outside the partitions, where the mesh drops onto their M5 straps by vias.
::item top_signal_layers {
  set highest [::highest [dict get $top_survey length] [dict get $top_survey vias] [dict get $top_survey pins]]
  set detail "wire um: [::by_level $top_tech [dict get $top_survey length] $top_dbu]; vias touch [::by_level $top_tech [dict get $top_survey vias]]; pins [::by_level $top_tech [dict get $top_survey pins]]"
  if {$highest > $top_signal_level} {
    ::fail top_signal_layers "reaches [::level_name $top_tech $highest], M$top_signal_level allowed: $detail"
  } else {
    ::pass top_signal_layers "M1 to [::level_name $top_tech $highest]: $detail"
  }
}

::item top_supply_layers {
  set footprints [lmap inst $partitions {::corners [$inst getBBox]}]
  set survey [::supply_survey $top $footprints 7]
  set wires [dict get $survey wires]
  set highest [::highest $wires [dict get $survey patches] [dict get $survey vias] [dict get $survey pins]]
  set over [dict get $survey over]
  set detail "[dict get $survey nets] wires: [::by_level $top_tech $wires]; via patches [::by_level $top_tech [dict get $survey patches]]; vias touch [::by_level $top_tech [dict get $survey vias]]; pins [::by_level $top_tech [dict get $survey pins]]; wires below M8 over the partitions: [::by_level $top_tech $over]"
  set missing {}
  foreach level $top_supply_levels {
    if {![dict exists $wires $level]} {
      lappend missing [::level_name $top_tech $level]
    }
  }
  if {[llength $missing] > 0} {
    ::fail top_supply_layers "no mesh on $missing: $detail"
  } elseif {$highest > [lindex $top_supply_levels end]} {
    ::fail top_supply_layers "reaches [::level_name $top_tech $highest]: $detail"
  } elseif {[dict size $over] > 0} {
    ::fail top_supply_layers "supply below M8 over the partitions: $detail"
  } else {
    ::pass top_supply_layers "mesh on M8 and M9, and only via stacks below M8 over the partitions: $detail"
  }
}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
exit 0
