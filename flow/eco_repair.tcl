# Functional ECO on the routed top: repair of the changed paths and fill

foreach lib_file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib_file
}
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_PLAN)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)

# Take the fill cells out, so that repair buffers find room along the new
# cones' wires; the rows are filled again at the end
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers

# Hold every released cell where it is, so that repair sizes only in place,
# moves only the new cells and adds buffers
set new_names [dict create]
foreach flop $::eco_flops {
  dict set new_names [lindex $flop 0] 1
}
set released_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [dict exists $new_names $name]} {
    continue
  }
  dict set released_cells $name [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: held [dict size $released_cells] released cells in place for the repair"

# Repair setup, hold and limits in both modes, as the released top's routed repair did
source $::env(ECO_REPAIR_SCRIPT)

# Release the cells again; fill cells that made room for buffers are gone
set gone {}
dict for {name state} $released_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend gone $name
    continue
  }
  $inst setPlacementStatus $state
}
puts "eco: [llength $gone] released cells were taken out by the repair: [lrange $gone 0 9]"

# Fill the rows again with the same masters, and join the new cells to the supply
filler_placement [lsort -unique $fill_masters]
global_connect
check_placement -verbose
write_db $::env(ECO_DB_OUT)

foreach mode {func shift} {
  set_mode $mode
  puts "Mode $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
