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
add_pdn_stripe -grid core -layer M8 -width $::env(TOP_M8_STRAP_WIDTH) \
  -pitch $::env(TOP_M8_STRAP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(TOP_M9_STRAP_WIDTH) \
  -pitch $::env(TOP_M9_STRAP_PITCH) -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop via stacks from M8 onto the partitions' M5 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {cle_part}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08}

# Join the SRAMs' M4 pins to the local straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x256} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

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
