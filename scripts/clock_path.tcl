# Clock path stages to chosen sinks

# Time the tree as the insertion delay check does
source [file join [file dirname [info script]] insertion_delay.tcl]
set path_report $env(CLOCK_PATH_REPORT)
set extra_sinks [expr {[info exists env(CLOCK_PATH_SINKS)] ? $env(CLOCK_PATH_SINKS) : ""}]

# Walk back from a sink pin to the mux output through the drivers' inputs
proc clock_path {sink} {
  global mux_pin
  set pins [list $sink]
  set pin $sink
  for {set step 0} {$step < 60} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fail "no net on [get_full_name $pin]" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]

    # Cross a partition pin to the top's net outside it
    # The net inside a copy takes the name of the pin it enters by.
    if {![llength $driver]} {
      set port [get_pins -quiet [get_full_name $net]]
      if {[llength $port] != 1} { fail "no driver and no partition pin of the name [get_full_name $net]" }
      set outside [get_nets -quiet -of_objects $port]
      if {$outside eq "" || [get_full_name $outside] eq [get_full_name $net]} {
        fail "cannot leave [get_full_name $net] through [get_full_name $port]"
      }
      set driver [get_pins -quiet -of_objects $outside -filter "direction == output"]
    }
    if {[llength $driver] != 1} { fail "[llength $driver] drivers on [get_full_name $net]" }
    set pins [linsert $pins 0 $driver]
    if {[get_full_name $driver] eq [get_full_name $mux_pin]} { return $pins }
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
    set cell [get_property [$driver instance] ref_name]
    if {[string match ICG* $cell]} {
      set pin [get_pins [get_full_name [$driver instance]]/CLK]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $cell]} {
      set pin $inputs
    } else {
      fail "clock path from [get_full_name $sink] meets $cell at [get_full_name $driver]"
    }
    set pins [linsert $pins 0 $pin]
  }
  fail "clock path from [get_full_name $sink] is longer than 60 stages"
}

# Pick the sinks: the latest of the top and of each copy, and any named
set traced {}
foreach level [concat top $copies] {
  if {$level_worst($level) ne ""} { lappend traced [list $level [lindex $level_worst($level) 1]] }
}
foreach name $extra_sinks {
  set level top
  foreach copy $copies { if {[string match "$copy/*" $name]} { set level $copy } }
  lappend traced [list $level $name]
}

# Report every pin on each path
# Net names inside a copy are written as the partition's own, to look up in its DEF.
set stream [open $path_report w]
puts $stream "sink level pin cell arrival_ps step_ps slew_ps net wire_ff loads"
foreach entry $traced {
  lassign $entry sink_level sink_name
  set sink [get_pins -quiet $sink_name]
  if {$sink eq ""} { fail "no sink pin $sink_name" }
  set previous ""
  set buffers 0
  set part_buffers 0
  foreach pin [clock_path $sink] {
    set name [get_full_name $pin]
    set level top
    foreach copy $copies { if {[string match "$copy/*" $name]} { set level $copy } }
    set time [latency $pin max]
    if {$time eq ""} { fail "no arrival of $clock_name at $name" }
    set net "-"
    set wire "-"
    set fanout "-"
    if {[get_property $pin direction] eq "output"} {
      set net_name [get_full_name [get_nets -of_objects $pin]]
      with_output_to_variable text { report_net -digits 3 $net_name }
      if {![regexp {Wire capacitance: (\S+)} $text -> wire] || ![regexp {Number of loads: (\d+)} $text -> fanout]} {
        fail "cannot parse the net report of $net_name"
      }
      set net [expr {$level eq "top" ? $net_name : [string range $net_name [string length $level/] end]}]
      if {$pin ne $mux_pin} {
        incr buffers
        if {$level ne "top"} { incr part_buffers }
      }
    }
    set step [expr {$previous eq "" ? 0.0 : $time - $previous}]
    puts $stream [format "%s %s %s %s %.2f %.2f %.2f %s %s %s" $sink_name $level $name \
      [get_property [$pin instance] ref_name] $time $step [get_property $pin slew_max_rise] $net $wire $fanout]
    set previous $time
  }
  puts [format "clock path %s: %d cells, %d inside the partition, %.2f ps at %s" $sink_level $buffers $part_buffers \
    $time $sink_name]
}
close $stream
puts "PASS clock path $corner: [llength $traced] sinks in $path_report"
