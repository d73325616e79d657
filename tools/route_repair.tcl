# Routed timing repair

# Time the functional and the shift mode together, each at every corner
# The flow's constraints hold the functional mode alone, and the scan ports and
# the scan enable need hold repair in shift too.
set ::clock_tree_built 1
read_sdc -mode func $::env(LEVEL_SDC_FILE)
read_sdc -mode shift $::env(LEVEL_SHIFT_SDC_FILE)
foreach mode {func shift} {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
  }
}

# Aim the repair at half the slew limit
# Sign-off timed one long routed net at 643 ps where this extraction gave 313 ps,
# so the repair keeps slews well inside the 320 ps limit.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $::env(ROUTE_SLEW_AIM) [current_design]
}
set_mode func

# Repair setup, hold and slew on extracted wires, and route the changes
set extract_args [list -ext_model_file $::env(RCX_RULES) -exact]
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args $extract_args

# Repair the limits of the nets that case analysis holds
# At the top both modes hold the scan enable, so the repair above never sees
# its tree. The functional mode frees the held ports for a second repair and
# holds them again after it. Freed, the test ports also reach the clock muxes'
# selects and move clock arrivals by a picosecond or two, so the second repair
# leaves hold alone and aims at no setup margin, to mend limits only.
source $::env(FLOW_DIR)/held_ports.tcl
set_mode func
set held [::free_held_ports]
puts "Freed for the limits: $held"
repair_routed_timing -skip_hold -setup_margin 0 -extract_args $extract_args
::hold_ports $held
