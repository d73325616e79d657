# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins, without the supply wires
# PICTURE_HIGHLIGHT names cells to mark, and then the signal wires are left out too.
# PICTURE_AREA (x1 y1 x2 y2 in um) draws that window instead of the whole die.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::fit
  if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  } else {
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
  }
} false
exit
