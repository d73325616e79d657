# Placed design with one spare cluster removed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Collect each cluster's extremes in u = x + y and v = x - y
set extremes [dict create]
set flops {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp "^${prefix}(\\d+)_" [$inst getName] -> cluster]} {
    set u [expr {$x + $y}]
    set v [expr {$x - $y}]
    if {![dict exists $extremes $cluster]} {
      dict set extremes $cluster [list $u $u $v $v]
    }
    lassign [dict get $extremes $cluster] min_u max_u min_v max_v
    dict set extremes $cluster [list [expr {min($min_u, $u)}] [expr {max($max_u, $u)}] \
      [expr {min($min_v, $v)}] [expr {max($max_v, $v)}]]
  } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend flops [list $x $y]
  }
}

# Pick the cluster that is the only one within reach of the most flops
set sole [dict create]
foreach flop $flops {
  lassign $flop x y
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  set within {}
  dict for {cluster box} $extremes {
    lassign $box min_u max_u min_v max_v
    if {max($u - $min_u, $max_u - $u, $v - $min_v, $max_v - $v) <= $reach} {
      lappend within $cluster
    }
  }
  if {[llength $within] == 1} {
    dict incr sole [lindex $within 0]
  }
}
if {[dict size $sole] == 0} {
  puts "Every flop has two or more clusters within reach, so no single cluster can be missed"
  exit 1
}
set chosen ""
dict for {cluster count} $sole {
  if {$chosen eq "" || $count > [dict get $sole $chosen]} {
    set chosen $cluster
  }
}
puts "Cluster $chosen is the only one within reach of [dict get $sole $chosen] flops"

# Remove the cluster's cells and its tie nets
set removed 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}${chosen}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match ${prefix}${chosen}_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed cells of cluster $chosen"
write_def $::env(BAD_DEF)
