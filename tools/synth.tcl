# Synthesis of one level

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# Read the slow corner, standard cells first
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}

# Read macro views last
foreach lib $::env(SYNTH_MACRO_LIB_FILES) {
  read_liberty $lib
}

# Bar flops without a scan twin, latches and the platform's congested sizes
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set rtl_options [list -top $top -ignore_assertions]
foreach dir $::env(SYNTH_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
foreach param $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $param
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
set sdc_options {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SDC_FILE)

# Keep the hand-placed clock mux and clock gate cells
set kept_cells {}
foreach pattern $::env(SYNTH_KEEP_CELLS) {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    lappend kept_cells $cell
  }
}
puts "Keeping [llength $kept_cells] hand-placed cells"
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

# Keep the inner stages beside the netlist, as hints for the equivalence check
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/$top.v

# Count cells by kind
proc count_cells {out_file} {
  set kinds {total 0 std_cells 0 macros 0 flops 0 scan_flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 logic 0 lvt 0 rvt 0 slvt 0}
  set areas {std_cells 0.0 macros 0.0 flops 0.0}
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr kinds total
    if {[get_property $cell is_macro] || ![string match *_ASAP7_* $ref]} {
      dict incr kinds macros
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    dict incr kinds std_cells
    dict set areas std_cells [expr {[dict get $areas std_cells] + $area}]
    switch -glob -- $ref {
      DFF* {
        dict incr kinds flops
        dict set areas flops [expr {[dict get $areas flops] + $area}]
      }
      SDF* {
        dict incr kinds flops
        dict incr kinds scan_flops
        dict set areas flops [expr {[dict get $areas flops] + $area}]
      }
      DHL* - DLL* { dict incr kinds latches }
      ICG* { dict incr kinds clock_gates }
      default {
        if {[get_property $cell is_buffer]} {
          dict incr kinds buffers
        } elseif {[get_property $cell is_inverter]} {
          dict incr kinds inverters
        } else {
          dict incr kinds logic
        }
      }
    }
    switch -glob -- $ref {
      *_75t_SL { dict incr kinds slvt }
      *_75t_L { dict incr kinds lvt }
      *_75t_R { dict incr kinds rvt }
    }
  }
  set channel [open $out_file w]
  dict for {kind count} $kinds {
    puts $channel [format "%-12s %8d" $kind $count]
    puts [format "Count %-12s %8d" $kind $count]
  }
  dict for {kind area} $areas {
    puts $channel [format "%-12s %12.2f um2" ${kind}_area $area]
    puts [format "Area  %-12s %12.2f um2" $kind $area]
  }
  close $channel
}

count_cells $out_dir/$top.counts
