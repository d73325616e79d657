# Ports held by case analysis

# Free every input port that case analysis holds at 0 or 1 in the current mode
# The timer checks no slew, capacitance or fanout on a net that a constant
# holds, while sign-off checks every net. The scan enable is held in every mode
# of the flow, so its whole buffer tree is unchecked until the ports are freed.
# Returns the ports and their values for ::hold_ports.
proc ::free_held_ports {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [get_name $port] $value
      unset_case_analysis $port
    }
  }
  return $held
}

# Hold the ports again at the values that ::free_held_ports returned
proc ::hold_ports {held} {
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}
