# Spare cell list

read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Write one line a spare: placement, then the net of each input
set out [open $::env(SPARE_LIST) w]
puts $out "instance,cell,x_um,y_um,orientation,status,inputs,use,output"
set count 0
set uses [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set inputs {}
  set outputs {}
  set use free
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      lappend outputs "[[$iterm getMTerm] getName]=$net_name"
      if {$net_name ne ""} {
        set use used
      }
      continue
    }
    lappend inputs "[[$iterm getMTerm] getName]=$net_name"

    # Mark a spare whose input has left the cluster's tie nets as used
    # A spare flop's clock pin is on the tree from the start, so it tells nothing.
    if {$net_name ne "" && ![$iterm isClocked] && ![string match ${prefix}*_tie_*_y $net_name]} {
      set use used
    }
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set use tie
  }
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] [join $inputs " "] \
    $use [join $outputs " "]]
  incr count
  dict incr uses $use
}
close $out
puts "Listed $count spare and tie cells in $::env(SPARE_LIST): $uses"
if {$count == 0} {
  exit 1
}
