# Flow checks of a stage

# Name the report after the stage's metrics
# The flow keeps the stage's name only as the metrics prefix, so it is read off
# the stack and put back at once.
set stage_format [utl::pop_metrics_stage]
utl::push_metrics_stage $stage_format
set stage [string map {"__{}" ""} $stage_format]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/flow_checks_$stage.rpt w]
puts $report "stage $stage"

# List the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set endpoints {}
foreach line [split $setup_text "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    lappend endpoints $endpoint
  }
}
puts $report "unconstrained_endpoints [llength $endpoints]"
foreach endpoint $endpoints {
  puts $report "  $endpoint"
}

# Check the macros against the die, the grid and each other
set die_points [[$block getDieAreaPolygon] getPoints]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc inside_die {points x y} {
  set crossings 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2)} {
      return 1
    }
    if {$x1 == $x2 && $x < $x1 && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend faults "orientation [$inst getOrient]"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend faults "origin off the manufacturing grid"
  }
  set corners_inside 1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside_die $die_points $x $y]} {
      set corners_inside 0
    }
  }
  foreach point $die_points {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set corners_inside 0
    }
  }
  if {!$corners_inside} {
    lappend faults "outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults] > 0} {
    lappend illegal "[$inst getName] [join $faults {, }]"
  }
}
puts $report "macros [llength $macros]"
puts $report "illegal_macros [llength $illegal]"
foreach entry $illegal {
  puts $report "  $entry"
}

# Find supply pins without a net
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      incr supply_pins
      if {[$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $report "supply_pins $supply_pins"
puts $report "unconnected_supply_pins [llength $unconnected]"
foreach pin $unconnected {
  puts $report "  $pin"
}

# Count signal nets without wires, once any net has them
set signal_nets 0
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed_nets
  }
}
puts $report "signal_nets $signal_nets"
if {$routed_nets == 0} {
  puts $report "unrouted_nets unjudged"
} else {
  puts $report "unrouted_nets [llength $unrouted]"
  foreach name $unrouted {
    puts $report "  $name"
  }
}

# Count the pins over their slew, capacitance and fanout limits at each corner
# The held ports are freed for the count, as sign-off checks the nets that they drive.
source $::env(FLOW_DIR)/held_ports.tcl
set held [::free_held_ports]
puts $report "held_ports [expr {[llength $held] / 2}]"
foreach {name value} $held {
  puts $report "  $name $value"
}
set limit_keys {"max slew" slew "max capacitance" capacitance "max fanout" fanout}
foreach corner $::env(CORNERS) {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  set limits_text [sta::redirect_string_end]

  # Sort the violators by limit, and pass the tool's messages on to the log
  set over [dict create slew {} capacitance {} fanout {}]
  set unparsed {}
  set kind ""
  foreach line [split $limits_text "\n"] {
    if {[dict exists $limit_keys [string trim $line]]} {
      set kind [dict get $limit_keys [string trim $line]]
    } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)$} $line -> pin limit value] && $kind ne ""} {
      dict lappend over $kind "$pin $value $limit"
    } elseif {[regexp {^\[(INFO|WARNING|ERROR|CRITICAL) } $line]} {
      puts $line
    } elseif {![regexp {^(\s*|Pin\s.*|-+)$} $line]} {
      lappend unparsed $line
    }
  }
  foreach kind {slew capacitance fanout} {
    puts $report "${kind}_violations_$corner [llength [dict get $over $kind]]"
    foreach entry [dict get $over $kind] {
      puts $report "  $entry"
    }
  }
  puts $report "unparsed_limit_lines_$corner [llength $unparsed]"
  foreach line $unparsed {
    puts $report "  $line"
  }
}
::hold_ports $held

close $report
puts "Wrote the flow checks of $stage"
