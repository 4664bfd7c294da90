# Figures of a routed database for its run record: worst endpoints by group,
# clock trees, the trunk's rule and the hold buffers

set mode $::env(RECORD_MODE)
set out_dir $::env(RECORD_OUT)
file mkdir $out_dir

# libraries at both corners, database and parasitics
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RECORD_DB)
read_spef -corner slow $::env(RECORD_SPEF_SLOW)
read_spef -corner fast $::env(RECORD_SPEF_FAST)

# Constraints of one mode as sign-off reads them, with scan enable held
set clock_tree_built 1
read_sdc $::env(RECORD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out_dir/base_record_$mode.txt w]
set table [open $out_dir/base_record_$mode.tsv w]

proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc db_inst {pin} {
  sta::sta_to_db_inst [$pin instance]
}

# unit of a pin: the top-level instance it belongs to, or the port
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\[\d+\]$} [get_full_name $pin] {[*]}]"
  }
  set cell [get_full_name [$pin instance]]
  set unit [lindex [split $cell .] 0]
  if {[[[db_inst $pin] getMaster] isBlock]} {
    return "$unit macro"
  }
  return $unit
}

proc location {pin} {
  global block dbu
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set box [[db_inst $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Parts of a path: arrival at the output of the launching register, macro or
# port, then the cells and wires of the data path after it (times in ps)
proc path_parts {end} {
  set points [get_property $end points]
  set launch_out [get_property [lindex $points 0] arrival]
  set cells 0.0
  set wires 0.0
  set levels 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set from_pin [get_property [lindex $points [expr {$i - 1}]] pin]
    set to_pin [get_property [lindex $points $i] pin]
    set delay [expr {[get_property [lindex $points $i] arrival] - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
    if {![$from_pin is_top_level_port] && ![$to_pin is_top_level_port]
        && [get_full_name [$from_pin instance]] eq [get_full_name [$to_pin instance]]} {
      set cells [expr {$cells + $delay}]
      incr levels
    } else {
      set wires [expr {$wires + $delay}]
    }
  }
  return [list $launch_out $cells $wires $levels]
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  get_name $clock
}

# Worst endpoints of one group, with their parts
proc report_group {label check scene from to {clocks {}}} {
  global mode table
  set arguments {}
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set ends [find_timing_paths {*}$arguments -path_delay $check -scene $scene -group_path_count 2000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set kept {}
  foreach end $ends {
    set launch [clock_name [sta::get_property $end startpoint_clock]]
    set capture [clock_name [$end target_clk]]
    if {[llength $clocks] && "$launch $capture" ne $clocks} continue
    lappend kept [list [$end slack] $end $launch $capture]
  }
  set kept [lsort -real -index 0 $kept]
  set check_name [expr {$check eq "max" ? "setup" : "hold"}]
  if {![llength $kept]} {
    say [format "%-6s %-5s %-5s %-30s no timed path" $mode $check_name $scene $label]
    return
  }
  foreach item [lrange $kept 0 2] {
    lassign $item slack end launch capture
    set start [$end startpoint]
    set finish [$end endpoint]
    lassign [path_parts $end] launch_out cells wires levels
    lassign [location $start] x0 y0
    lassign [location $finish] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set skew 0.0
    if {![$end is_path_delay] && ![$start is_top_level_port] && ![$finish is_top_level_port]} {
      set skew [expr {[$end clk_skew] * 1e12}]
    }
    set fields [list $mode $check_name $scene $label [ps $slack] [unit_of $start] [unit_of $finish] \
      [get_full_name $start] [get_full_name $finish] "$launch>$capture" [format %.1f $launch_out] \
      [format %.1f $cells] $levels [format %.1f $wires] [format %.0f $distance] [format %.1f $skew] [ps [$end margin]]]
    puts $table [join $fields \t]
    say [format "%-6s %-5s %-5s %-30s slack %7s ps  %s -> %s  (%s -> %s)" $mode $check_name $scene $label \
      [ps $slack] [unit_of $start] [unit_of $finish] [get_full_name $start] [get_full_name $finish]]
    say [format "%52s launch out %.1f ps, %d cells %.1f ps, wires %.1f ps over %.0f um, skew %.1f ps, check %s ps" \
      "" $launch_out $levels $cells $wires $distance $skew [ps [$end margin]]]
  }
}

# groups of endpoints
proc is_macro {cell} {
  [[sta::sta_to_db_inst $cell] getMaster] isBlock
}
set macros {}
foreach cell [get_cells *] {
  if {[is_macro $cell]} {
    lappend macros $cell
  }
}
set registers {}
foreach cell [all_registers -cells] {
  if {![is_macro $cell]} {
    lappend registers $cell
  }
}
if {![llength $macros] || ![llength $registers]} {
  error "found [llength $macros] macros and [llength $registers] registers"
}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
say "$mode: [llength $registers] registers, [llength $macros] macros, [llength $inputs] inputs, [llength $outputs] outputs"

foreach {check scene} {max slow min fast} {
  report_group "clk register to register" $check $scene $registers $registers {clk clk}
  report_group "ring_clk register to register" $check $scene $registers $registers {ring_clk ring_clk}
  report_group "input to register" $check $scene $inputs $registers
  report_group "register to output" $check $scene $registers $outputs
  report_group "input to output" $check $scene $inputs $outputs
  report_group "into macros" $check $scene {} $macros
  report_group "out of macros" $check $scene $macros {}
  report_group "clk to ring_clk" $check $scene [get_clocks clk] [get_clocks ring_clk]
  report_group "ring_clk to clk" $check $scene [get_clocks ring_clk] [get_clocks clk]
}

# worst slack of each check, to compare with sign-off's own figures
foreach {check scene} {max slow min fast} {
  set worst ""
  foreach end [find_timing_paths -path_delay $check -scene $scene -group_path_count 1] {
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  say [format "%-6s worst %s at %s: %s ps" $mode [expr {$check eq "max" ? "setup" : "hold"}] $scene [ps $worst]]
}

# Clock trees, the trunk and the hold buffers do not change with the mode
if {$mode ne "func"} {
  close $report
  close $table
  exit
}

# insertion delay and skew at the registers, and at the macros' clock pins
foreach clock {clk ring_clk} {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times {}
    dict for {pin time} $pins {
      if {![is_macro [$pin instance]]} {
        lappend times $time
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    say [format "clock %-8s %-5s %5d registers, insertion least %.1f most %.1f mean %.1f ps, skew %.1f ps" \
      $clock $scene [llength $times] $low $high $mean [expr {$high - $low}]]
    if {$clock ne "clk"} continue
    set leads {}
    foreach macro $macros {
      foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first "(clk ^) r " $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
          lappend leads [expr {$mean - ($early + $late) / 2}]
        }
      }
    }
    if {[llength $leads]} {
      say [format "clock %-8s %-5s %5d macro clock pins, lead over the registers' mean %.1f to %.1f ps" \
        $clock $scene [llength $leads] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
  }
}

# Cells of each clock tree, from its port through every buffer and
# inverter; clock gates are counted apart and the tree goes on behind them
proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

foreach clock {clk ring_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  set buffers 0
  set buffer_area 0.0
  set gates 0
  set gate_area 0.0
  set masters [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        incr buffers
        set buffer_area [expr {$buffer_area + [cell_area $inst]}]
        dict incr masters [regsub {_ASAP7_75t_.*$} $master {}]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set gate_area [expr {$gate_area + [cell_area $inst]}]
      } else {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set sizes [join [lmap {name count} [lsort -stride 2 -index 0 $masters] {format "%s %d" $name $count}] ", "]
  say [format "tree %-8s %4d buffers and inverters, %.2f um2 (%s); %d clock gates, %.2f um2" \
    $clock $buffers $buffer_area $sizes $gates $gate_area]
}

# The trunk's rule and the nets that carry it
set tech [ord::get_db_tech]
foreach rule [$block getNonDefaultRules] {
  set nets 0
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne [$rule getName]} continue
    incr nets
  }
  set layers {}
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getSpacing] == 0} continue
    lappend layers [format "%s width %.3f (least %.3f) spacing %.3f (least %.3f)" [$layer getName] \
      [expr {double([$layer_rule getWidth]) / $dbu}] [expr {double([$layer getWidth]) / $dbu}] \
      [expr {double([$layer_rule getSpacing]) / $dbu}] [expr {double([$layer getSpacing]) / $dbu}]]
  }
  say "rule [$rule getName] on $nets nets: [join $layers {; }]"
}

# hold buffers that repair added, against the cell area
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [cell_area $inst]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
say [format "hold buffers %d, %.1f um2, %.2f%% of the cell area %.1f um2" \
  $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

close $report
close $table
