# Top power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
# VDDA reaches only the PLL.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern {.*} -pin_pattern {^VDDA$} -power
global_connect

# Find the PLL and its keep-out
set pll NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cle_pll"} {
    set pll $inst
  }
}
set pll_box [$pll getBBox]
set keepout [expr {round($::env(TOP_PLL_KEEPOUT) * $dbu)}]

# Give the PLL and its keep-out a supply region of their own
set pll_region [odb::dbRegion_create $block pll_supply]
odb::dbBox_create $pll_region [expr {max(0, [$pll_box xMin] - $keepout)}] [expr {max(0, [$pll_box yMin] - $keepout)}] \
  [expr {[$pll_box xMax] + $keepout}] [expr {[$pll_box yMax] + $keepout}]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_supply -power VDDA -ground VSS

# Rails, local M5 straps and the M8-M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_STRAP_PITCH) -offset 0.3

# Add a strap pair beside each SRAM's pin edge
# The SRAMs' clock and pin buffers crowd the rows at the pin edge, and the
# regular straps can stand up to a pitch away, so the rails alone would carry
# their current there.
set core_x0 [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set offset [expr {([$box xMin] - $core_x0) / double($dbu) - $::env(TOP_SRAM_STRAP_GAP)}]
  } else {
    set offset [expr {([$box xMax] - $core_x0) / double($dbu) + $::env(TOP_SRAM_STRAP_GAP) - 0.192}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_M5_STRAP_PITCH) \
    -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_M8_STRAP_WIDTH) \
  -pitch $::env(TOP_M8_STRAP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_M9_STRAP_WIDTH) \
  -pitch $::env(TOP_M9_STRAP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Keep each M5 to M8 via stack at most 6 cuts tall, 0.1 um apart
# M6 may be at most 0.64 um tall, and never an even multiple of 32 nm up to
# that. At a 0.1 um cut pitch every stack of 1 to 6 cuts meets both rules, a
# partly covered strap included.
set stack_pitch {0.34 0.1}
set stack_rows 6
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from M8 onto the partitions' M5 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {cle_part}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows

# Join the SRAMs' M4 pins to straps of their own, each with a stack to M8
# An SRAM draws several milliwatts through its M4 pins, more than the regular
# straps and their stacks over its 16.7 um width carry within the drop budget.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TOP_SRAM_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_pitch -max_rows $stack_rows

# Feed the PLL from M9 straps of its own
# The PLL's supply pins lie on M8 across its whole width, so the domain has no
# M8 straps, which would cross pins of the other net. Its VSS joins the top's
# after the grid is built.
# The straps take the columns of the top's M9 straps, so that each VSS strap
# meets a VSS strap of the top above the domain.
set pitch $::env(TOP_M9_STRAP_PITCH)
set region_x0 [expr {max(0, [$pll_box xMin] - $keepout) / double($dbu)}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pll_offset [expr {fmod($core_x0 + 1.0 - $region_x0, $pitch)}]
while {$pll_offset < 1.0} {
  set pll_offset [expr {$pll_offset + $pitch}]
}
define_pdn_grid -name pll -voltage_domains PLL
add_pdn_stripe -grid pll -layer M9 -width $::env(TOP_M9_STRAP_WIDTH) -pitch $pitch -offset $pll_offset

# Drop the M9 straps onto the PLL's M8 supply pins
set pin_level 99
foreach name {VDDA VSS} {
  foreach mpin [[[$pll getMaster] findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_level [expr {min($pin_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$pin_level != 8} {
  utl::error FLW 941 "PLL supply pins on [[$tech findRoutingLayer $pin_level] getName], not M8, where the M9 straps can reach them"
}
define_pdn_grid -name pll_pins -voltage_domains PLL -macro -cells {cle_pll}
add_pdn_connect -grid pll_pins -layers {M8 M9} -cut_pitch 0.114
