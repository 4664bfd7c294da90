# Clock tree, then repair behind it at both corners

set input_db $::env(FLOW_DIR)/3_5_place_dp.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Macro clock pins off the tree

# The tree builder would put the SRAMs on a macro tree of their own, which
# lands far from the registers. Their clock pins are taken off before the
# tree and hung on an early branch of the register tree after it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend macro_clock_pins [$inst getName] $iterm
    $iterm disconnect
  }
}

# Register trees

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  {*}$::env(CTS_TOOL_OPTIONS) -apply_ndr none

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Nets of the clk tree, level by level from the port
set clock_port_net [[$block findBTerm clk] getNet]
set tree_cells [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)]
set levels [list [list $clock_port_net]]
while {[llength [lindex $levels end]] > 0} {
  set next {}
  foreach net [lindex $levels end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $tree_cells [[$inst getMaster] getName]] < 0} continue
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  lappend levels $next
}
set levels [lrange $levels 0 end-1]
puts "clk tree: [llength $levels] levels of buffered nets"

# Macro branch

# Each macro gets buffers of its own, fed from the tree net whose arrival
# lets the clock pins lead the registers' mean by MACRO_CLOCK_LEAD at the fast
# corner. The lead covers most of the macros' 50 ps hold, and the larger lead
# at the slow corner is spent on setup into the macros, which has room. The
# estimate of the buffers and their wire is corrected once by measuring.
set register_mean [mean_clock_arrival clk fast]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]

set taps {}
foreach level [lrange $levels 1 end] {
  foreach net $level {
    set driver [net_driver $net]
    set arrival [clock_arrival "[[$driver getInst] getName]/Y" fast]
    if {$arrival eq ""} continue
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [iterm_location $iterm]
    }
    lappend taps [list $net $arrival $points]
  }
}

# The tap net nearest the aimed arrival, with the point where the buffer goes
proc choose_tap {pin_x pin_y aim} {
  global taps reach dbu
  set best ""
  foreach tap $taps {
    lassign $tap net arrival points
    set distance ""
    foreach point $points {
      lassign $point x y
      set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
        set nearest $point
      }
    }
    if {$distance > $reach} continue
    set predicted [expr {$arrival + $::env(MACRO_CLOCK_BUFFER_DELAY) \
      + $::env(MACRO_CLOCK_WIRE_DELAY) * $distance / $dbu}]
    set cost [expr {abs($predicted - $aim)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $nearest $predicted]
    }
  }
  if {$best eq ""} {
    error "no clk tree net lies within $::env(MACRO_CLOCK_REACH) um of a macro clock pin"
  }
  return [lrange $best 1 end]
}

proc macro_pin_arrival {name pins} {
  set latest ""
  foreach iterm $pins {
    set arrival [clock_arrival "$name/[[$iterm getMTerm] getName]" fast]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}

# Hangs a macro's clock pins on a buffer beside them, and that on a second
# buffer at the tap, which drives the long wire between the two. The pins
# take 25 fF each, too much for the end of a long wire. An earlier pair is
# taken off first.
set macro_buffers {}
proc hang_macro {name pins tap_net location} {
  global block dbu macro_buffers
  if {[dict exists $macro_buffers $name]} {
    foreach buffer [dict get $macro_buffers $name] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  set loads {}
  foreach iterm $pins {
    $iterm connect $tap_net
    lappend loads "$name/[[$iterm getMTerm] getName]"
  }
  lassign [iterm_location [lindex $pins 0]] pin_x pin_y
  set pin_side [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $loads \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock]
  lassign $location x y
  set tap_side [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) \
    -load_pins [list "[$pin_side getName]/A"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_driver -net_name macro_clock_wire]
  dict set macro_buffers $name [list [$block findInst [$pin_side getName]] [$block findInst [$tap_side getName]]]
}

set predictions {}
dict for {name pins} $macro_clock_pins {
  lassign [iterm_location [lindex $pins 0]] pin_x pin_y
  lassign [choose_tap $pin_x $pin_y $target] tap location predicted
  hang_macro $name $pins $tap $location
  dict set predictions $name $predicted
}
estimate_parasitics -placement
dict for {name pins} $macro_clock_pins {
  set arrival [macro_pin_arrival $name $pins]
  if {abs($arrival - $target) > $::env(MACRO_CLOCK_TOLERANCE)} {
    set model_error [expr {$arrival - [dict get $predictions $name]}]
    lassign [iterm_location [lindex $pins 0]] pin_x pin_y
    lassign [choose_tap $pin_x $pin_y [expr {$target - $model_error}]] tap location
    hang_macro $name $pins $tap $location
  }
}

# Trunk

# The nets from the port to the middle of the die and the first branches
# keep double spacing. They keep the least width, since the kit's width
# table has no double width, and its next width (five times the least) left
# a spacing marker to the grid's vias on M7.
create_ndr -name clock_trunk -spacing $::env(CTS_TRUNK_SPACING)
set trunk_nets 0
foreach level [lrange $levels 0 [expr {$::env(CTS_TRUNK_LEVELS) - 1}]] {
  foreach net $level {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clk trunk: $trunk_nets nets with double spacing"

detailed_placement
estimate_parasitics -placement

file mkdir $::env(FLOW_DIR)/reports
set report [open $::env(FLOW_DIR)/reports/macro_clocks.txt w]
puts $report [format "register mean arrival at the fast corner %.1f ps, target lead %.1f ps" \
  $register_mean $::env(MACRO_CLOCK_LEAD)]
dict for {name pins} $macro_clock_pins {
  set arrival [macro_pin_arrival $name $pins]
  set slew [get_property [get_pins "$name/[[[lindex $pins 0] getMTerm] getName]"] slew_max]
  puts $report [format "%-48s arrival %6.1f ps, lead %6.1f ps, slew %5.1f ps" \
    $name $arrival [expr {$register_mean - $arrival}] $slew]
}
close $report

# Repair behind the tree

# Setup repair and the legalizing of hold cells leave slew violations behind,
# so the limits are repaired after each.
repair_design_all
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_design_all
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_design_all
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
