# Metal-only ECO on the routed top

read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

# Note every cell's master, place and status before the change
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $released] cells in the released top"

# Route on the level's own layers, as the router did
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ECO_LAYER_ADJUSTMENT)
global_route -start_incremental

# Read the connections
set connections {}
set table [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $table] "\n"] {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    utl::error FLW 971 "ECO connection line not understood: $line"
  }
  lappend connections $fields
}
close $table
puts "eco: [llength $connections] connections to make"

# Nets whose wires change
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Make each connection, after checking the released one
set spares_used [dict create]
set nets_added 0
foreach connection $connections {
  lassign $connection inst_name pin_name net_name released_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "ECO: no pin $pin_name on $inst_name"
  }
  set old_net [$iterm getNet]
  set old_name [expr {$old_net eq "NULL" ? "-" : [$old_net getName]}]
  if {![string match $released_name $old_name]} {
    utl::error FLW 974 "ECO: $inst_name/$pin_name is on $old_name, the plan expects $released_name"
  }
  if {[string match $::env(SPARE_PREFIX)* $inst_name]} {
    dict set spares_used $inst_name 1
  }
  touch $old_net

  # Spare cells and their tie nets are kept dont-touch, so lift that for the
  # move alone
  set inst_kept [$inst isDoNotTouch]
  set net_kept [expr {$old_net ne "NULL" && [$old_net isDoNotTouch]}]
  $inst setDoNotTouch 0
  if {$net_kept} {
    $old_net setDoNotTouch 0
  }
  $iterm disconnect
  if {$net_kept} {
    $old_net setDoNotTouch 1
  }
  if {$net_name eq "-"} {
    $inst setDoNotTouch $inst_kept
    continue
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_PREFIX)* $net_name]} {
      utl::error FLW 975 "ECO: no net $net_name in the released top"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr nets_added
  }
  # A live pin may also move onto a spare tie, which is kept dont-touch too
  set new_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $new_kept
  $inst setDoNotTouch $inst_kept
  touch $net
}
puts "eco: [dict size $spares_used] spare cells used, $nets_added nets added"

# Remove nets left with no pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco: net $name has no pin left and is removed"
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# Take the wires off every touched net
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

# Route the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 978 "ECO: the router left $markers markers"
}
puts "eco: the router left no marker"

# Check that no cell was added, removed, moved, flipped or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} {
    puts "eco: cell $name was added"
    incr changed
    continue
  }
  if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: cell $name changed from [dict get $released $name]"
    incr changed
  }
  dict unset released $name
}
foreach name [dict keys $released] {
  puts "eco: cell $name was removed"
  incr changed
}
if {$changed > 0} {
  utl::error FLW 976 "ECO: $changed cells added, removed, moved or resized"
}
puts "eco: every cell kept its master, place and orientation"

# Check routing and antennas
set antenna_nets [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 977 "ECO: $antenna_nets nets break the antenna rules"
}
puts "eco: no antenna violation"
write_db $::env(ECO_DB_OUT)
