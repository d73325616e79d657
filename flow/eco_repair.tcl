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

# Hold every released cell as it is, so that repair only sizes the new cells
# and adds buffers
set new_names [dict create]
foreach flop $::eco_flops {
  dict set new_names [lindex $flop 0] 1
}
set released_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [dict exists $new_names $name]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 1
  lappend released_cells $inst
}
puts "eco: held [llength $released_cells] released cells for the repair"

# Repair setup, hold and limits in both modes, as the released top's routed repair did
source $::env(ECO_REPAIR_SCRIPT)

foreach inst $released_cells {
  $inst setDoNotTouch 0
}

# Fill the rows again around the new cells, with the masters that fill the rest,
# and join the new cells to the supply
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
  }
}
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
