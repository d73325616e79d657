# Start check of a metal-only ECO

# Check the released DEF against its committed checksum
set released_sum ""
set sums [open $::env(ECO_START_SUM)]
foreach line [split [read $sums] "\n"] {
  regexp {^([0-9a-f]{64})$} [string trim $line] -> released_sum
}
close $sums
set def_sum [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
if {$released_sum eq "" || $def_sum ne $released_sum} {
  utl::error FLW 970 "ECO start: $::env(ECO_START_DEF) is $def_sum, not the released routed top $released_sum"
}
puts "eco: $::env(ECO_START_DEF) is the released routed top ($def_sum)"

# Check that the start database holds the same layout
# The flow writes the final DEF after taking the routing obstructions off, so
# the database is written out the same way here, in a session of its own that
# leaves the database itself untouched.
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set start_def $::env(ECO_WORK)/start.def
write_def $start_def
set database_sum [lindex [exec grep -v {^#} $start_def | sha256sum] 0]
set released_body [lindex [exec grep -v {^#} $::env(ECO_START_DEF) | sha256sum] 0]
file delete $start_def
if {$database_sum ne $released_body} {
  utl::error FLW 979 "ECO start: $::env(ECO_DB_IN) does not hold the layout of $::env(ECO_START_DEF)"
}
puts "eco: $::env(ECO_DB_IN) holds the released routed top"
