# Timing ECO on the routed top

# Read both corners' libraries and the routed database
foreach lib_file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib_file
}
read_db $::env(ECO_DB_IN)
set_dont_use $::env(DONT_USE_CELLS)

# Route on the level's own layers, as the router did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Take the fill cells out, so that repair buffers find room
# The same masters fill the rows again afterwards.
set fill_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fill_masters [$master getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
puts "Fill masters: $fill_masters"
remove_fillers

# Repair setup and hold in both modes on extracted wires, and route the changes
# The flow's own stages time the functional mode alone. In shift every domain
# runs on scan_clk, so paths between the core's deep tree and the port clocks'
# short ones need hold buffers that only a shift-mode repair adds.
#
# The hold margin (ROUTE_HOLD_MARGIN, 10 ps) rests on a comparison with
# sign-off on the same routed top: its extraction read the worst hold endpoint
# at FF within 0.3 ps of this session's in both modes (+9.9 against +10.2 ps).
# The one endpoint that once differed by 13 ps was a shift input path, where
# the reference clock arrival moved, not the extraction, and the shift repair
# constraints carry their own allowance for it.
source $::env(ECO_REPAIR_SCRIPT)

# Fill the rows again and join the new cells to the supply
filler_placement $fill_masters
global_connect
check_placement -verbose

# Save, then report both modes
write_db $::env(ECO_DB_OUT)
foreach mode {func shift} {
  set_mode $mode
  puts "Mode $mode"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
