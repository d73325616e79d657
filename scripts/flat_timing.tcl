# Flat timing across the top and its partitions

proc fail {message} {
  puts "FAIL flat timing $::mode $::corner: $message"
  exit 1
}

# Take the session's inputs from the environment
set mode [expr {[info exists env(FLAT_MODE)] ? $env(FLAT_MODE) : "?"}]
set corner [expr {[info exists env(FLAT_CORNER)] ? $env(FLAT_CORNER) : "?"}]
foreach name {FLAT_MODE FLAT_CORNER FLAT_LEFS FLAT_LIBS FLAT_TOP FLAT_PART FLAT_TOP_NETLIST FLAT_PART_NETLIST
    FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists env($name)] || [string trim $env($name)] eq ""} { fail "$name is not set" }
}
set top $env(FLAT_TOP)
set part $env(FLAT_PART)
set top_spef $env(FLAT_TOP_SPEF)
set part_spef $env(FLAT_PART_SPEF)
set report $env(FLAT_REPORT)
file delete -force $report
puts "flat timing $mode $corner: $env(FLAT_TOP_NETLIST) with $env(FLAT_PART_NETLIST), $top_spef, $part_spef"

# Check that every input can be read
foreach file [concat $env(FLAT_LEFS) $env(FLAT_LIBS) $env(FLAT_TOP_NETLIST) $env(FLAT_PART_NETLIST) $top_spef $part_spef $env(FLAT_SDC)] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# Read the views and link both levels
# The layout tool's database keeps the hierarchy only with -hier, and read_spef -path needs it.
# A plain timer keeps it anyway and reads no LEF.
set layout_tool [expr {[info commands read_lef] ne ""}]
if {$layout_tool} {
  foreach lef $env(FLAT_LEFS) { read_lef $lef }
}
foreach lib $env(FLAT_LIBS) { read_liberty $lib }
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
if {$layout_tool} {
  link_design -hier $top
} else {
  link_design $top
}

# Find the partition copies in the top's netlist
set stream [open $env(FLAT_TOP_NETLIST)]
set text [read $stream]
close $stream
set copies [lmap {line name} [regexp -all -inline -line "^\\s*$part\\s+(\\S+)\\s*\\(" $text] { set name }]
if {![llength $copies]} { fail "no instance of $part in $env(FLAT_TOP_NETLIST)" }
unset text
puts "partition copies: $copies"

# Count the registers of each copy, which must all have been linked
set registers [all_registers -clock_pins]
foreach copy $copies { set count($copy) 0 }
set count(top) 0
foreach pin $registers {
  set level top
  foreach copy $copies { if {[string match "$copy/*" [get_full_name $pin]]} { set level $copy; break } }
  incr count($level)
}
foreach copy $copies {
  if {$count($copy) == 0} { fail "$copy has no registers, so $part was not linked into it" }
  if {$count($copy) != $count([lindex $copies 0])} { fail "$copy has $count($copy) registers and [lindex $copies 0] $count([lindex $copies 0])" }
}
puts "registers: top $count(top), [join [lmap copy $copies { list $copy $count($copy) }] {, }]"

# Read the parasitics of each level
proc read_parasitics {} {
  global top_spef part_spef copies
  if {![read_spef $top_spef]} { fail "read_spef refused $top_spef" }
  foreach copy $copies {
    if {![read_spef -path $copy $part_spef]} { fail "read_spef refused $part_spef for $copy" }
  }
}
read_parasitics

# Check that every driven net is annotated
# Drivers without loads, such as unused adder carry outputs, are routed to nothing and carry no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> bare listed partial]} {
  fail "cannot parse the parasitic annotation report"
}
set loaded {}
foreach name [regexp -all -inline {\S+} $listed] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend loaded $name }
}
if {[llength [regexp -all -inline {\S+} $listed]] != $bare} { fail "the parasitic annotation report lists other than $bare unannotated drivers" }
if {[llength $loaded] || $partial} {
  fail "[llength $loaded] loaded drivers without parasitics and $partial partly annotated, such as [lrange $loaded 0 4]"
}
puts "parasitics: $bare unannotated drivers, none with loads"

# Read the mode's constraints on the built tree
# The SDC's port budgets count from the registers' mean clock arrival, which needs the tree marked as built.
set ::clock_tree_built 1
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again after the SDC's port loads
# A load set after read_spef is timed wrongly until the parasitics are read again. Both levels are read
# again, in the same order, since the top's file alone would drop the partitions' side of the nets
# that cross their boundary.
read_parasitics

# Collect each copy's register pins and the pins on its boundary
foreach copy $copies {
  set starts($copy) {}
  set ends($copy) {}
}
foreach {kind pins} [list starts [all_registers -clock_pins] ends [all_registers -data_pins] ends [all_registers -async_pins]] {
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach copy $copies {
      if {[string match "$copy/*" $name]} {
        lappend ${kind}($copy) $pin
        break
      }
    }
  }
}
set boundary [get_pins -of_objects [get_cells $copies]]
if {![llength $boundary]} { fail "no pins on the boundary of $copies" }

# Find the worst path of all, of those inside a copy and of those through a boundary
# A path that leaves a copy and comes back counts as crossing, and also as inside.
proc worst_path {delay args} {
  set found ""
  foreach end [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    set slack [expr {[$end slack] * 1e12}]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  return $found
}

set failed 0
foreach {check delay} {setup max hold min} {
  set worst(all) [worst_path $delay]
  set worst(crossing) [worst_path $delay -through $boundary]
  set worst(inside) ""
  foreach copy $copies {
    set found [worst_path $delay -from $starts($copy) -to $ends($copy)]
    if {$found ne "" && ($worst(inside) eq "" || [lindex $found 0] < [lindex $worst(inside) 0])} { set worst(inside) $found }
  }
  foreach class {all inside crossing} {
    if {$worst($class) eq ""} {
      puts "flat $mode $corner $check $class: no paths"
      set failed 1
      continue
    }
    lassign $worst($class) slack from to
    puts [format "flat %s %s %-5s %-8s worst %8.2f ps  %s -> %s" $mode $corner $check $class $slack $from $to]
    if {$slack < 0} { set failed 1 }
  }
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 2 >> $report
  report_checks -path_delay $delay -through $boundary -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 2 >> $report
}

if {$failed} { fail "negative slack or no paths in a class; see $report" }
puts "PASS flat timing $mode $corner"
