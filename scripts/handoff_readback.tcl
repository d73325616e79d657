# Hand-off read-back

set dir $::env(CHECK_DIR)
set corners $::env(CHECK_CORNERS)
set modes $::env(CHECK_MODES)
set mismatches {}
set summary {}

proc mismatch {text} {
  lappend ::mismatches $text
  puts "MISMATCH $text"
}

proc note {text} {
  lappend ::summary $text
  puts "  $text"
}

proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

# Name a Liberty view, which carries its mode unless the mode is func
proc liberty_name {mode corner} {
  expr {$mode eq "func" ? "lib/cle_top_$corner.lib" : "lib/cle_top_${mode}_$corner.lib"}
}

# Accept a plain decimal number, not inf or nan
proc is_number {text} {
  regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $text
}

# Refuse a value that names an infinite or undefined number
proc finite {path number value} {
  if {[regexp -nocase {^[-+]?(inf(inity)?|nan)$} $value]} { error "$path:$number: '$value' is no finite number" }
}

# Read a Liberty file
# Every logical line must be a group, an attribute or a closing brace, or the file counts as unread.
# Returns {pins {NAME {direction D clock B arcs {ARC ...}}} pg_pins {NAME TYPE} numbers N}, where
# each arc holds related, type, cond and tables {NAME {index_1 I index_2 I values V}}, with the
# indices of the table's template where the table gives none.
proc read_lib {path} {
  set lines [split [read_text $path] \n]
  set pins {}
  set pg_pins {}
  set templates {}
  set stack {}
  set numbers 0
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set number [expr {$index + 1}]
    set line [lindex $lines $index]
    while {[string index [string trimright $line] end] eq "\\" && $index + 1 < $count} {
      incr index
      set line "[string range [string trimright $line] 0 end-1][lindex $lines $index]"
    }
    while {[set open [string first "/*" $line]] >= 0} {
      set close [string first "*/" $line $open]
      while {$close < 0 && $index + 1 < $count} {
        incr index
        append line " " [lindex $lines $index]
        set close [string first "*/" $line $open]
      }
      if {$close < 0} { error "$path:$number: comment without an end" }
      set line "[string range $line 0 $open-1][string range $line $close+2 end]"
    }
    set line [string trim $line]
    if {$line eq ""} continue

    if {[regexp {^([A-Za-z_]\w*)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
      if {[lindex $stack end 0] eq "timing"} { set table [dict create template $name] }
      lappend stack [list $kind $name]
      switch $kind {
        bus { set bus_direction "" }
        pin {
          set pin $name
          dict set pins $pin direction [expr {[lindex $stack end-1 0] eq "bus" ? $bus_direction : ""}]
          dict set pins $pin clock false
          dict set pins $pin arcs {}
        }
        pg_pin { set pg $name }
        timing { set arc [dict create related "" type combinational cond "" tables {}] }
      }
      continue
    }

    if {$line eq "\}"} {
      if {![llength $stack]} { error "$path:$number: brace without a group" }
      set kind [lindex $stack end 0]
      set stack [lrange $stack 0 end-1]
      if {[lindex $stack end 0] eq "timing"} {
        foreach key {index_1 index_2} {
          set template [dict get $table template]
          if {![dict exists $table $key] && [dict exists $templates $template $key]} {
            dict set table $key [dict get $templates $template $key]
          }
        }
        dict set arc tables $kind $table
      }
      if {$kind eq "timing"} {
        dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
      }
      continue
    }

    if {[regexp {^([A-Za-z_]\w*)\s*:\s*(.*?)\s*;$} $line -> key value]} {
      set value [string trim $value \"]
      finite $path $number $value
      if {[is_number $value]} { incr numbers }
      set kind [lindex $stack end 0]
      switch -- $kind,$key {
        bus,direction { set bus_direction $value }
        pin,direction { dict set pins $pin direction $value }
        pin,clock { dict set pins $pin clock $value }
        pg_pin,pg_type { dict set pg_pins $pg $value }
        timing,related_pin { dict set arc related $value }
        timing,timing_type { dict set arc type $value }
        timing,sdf_cond { dict set arc cond $value }
      }
      continue
    }

    if {[regexp {^([A-Za-z_]\w*)\s*\((.*)\)\s*;$} $line -> key body]} {
      if {$key in {values index_1 index_2 index_3}} {
        set list {}
        foreach quoted [regexp -all -inline {"[^"]*"} $body] {
          foreach value [split [string trim $quoted \"] ,] {
            set value [string trim $value]
            if {![is_number $value]} { error "$path:$number: '$value' is no finite number" }
            lappend list $value
            incr numbers
          }
        }
        if {![llength $list]} { error "$path:$number: $key without numbers" }
        if {[lindex $stack end 0] eq "lu_table_template"} {
          dict set templates [lindex $stack end 1] $key $list
        } elseif {[lindex $stack end-1 0] eq "timing"} {
          dict set table $key $list
        }
      } else {
        foreach value [split $body ,] {
          set value [string trim $value " \""]
          finite $path $number $value
          if {[is_number $value]} { incr numbers }
        }
      }
      continue
    }

    error "$path:$number: unparsed line: $line"
  }
  if {[llength $stack]} { error "$path: [llength $stack] groups left open" }
  return [dict create pins $pins pg_pins $pg_pins numbers $numbers]
}

# Look up a table, linearly in each index
proc index_of {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : {}}
}

proc within {points range} {
  if {![llength $points] || ![llength $range]} { return {{}} }
  set low [tcl::mathfunc::min {*}$range]
  set high [tcl::mathfunc::max {*}$range]
  lmap point $points { if {$point < $low || $point > $high} continue; set point }
}

proc bracket {index x} {
  if {[llength $index] == 1} { return {0 0 0.0} }
  for {set k 0} {$k < [llength $index] - 1} {incr k} {
    set low [lindex $index $k]
    set high [lindex $index $k+1]
    if {$x >= $low && $x <= $high} {
      return [list $k [expr {$k + 1}] [expr {$high > $low ? ($x - $low) / double($high - $low) : 0.0}]]
    }
  }
  error "$x lies outside $index"
}

proc table_at {table x y} {
  set values [dict get $table values]
  set first [index_of $table index_1]
  set second [index_of $table index_2]
  set rows [expr {max(1, [llength $first])}]
  set columns [expr {max(1, [llength $second])}]
  if {[llength $values] != $rows * $columns} { error "[llength $values] values for $rows x $columns breakpoints" }
  if {![llength $first]} { return [lindex $values 0] }
  lassign [bracket $first $x] i0 i1 t
  if {![llength $second]} {
    return [expr {(1 - $t) * [lindex $values $i0] + $t * [lindex $values $i1]}]
  }
  lassign [bracket $second $y] j0 j1 u
  set v00 [lindex $values [expr {$i0 * $columns + $j0}]]
  set v01 [lindex $values [expr {$i0 * $columns + $j1}]]
  set v10 [lindex $values [expr {$i1 * $columns + $j0}]]
  set v11 [lindex $values [expr {$i1 * $columns + $j1}]]
  expr {(1 - $t) * ((1 - $u) * $v00 + $u * $v01) + $t * ((1 - $u) * $v10 + $u * $v11)}
}

# Read a SPEF's design name, ports and count of nets
proc read_spef_head {path} {
  set stream [open $path]
  set design ""
  set ports {}
  set section ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} continue
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET)} $line -> section]} {
      if {$section eq "D_NET"} break
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} { dict set map $key $name }
    if {$section eq "PORTS" && [regexp {^(\S+)\s+[IOB](\s|$)} $line -> port]} {
      lappend ports [expr {[info exists map] && [dict exists $map $port] ? [dict get $map $port] : $port}]
    }
  }
  close $stream
  if {[catch {exec grep -c {^\*D_NET} $path} nets]} { set nets 0 }
  return [list $design [lsort [lmap port $ports { string map {\\ ""} $port }]] $nets]
}

if {[catch {
  puts "handoff check: $dir"

  # Check the manifest
  puts "handoff check: manifest"
  set manifest $dir/MANIFEST
  if {![file isfile $manifest]} { error "$manifest is missing" }
  set listed {}
  set number 0
  foreach line [split [string trimright [read_text $manifest] \n] \n] {
    incr number
    if {![regexp {^([0-9a-f]{64}) ([0-9]+) (\S+)$} $line -> sum size name]} {
      mismatch "MANIFEST line $number is unparsed: $line"
      continue
    }
    lappend listed $name
    if {![file isfile $dir/$name]} {
      mismatch "$name is listed but missing"
    } elseif {[file size $dir/$name] != $size} {
      mismatch "$name has [file size $dir/$name] bytes, the manifest $size"
    } elseif {[sha256 $dir/$name] ne $sum} {
      mismatch "$name differs from its SHA-256 in the manifest"
    }
  }
  set present [lmap path [split [exec find $dir -type f ! -name MANIFEST] \n] {
    if {$path eq ""} continue
    string range $path [string length $dir/] end
  }]
  foreach name $present {
    if {$name ni $listed} { mismatch "$name is not in the manifest" }
  }
  set expected [list gds/cle_top.gds lef/cle_top.lef netlist/cle_top.v netlist/cle_part.v]
  foreach corner $corners {
    lappend expected spef/cle_top_$corner.spef spef/cle_part_$corner.spef
  }
  foreach mode $modes {
    lappend expected sdc/cle_top_$mode.sdc sdc/source/cle_top_$mode.sdc
    foreach corner $corners {
      lappend expected [liberty_name $mode $corner]
    }
  }
  foreach view $::env(CHECK_PLL_VIEWS) {
    lappend expected pll/[file tail $view]
  }
  foreach name $expected {
    if {$name ni $listed} { mismatch "$name is not in the manifest" }
  }
  note "files: [llength $listed] in the manifest, [llength $expected] expected"

  # Hold the PLL views to the repository's
  foreach view $::env(CHECK_PLL_VIEWS) {
    set copy $dir/pll/[file tail $view]
    if {[file isfile $copy] && [sha256 $copy] ne [sha256 $view]} { mismatch "pll/[file tail $view] differs from $view" }
  }
  note "PLL views: [llength $::env(CHECK_PLL_VIEWS)] compared with the repository"

  # Read the netlists of both levels
  puts "handoff check: netlist"
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_lef $dir/pll/cle_pll.lef
  read_verilog $dir/netlist/cle_part.v
  read_verilog $dir/netlist/cle_top.v
  link_design -hier cle_top
  set netlist {}
  foreach port [get_ports *] {
    dict set netlist [get_full_name $port] [get_property $port direction]
  }
  set part_ports [lsort [lmap pin [get_pins u_part0/*] { string range [get_full_name $pin] [string length u_part0/] end }]]
  if {![dict size $netlist] || ![llength $part_ports]} { error "the netlist has no ports or no u_part0" }
  note "netlist: [dict size $netlist] ports on cle_top, [llength $part_ports] on cle_part"

  # Hold each spare list to the netlist of its level
  puts "handoff check: spares"
  foreach entry $::env(CHECK_SPARES) {
    lassign [split $entry =] level minimum
    set path $dir/spares/$level.csv
    set scope [expr {$level eq "cle_top" ? "" : "u_part0/"}]
    set lines [split [string trim [read_text $path]] "\n"]
    if {[lindex $lines 0] ne "instance,cell,x_um,y_um,orientation,status,inputs,use,output"} {
      mismatch "spares/$level.csv has no header line"
      continue
    }
    set spares 0
    set used 0
    set listed {}
    foreach line [lrange $lines 1 end] {
      lassign [split $line ,] name cell x y orientation status inputs use outputs
      if {$use eq "used"} {
        incr used
      }
      lappend listed $name
      set cells [get_cells -quiet $scope$name]
      if {[llength $cells] != 1} {
        mismatch "spares/$level.csv lists $name, which the netlist lacks"
        continue
      }
      if {[get_property $cells ref_name] ne $cell} {
        mismatch "spares/$level.csv lists $name as $cell, the netlist as [get_property $cells ref_name]"
      }
      if {$status ne "FIRM" || ![is_number $x] || ![is_number $y]} {
        mismatch "spares/$level.csv places $name at '$x' '$y' as '$status'"
      }
      if {$use eq "free"} {
        incr spares
      }
      if {$use ni {free used tie}} {
        mismatch "spares/$level.csv marks $name as '$use'"
      }

      # Hold a free spare to its ties: open outputs, inputs on tie nets or the clock
      if {$use eq "free"} {
        foreach pair $outputs {
          if {[lindex [split $pair =] 1] ne ""} {
            mismatch "spares/$level.csv marks $name as free with its output $pair"
          }
        }
        foreach pair $inputs {
          lassign [split $pair =] pin net_name
          if {$pin ne "CLK" && ![string match $::env(CHECK_SPARE_PREFIX)*_tie_*_y $net_name]} {
            mismatch "spares/$level.csv marks $name as free with $pin on $net_name"
          }
        }
      }
      foreach pair [concat $inputs $outputs] {
        lassign [split $pair =] pin net_name
        set net [get_nets -quiet -of_objects [get_pins -quiet $scope$name/$pin]]
        set found [expr {[llength $net] == 1 ? [get_full_name $net] : ""}]
        if {$found ne [expr {$net_name eq "" ? "" : "$scope$net_name"}]} {
          mismatch "spares/$level.csv has $name/$pin on '$net_name', the netlist on '$found'"
        }
      }
    }
    set in_netlist [llength [get_cells -quiet $scope$::env(CHECK_SPARE_PREFIX)*]]
    if {$in_netlist != [llength $listed]} {
      mismatch "spares/$level.csv lists [llength $listed] cells, the netlist holds $in_netlist"
    }
    if {$spares < $minimum} {
      mismatch "spares/$level.csv lists $spares free spare cells, at least $minimum planned"
    }
    note "spares $level: $spares free and $used used spare cells and [expr {[llength $listed] - $spares - $used}] tie cells listed, every one in the netlist on the listed nets"
  }

  # Compare the abstract's pins with the netlist's ports
  puts "handoff check: LEF"
  read_lef -library $dir/lef/cle_top.lef
  set master [[ord::get_db] findMaster cle_top]
  if {$master eq "NULL" || $master eq ""} { error "lef/cle_top.lef has no macro cle_top" }
  set lef_pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      dict set supplies [$term getName] [$term getSigType]
    } else {
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
  }
  foreach name [lsort [dict keys $netlist]] {
    if {![dict exists $lef_pins $name]} {
      mismatch "LEF lacks the port $name"
    } elseif {[dict get $lef_pins $name] ne [dict get $netlist $name]} {
      mismatch "LEF has $name as [dict get $lef_pins $name], the netlist as [dict get $netlist $name]"
    }
  }
  foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $netlist $name]} { mismatch "LEF has the pin $name, which the netlist lacks" }
  }
  note "LEF: [dict size $lef_pins] signal pins against [dict size $netlist] ports, supplies [lsort [dict keys $supplies]]"

  # Check that the obstructions cover the notch on every routing layer and the keep-out on its layers
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set routing [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
  }]
  foreach {name region layers} [list notch $::env(CHECK_NOTCH) $routing \
      "PLL keep-out" $::env(CHECK_PLL_KEEPOUT) $::env(CHECK_KEEPOUT_LAYERS)] {
    lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set open {}
    foreach layer $layers {
      set covered 0
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
            && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
      }
      if {!$covered} { lappend open $layer }
    }
    if {[llength $open]} {
      mismatch "the $name ($region um) is open on [join $open {, }]"
    }
    note "LEF: $name covered on [expr {[llength $layers] - [llength $open]}] of [llength $layers] layers"
  }

  # Read each mode's clocks, constant ports and port budgets
  puts "handoff check: port budgets"
  set constraints {}
  foreach mode $modes {
    set name sdc/cle_top_$mode.sdc
    if {![file isfile $dir/$name]} { error "$name is missing" }
    set periods {}
    set sources {}
    set clock_ports {}
    set held {}
    set budgets {}
    set number 0
    foreach line [split [read_text $dir/$name] \n] {
      incr number
      if {[regexp {^create_clock } $line]} {
        if {![regexp {^create_clock -name (\S+) -period (\S+) .*\[get_(ports|pins) \{([^\}]*)\}\]$} $line -> clock period kind source]} {
          mismatch "$name line $number is unparsed: $line"
          continue
        }
        dict set periods $clock $period
        dict set sources $clock $kind
        if {$kind eq "ports"} { lappend clock_ports $source }
      } elseif {[regexp {^set_case_analysis } $line]} {
        if {![regexp {^set_case_analysis (\S+) \[get_(ports|pins) \{([^\}]*)\}\]$} $line -> value kind target]} {
          mismatch "$name line $number is unparsed: $line"
          continue
        }
        if {$kind eq "ports"} { lappend held $target }
      } elseif {[regexp {^set_(input|output)_delay } $line]} {
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]*)\}\]( -min| -max)? -add_delay( -reference_pin \[get_pins \{[^\}]*\}\])? \[get_(ports|pins) \{([^\}]*)\}\]$} \
            $line -> side value clock limit reference kind target]} {
          mismatch "$name line $number is unparsed: $line"
          continue
        }
        if {$kind eq "ports" && $limit ne " -min"} { dict set budgets $target [list $side $clock] }
      }
    }
    dict set constraints $mode [dict create periods $periods sources $sources clock_ports $clock_ports \
      held $held budgets $budgets]
  }

  # Sort out the ports that a mode's model cannot time
  # Ports timed on a clock that starts inside the block, such as clk_core at u_pll/CLKOUT, have no
  # clock pin to refer to, so the model gives them no arcs and they are only counted. Ports under
  # case analysis, and the clock ports of another mode, whose clock muxes this mode deselects, must
  # carry no arc at all.
  foreach mode $modes {
    set sources [dict get $constraints $mode sources]
    set budgets [dict get $constraints $mode budgets]
    set own_clocks [dict get $constraints $mode clock_ports]
    set unclocked {}
    foreach other $modes {
      foreach port [dict get $constraints $other clock_ports] {
        if {$port ni $own_clocks && $port ni $unclocked} { lappend unclocked $port }
      }
    }
    set untimed [lsort -unique [concat [dict get $constraints $mode held] $unclocked]]
    set inside [dict filter $budgets script {port budget} {
      expr {![dict exists $sources [lindex $budget 1]] || [dict get $sources [lindex $budget 1]] ne "ports"}
    }]
    set budgets [dict remove $budgets {*}[dict keys $inside] {*}$untimed]
    if {![dict size $budgets]} { error "sdc/cle_top_$mode.sdc gives no port a budget on a port clock" }
    dict set constraints $mode budgets $budgets
    dict set constraints $mode untimed $untimed
    note "budgets $mode: [dict size $budgets] ports on [join [lsort -unique [lmap budget [dict values $budgets] { lindex $budget 1 }]] {, }], [dict size $inside] on clocks that start inside the block, [llength $untimed] constant or unclocked ([join $untimed {, }])"
  }

  # Read each Liberty view and hold its arcs to its mode's port budgets
  set delays {}
  foreach mode $modes {
    set periods [dict get $constraints $mode periods]
    set budgets [dict get $constraints $mode budgets]
    foreach corner $corners {
      set name [liberty_name $mode $corner]
      set label "$mode $corner"
      puts "handoff check: Liberty $label"
      set path $dir/$name
      if {[catch {read_lib $path} lib]} {
        mismatch "$name: $lib"
        continue
      }
      if {[catch {read_liberty $path} message]} { mismatch "$name is refused: $message" }
      set pins [dict get $lib pins]

      # Compare the pins with the netlist's ports and the abstract's supplies
      foreach port [lsort [dict keys $netlist]] {
        if {![dict exists $pins $port]} {
          mismatch "$label Liberty lacks the port $port"
        } elseif {[dict get $pins $port direction] ne [dict get $netlist $port]} {
          mismatch "$label Liberty has $port as [dict get $pins $port direction], the netlist as [dict get $netlist $port]"
        }
      }
      foreach port [dict keys $pins] {
        if {![dict exists $netlist $port]} { mismatch "$label Liberty has the pin $port, which the netlist lacks" }
      }
      if {[lsort [dict keys [dict get $lib pg_pins]]] ne [lsort [dict keys $supplies]]} {
        mismatch "$label Liberty supplies [lsort [dict keys [dict get $lib pg_pins]]], the LEF [lsort [dict keys $supplies]]"
      }

      # Find the arcs that each budgeted port needs
      set inputs 0
      set outputs 0
      dict for {port budget} $budgets {
        lassign $budget side clock
        if {![dict exists $pins $port]} {
          mismatch "$label Liberty has no pin for the budgeted port $port"
          continue
        }
        set types [lmap arc [dict get $pins $port arcs] {
          if {[dict get $arc related] ne $clock} continue
          dict get $arc type
        }]
        if {$side eq "input"} {
          incr inputs
          foreach type {setup_rising hold_rising} {
            if {$type ni $types} { mismatch "$label $port has no $type arc to $clock" }
          }
        } else {
          incr outputs
          if {"rising_edge" ni $types} { mismatch "$label $port has no clock-to-output arc from $clock" }
        }
      }

      # Check that the constant and unclocked ports carry no arc
      set silent 0
      foreach port [dict get $constraints $mode untimed] {
        if {![dict exists $pins $port]} continue
        set arcs [llength [dict get $pins $port arcs]]
        if {$arcs} { mismatch "$label $port is constant or unclocked in $mode but has $arcs arcs" } else { incr silent }
      }

      # Hold each clock's least period to the mode
      set clocks 0
      foreach clock [lsort -unique [lmap budget [dict values $budgets] { lindex $budget 1 }]] {
        set found 0
        foreach arc [expr {[dict exists $pins $clock] ? [dict get $pins $clock arcs] : {}}] {
          if {[dict get $arc type] ne "minimum_period"} continue
          foreach value [concat {*}[lmap table [dict values [dict get $arc tables]] { dict get $table values }]] {
            set found 1
            if {$value > [dict get $periods $clock]} {
              mismatch "$label $clock needs a period of $value ps, the $mode mode gives [dict get $periods $clock] ps"
            }
          }
        }
        if {!$found} { mismatch "$label $clock has no minimum period" } else { incr clocks }
      }
      note "Liberty $label: $inputs budgeted inputs and $outputs outputs with their arcs, $silent ports without arcs, $clocks clocks within their period, [dict get $lib numbers] numbers finite"

      # Keep the delay tables for the corner order
      dict for {pin_name pin} $pins {
        foreach arc [dict get $pin arcs] {
          if {[dict get $arc type] ni {rising_edge falling_edge combinational min_clock_tree_path max_clock_tree_path}} continue
          dict for {kind table} [dict get $arc tables] {
            if {$kind ni {cell_rise cell_fall}} continue
            set key [list $pin_name [dict get $arc related] [dict get $arc type] [dict get $arc cond] $kind]
            while {[dict exists $delays $mode $corner $key]} { lappend key again }
            dict set delays $mode $corner $key $table
          }
        }
      }
    }
  }

  # Check that every delay of a mode is sorted SS > TT > FF
  # The corners' tables have other breakpoints, so both are read at the slower table's breakpoints
  # that lie within the faster one's range.
  foreach mode $modes {
    puts "handoff check: corner order $mode"
    set order [lmap corner {ss tt ff} { if {![dict exists $delays $mode $corner]} continue; set corner }]
    set compared 0
    set out_of_order 0
    foreach slow [lrange $order 0 end-1] fast [lrange $order 1 end] {
      set slow_keys [lsort [dict keys [dict get $delays $mode $slow]]]
      set fast_keys [lsort [dict keys [dict get $delays $mode $fast]]]
      if {$slow_keys ne $fast_keys} {
        mismatch "$mode $slow and $fast Liberty have different delay arcs"
        continue
      }
      set unsorted 0
      foreach key $slow_keys {
        set slow_table [dict get $delays $mode $slow $key]
        set fast_table [dict get $delays $mode $fast $key]
        if {[catch {
          set points 0
          foreach x [within [index_of $slow_table index_1] [index_of $fast_table index_1]] {
            foreach y [within [index_of $slow_table index_2] [index_of $fast_table index_2]] {
              set a [table_at $slow_table $x $y]
              set b [table_at $fast_table $x $y]
              incr points
              if {$a <= $b && [incr unsorted] <= 5} {
                mismatch [format "%s %s is %.2f ps at %s and %.2f ps at %s, at %s %s" $mode $key $a $slow $b $fast $x $y]
              }
            }
          }
          if {!$points} { error "no common breakpoints" }
        } message]} {
          mismatch "$mode $key cannot be compared at $slow and $fast: $message"
          continue
        }
        incr compared
      }
      if {$unsorted > 5} { mismatch "[expr {$unsorted - 5}] more $mode delays are not slower at $slow than at $fast" }
      incr out_of_order $unsorted
    }
    if {!$compared} { mismatch "no $mode delay arcs to compare across corners" }
    note "corner order $mode: $compared delay tables compared at [join [string toupper $order] {, }], $out_of_order delays not slower at the slower corner"
  }

  # Hold the parasitics to the netlist
  puts "handoff check: SPEF"
  set top_ports [lsort [dict keys $netlist]]
  foreach corner $corners {
    foreach level {cle_top cle_part} ports [list $top_ports $part_ports] {
      set name spef/${level}_$corner.spef
      if {![file isfile $dir/$name]} continue
      lassign [read_spef_head $dir/$name] design spef_ports nets
      if {$design ne $level} { mismatch "$name is for design '$design'" }
      if {$spef_ports ne $ports} { mismatch "$name has [llength $spef_ports] ports, the netlist [llength $ports], or other names" }
      if {!$nets} { mismatch "$name has no nets" }
      note "SPEF $name: $nets nets, [llength $spef_ports] ports"
    }
  }

  # Check that each mode's constraints stand alone
  puts "handoff check: SDC"
  foreach mode $modes {
    set name sdc/cle_top_$mode.sdc
    if {![file isfile $dir/$name]} continue
    set text [read_text $dir/$name]
    if {[regexp -line {^\s*(source|proc|at_mean_arrival)\M.*$} $text line]} { mismatch "$name still calls a helper: $line" }
    set clocks [regexp -all -line {^create_clock } $text]
    set delays_set [regexp -all -line {^set_(input|output)_delay } $text]
    if {!$clocks || !$delays_set} { mismatch "$name has $clocks clocks and $delays_set port delays" }
    note "SDC $mode: $clocks clocks, $delays_set port delays, no helper"
  }
} message]} {
  mismatch "the check stopped: $message"
}

# Summary
puts ""
puts "Hand-off read-back of $dir"
foreach line $summary {
  puts "  $line"
}
foreach line [lrange $mismatches 0 19] {
  puts "  mismatch: $line"
}
if {[llength $mismatches] > 20} {
  puts "  and [expr {[llength $mismatches] - 20}] more mismatches"
}
if {[llength $mismatches]} {
  puts "FAIL handoff check: [llength $mismatches] mismatches"
  exit 1
}
puts "PASS handoff check"
