# After the top grid

# Feed the partitions
source $::env(FLOW_DIR)/pdn_part_feed.tcl

# Place the bumps
source $::env(FLOW_DIR)/bumps_top.tcl
