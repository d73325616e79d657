# Clock trunk stages at the top

# Time the tree as the insertion delay check does
# The check leaves the linked design, the latency proc, the mux pin and the copies behind.
source [file join [file dirname [info script]] insertion_delay.tcl]
set trunk_report $env(TRUNK_REPORT)

# Find the buffers from a driver pin to one of the target pins
proc trunk_path {driver targets depth} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  foreach load $loads {
    if {[get_full_name $load] in $targets} { return [list $load] }
  }
  if {$depth > 40} { return "" }
  foreach load $loads {
    set cell [get_full_name [$load instance]]
    if {![string match BUF* [get_property [$load instance] ref_name]]} continue
    set rest [trunk_path [get_pins $cell/Y] $targets [expr {$depth + 1}]]
    if {$rest ne ""} { return [concat [list $load [get_pins $cell/Y]] $rest] }
  }
  return ""
}

# Report each pin from the mux output to the partition's first cell
# The end point is the latest load of the copy's clock net, as in the split.
set stream [open $trunk_report w]
puts $stream "copy pin cell arrival_ps step_ps slew_ps net wire_ff loads"
foreach copy $copies {
  set clock_net [get_nets -quiet $copy/$env(INSERTION_PART_CLOCK)]
  set entry ""
  set entry_time ""
  foreach load [get_pins -quiet -of_objects $clock_net -filter "direction == input"] {
    set time [latency $load max]
    if {$time ne "" && ($entry eq "" || $time > $entry_time)} {
      set entry $load
      set entry_time $time
    }
  }
  if {$entry eq ""} { fail "no clock load inside $copy" }
  set pins [trunk_path $mux_pin [list [get_full_name $entry] $copy/$env(INSERTION_PART_CLOCK)] 0]
  if {$pins eq ""} { fail "no buffer path from $env(INSERTION_MUX_PIN) to $copy" }
  # The search can stop at the copy's own port, which has no cell
  if {[get_full_name [lindex $pins end]] eq "$copy/$env(INSERTION_PART_CLOCK)"} { set pins [lrange $pins 0 end-1] }
  if {[get_full_name [lindex $pins end]] ne [get_full_name $entry]} { lappend pins $entry }
  set pins [concat [list $mux_pin] $pins]
  set previous ""
  set buffers 0
  foreach pin $pins {
    set time [latency $pin max]
    if {$time eq ""} { fail "no arrival of $clock_name at [get_full_name $pin]" }
    set net "-"
    set wire "-"
    set fanout "-"
    if {[get_property $pin direction] eq "output"} {
      set net [get_full_name [get_nets -of_objects $pin]]
      with_output_to_variable text { report_net -digits 3 $net }
      if {![regexp {Wire capacitance: (\S+)} $text -> wire] || ![regexp {Number of loads: (\d+)} $text -> fanout]} {
        fail "cannot parse the net report of $net"
      }
      if {$pin ne $mux_pin} { incr buffers }
    }
    set step [expr {$previous eq "" ? 0.0 : $time - $previous}]
    puts $stream [format "%s %s %s %.2f %.2f %.2f %s %s %s" $copy [get_full_name $pin] \
      [get_property [$pin instance] ref_name] $time $step [get_property $pin slew_max_rise] $net $wire $fanout]
    set previous $time
  }
  puts [format "clock trunk %s: %d buffers, %.2f ps from %s to %s" $copy $buffers \
    [expr {$entry_time - $mux_late}] $env(INSERTION_MUX_PIN) [get_full_name $entry]]
}
close $stream
puts "PASS clock trunk $corner: [llength $copies] copies in $trunk_report"
