# Mode constraints on the routed top

# Load the routed top with its slow-corner wires
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# Read the mode with the tree built
# Each port budget then names the register nearest the mean clock arrival at the slow corner,
# so that the written file needs none of the helpers that the mode sources.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

# Write what the mode resolves to
write_sdc -digits 4 $::env(VIEW_SDC_OUT)
puts "views: wrote $::env(VIEW_SDC_OUT) from $::env(VIEW_MODE_SDC)"
