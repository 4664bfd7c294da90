# Layout targets that sign-off does not measure, on a routed database: SLVT
# share, hold-buffer area, clock skew and insertion at the port registers, and
# the macros' clock lead at the fast corner

set input_db $::env(CHECK_DB)
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

proc check {ok text} {
  global faults
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    lappend faults $text
  }
}

# targets (times in ps, the unit of the constraints)
set slvt_limit 25.0
set hold_area_limit 10.0
set port_skew_limit 30.0
# The specification derives the lead for each revision (50 ps for the base,
# 40 ps for the speed grade), which the clock-tree stage sets. Each macro
# hangs on its own buffers, so leads within 10 ps of it count.
set macro_lead [expr {double($::env(MACRO_CLOCK_LEAD))}]
set macro_tolerance 10.0

# parasitics of the routed wires, read by each corner on its own
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  puts "note: no parasitics given, wires estimated from the global routes"
  estimate_parasitics -global_routing
}

# cells by flavor, and the hold buffers that repair added
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
check [expr {$cells > 0}] "the database holds $cells standard cells"
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of %d cells, at most %.0f%%" $slvt_share $cells $slvt_limit]
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
check [expr {$hold_share < $hold_area_limit}] \
  [format "hold buffers %d, %.1f um2, %.2f%% of cell area %.1f um2, under %.0f%%" \
    $hold_cells $hold_area $hold_share $cell_area $hold_area_limit]

# Registers on port paths: the start or end of a path from an input that is
# not a clock, reset or test control, or to an output
set skipped [concat $::env(CASE_INPUTS) $::env(SCAN_ASYNC_INPUTS) clk ring_clk]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $skipped} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach path_end [concat \
  [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
  [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
  foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
}
check [expr {[dict size $port_registers] > 0}] "[dict size $port_registers] registers on port paths"

# skew and insertion at the port registers, each clock and corner
foreach clock {clk ring_clk} {
  set sinks [::clock_arrival::sinks $clock]
  check [expr {[dict size $sinks] == 2}] "$clock has clock arrivals at [dict size $sinks] of 2 corners"
  dict for {corner pins} $sinks {
    set times {}
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      check [expr {$clock eq "ring_clk"}] "$clock $corner: no port registers"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    check [expr {$high - $low <= $port_skew_limit}] \
      [format "%s %s: %d port registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, at most %.0f" \
        $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] $port_skew_limit]
  }
}

# the macros' clock lead over the registers' mean arrival at the fast corner
set register_mean [mean_clock_arrival clk fast]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set clock_pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [string match -nocase clk [$mterm getName]]} {
      set clock_pin [$mterm getName]
    }
  }
  set arrival ""
  if {$clock_pin ne ""} {
    set pin [get_pins -quiet "[string map {\\ \\\\} $name]/$clock_pin"]
    if {[llength $pin]} {
      with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
      set head "(clk ^) r "
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        set arrival [expr {($early + $late) / 2}]
      }
    }
  }
  if {$arrival eq ""} {
    check 0 "$name: no clock arrival at its clock pin"
    continue
  }
  set lead [expr {$register_mean - $arrival}]
  check [expr {abs($lead - $macro_lead) <= $macro_tolerance}] \
    [format "%s: clock %.1f ps, lead %.1f ps over the registers' mean %.1f ps, aim %.0f +- %.0f" \
      $name $arrival $lead $register_mean $macro_lead $macro_tolerance]
}
check [expr {$macros == 17}] "$macros macros, 17 planned"

if {[llength $faults]} {
  puts "layout targets: [llength $faults] checks fail"
  exit 1
}
puts "layout targets: all checks pass"
