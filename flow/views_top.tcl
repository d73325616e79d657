# Top views

set corner $::env(VIEW_CORNER)

# Load the routed top
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the top's parasitics at one corner, or read those of an earlier session
if {$corner ne ""} {
  set spef $::env(VIEW_SPEF)
  if {$::env(VIEW_EXTRACT)} {
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    write_spef $spef
  }
  read_spef $spef

  # Read the view constraints with the tree built
  # The port budgets then count from the registers' mean clock arrival on the extracted wires.
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # Read the wires again, since a load set after read_spef is timed wrongly until then
  read_spef $spef

  # Write the timing model without the source latency, so that the chip counts its own tree only
  report_clock_latency -digits 1
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
  if {$::env(VIEW_EXTRACT)} {
    puts "views: wrote $::env(VIEW_LIB) and $spef"
  } else {
    puts "views: wrote $::env(VIEW_LIB) on $spef"
  }
}

# Write the abstract
if {$::env(VIEW_LEF) ne ""} {
  set lef $::env(VIEW_LEF)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the notch in the die outline and the keep-out as the placement blockage round the PLL
  set die [$block getDieArea]
  set notch_x 0
  set notch_y 0
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y == [$die yMax] && $x < [$die xMax]} { set notch_x [expr {max($notch_x, $x)}] }
    if {$x == [$die xMax] && $y < [$die yMax]} { set notch_y [expr {max($notch_y, $y)}] }
  }
  set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
  set pll [$block findInst u_pll]
  if {$pll eq "NULL" || $pll eq ""} { error "views: no u_pll in $::env(VIEW_DB)" }
  set pll_box [$pll getBBox]
  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$pll_box xMin] && [$box yMin] <= [$pll_box yMin]
        && [$box xMax] >= [$pll_box xMax] && [$box yMax] >= [$pll_box yMax]} {
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} { error "views: no placement blockage holds the PLL" }

  # Hold both against the regions that the hand-off expects
  foreach {name found expected} [list notch $notch $::env(VIEW_NOTCH) "PLL keep-out" $keepout $::env(VIEW_PLL_KEEPOUT)] {
    set found_um [lmap value $found { expr {$value / double($dbu)} }]
    foreach have $found_um want $expected {
      if {abs($have - $want) > 0.0005} { error "views: the $name is $found_um um in the layout, the hand-off expects $expected" }
    }
    puts "views: $name $found_um um"
  }

  # Read the abstract's obstructions
  set stream [open $lef]
  set text [read $stream]
  close $stream
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} { error "views: $lef has no obstructions" }
  set rects {}
  set layer ""
  foreach line [split [string range $text {*}$body] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend rects $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # Add an obstruction where one rectangle does not cover a region on its own
  # Every routing layer blocks the notch, and M1 to M7 the keep-out, which the specification
  # keeps free of signals.
  set routing [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  set added {}
  foreach {region layers} [list $::env(VIEW_NOTCH) $routing $::env(VIEW_PLL_KEEPOUT) $::env(VIEW_KEEPOUT_LAYERS)] {
    lassign $region x0 y0 x1 y1
    foreach layer $layers {
      set covered 0
      foreach rect [expr {[dict exists $rects $layer] ? [dict get $rects $layer] : {}}] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} { set covered 1 }
      }
      if {!$covered} {
        append added "    LAYER $layer ;\n     RECT  $x0 $y0 $x1 $y1 ;\n"
        puts "views: added an obstruction on $layer over $region"
      }
    }
  }
  if {$added ne ""} {
    set end [lindex $body 1]
    set text "[string range $text 0 $end]\n[string trimright $added \n][string range $text $end+1 end]"
    set stream [open $lef w]
    puts -nonewline $stream $text
    close $stream
  }
  puts "views: wrote $lef"
}
