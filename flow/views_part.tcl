# Partition views

set corner $::env(VIEW_CORNER)

# Load the routed partition at one corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the view constraints with the tree built
# The clock is then propagated, so the views carry the tree's insertion delay.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the timing model from the extracted wires
# The source latency is left out, so that the top counts its own tree only.
if {$corner ne ""} {
  set spef $::env(VIEW_DIR)/cle_part_$corner.spef
  extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_clock_latency -digits 1
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name cle_part_$corner $::env(VIEW_DIR)/cle_part_$corner.lib
}

# Write the abstract
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
