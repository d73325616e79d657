# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "No net scan_en in [$block getName]"
}

# Replace each flop by its scan twin, keeping name and nets
# The scan flops differ in pin count, so the instance is made anew.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge size flavor]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    lappend kept "[$inst getName] $master_name"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "Swapped $swapped flops for scan flops"
puts "Left [llength $kept] flops without a scan twin"
foreach entry $kept {
  puts "  no scan twin: $entry"
}
