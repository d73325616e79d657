# Partition views

set corner $::env(VIEW_CORNER)

# Load the placed partition at one corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing model
# The source latency is left out, so that the top counts its own tree only.
if {$corner ne ""} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name cle_part_$corner $::env(VIEW_DIR)/cle_part_$corner.lib
}

# Write the abstract
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
