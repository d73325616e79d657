# Spare cell list

read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Write one line a spare: placement, then the net of each input
set out [open $::env(SPARE_LIST) w]
puts $out "instance,cell,x_um,y_um,orientation,status,inputs"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
  }
  puts $out [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [$inst getPlacementStatus] [join $inputs " "]]
  incr count
}
close $out
puts "Listed $count spare and tie cells in $::env(SPARE_LIST)"
if {$count == 0} {
  exit 1
}
