# Clock tree, then repair behind it at both corners

set input_db $::env(FLOW_DIR)/3_5_place_dp.odb
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# Keep-out strips behind placement

# The legalizer takes a partial blockage for a full one, so the strips along
# the macros' pin edges, which hold the global placement's density down
# there, stay empty to the end, and a buffer meant for one is moved to the
# nearest gap wide enough outside it (up to 37 um away in a full channel of
# the compact). Where PIN_KEEPOUT_RELEASE is set, the strips are taken off
# once the cells are placed, so that the macros' clock buffers and the repair
# behind the tree can use the room they kept.
if {$::env(PIN_KEEPOUT_RELEASE)} {
  set released 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
      incr released
    }
  }
  puts "pin keep-outs: $released partial blockages taken off behind placement"
}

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

proc macro_pin_slew {name pins} {
  set worst 0.0
  foreach iterm $pins {
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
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
proc hang_macro {name pins tap_net location {delay ""}} {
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
  set box [[[lindex $pins 0] getInst] getBBox]
  set offset [expr {round($::env(MACRO_CLOCK_BUFFER_OFFSET) * $dbu)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  set buffer_y $pin_y
  lassign $location x y
  set pin_side [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins $loads \
    -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock]
  set tap_side [insert_buffer -buffer_cell $::env(MACRO_CLOCK_DRIVER) \
    -load_pins [list "[$pin_side getName]/A"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_driver -net_name macro_clock_wire]
  set buffers [list [$block findInst [$pin_side getName]] [$block findInst [$tap_side getName]]]
  # A delay, given as cells joined by +, stands in front of the driver.
  set input "[$tap_side getName]/A"
  foreach cell [split $delay +] {
    set delay_cell [insert_buffer -buffer_cell $cell -load_pins [list $input] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock_delay -net_name macro_clock_delay]
    lappend buffers [$block findInst [$delay_cell getName]]
    set input "[$delay_cell getName]/A"
  }
  dict set macro_buffers $name $buffers
}

# The model above ranks the taps, and the timer decides among them. For each
# macro the nearest-aimed taps are tried in turn, each with the branch's
# pin-side buffer in several sizes, and the pair whose measured arrival lies
# nearest the aim is kept. A tap's arrival moves a little once a branch loads
# it, and the registers' mean with it, so a second round renews the aim and
# tries again only the macros that have drifted out of the tolerance.
proc ranked_taps {pin_x pin_y aim bias skip} {
  global taps reach dbu
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival points
    if {[lsearch -exact $skip $net] >= 0} continue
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
    set predicted [expr {$arrival + $bias + $::env(MACRO_CLOCK_BUFFER_DELAY) \
      + $::env(MACRO_CLOCK_WIRE_DELAY) * $distance / $dbu}]
    lappend ranked [list [expr {abs($predicted - $aim)}] $net $nearest $arrival [expr {$distance / $dbu}] $predicted]
  }
  if {![llength $ranked]} {
    error "no clk tree net lies within $::env(MACRO_CLOCK_REACH) um of a macro clock pin"
  }
  return [lsort -real -index 0 $ranked]
}

proc set_pin_buffer {name cell} {
  global macro_buffers
  set buffer [lindex [dict get $macro_buffers $name] 0]
  if {[[$buffer getMaster] getName] ne $cell} {
    replace_cell [get_cells [$buffer getName]] $cell
  }
}

proc set_driver {name cell} {
  global macro_buffers
  set buffer [lindex [dict get $macro_buffers $name] 1]
  if {[[$buffer getMaster] getName] ne $cell} {
    replace_cell [get_cells [$buffer getName]] $cell
  }
}

proc tune_macro {name pins aim} {
  global macro_buffers
  lassign [iterm_location [lindex $pins 0]] pin_x pin_y
  set best ""
  set slowest ""
  # Each timed tap corrects the model for this macro's pins and wire: the
  # next tap is ranked with the measured bias of the first buffer size.
  set bias 0.0
  set tried {}
  for {set try 0} {$try < $::env(MACRO_CLOCK_TAP_TRIES)} {incr try} {
    lassign [lindex [ranked_taps $pin_x $pin_y $aim $bias $tried] 0] \
      predicted_error tap location tap_arrival distance predicted
    if {$tap eq ""} break
    lappend tried $tap
    hang_macro $name $pins $tap $location
    detailed_placement
    # Each delay in front of the driver (none first), each size of the
    # tap-side driver, which drives the long wire, and each size of the
    # pin-side buffer are tried in turn.
    foreach delay [concat [list {}] $::env(MACRO_CLOCK_DELAYS)] {
      if {$delay ne ""} {
        hang_macro $name $pins $tap $location $delay
        detailed_placement
      }
      foreach driver $::env(MACRO_CLOCK_DRIVER_SIZES) {
        set_driver $name $driver
        foreach cell $::env(MACRO_CLOCK_BUFFER_SIZES) {
          set_pin_buffer $name $cell
          estimate_parasitics -placement
          set arrival [macro_pin_arrival $name $pins]
          set error [expr {$arrival - $aim}]
          if {$delay eq "" && $driver eq [lindex $::env(MACRO_CLOCK_DRIVER_SIZES) 0]
              && $cell eq [lindex $::env(MACRO_CLOCK_BUFFER_SIZES) 0]} {
            set bias [expr {$bias + $arrival - $predicted}]
          }
          set slew [macro_pin_slew $name $pins]
          if {[llength $::env(MACRO_CLOCK_DRIVER_SIZES)] > 1} {
            set sizes "$driver, $cell"
          } else {
            set sizes $cell
          }
          if {$delay ne ""} {
            set sizes "$delay, $sizes"
          }
          puts [format "macro clock try: %s tap %s at %.1f ps, %.0f um, %s: %+.1f ps, slew %.1f ps" \
            $name [$tap getName] $tap_arrival $distance $sizes $error $slew]

          # Where a limit is set, the long wire from the tap's driver counts too:
          # at the pin-side buffer's input its slew is taken as the branch's.
          if {$::env(MACRO_CLOCK_WIRE_MAX_SLEW) ne ""} {
            set pin_side [lindex [dict get $macro_buffers $name] 0]
            set wire_slew [get_property [get_pins "[$pin_side getName]/A"] slew_max]
            if {$wire_slew > $::env(MACRO_CLOCK_WIRE_MAX_SLEW)} {
              puts [format "macro clock try: %s wire slew %.1f ps, over %s ps" \
                $name $wire_slew $::env(MACRO_CLOCK_WIRE_MAX_SLEW)]
              set slew [expr {max($slew, $::env(MACRO_CLOCK_MAX_SLEW) + $wire_slew - $::env(MACRO_CLOCK_WIRE_MAX_SLEW))}]
            }
          }
          # Where a limit is set on the tap net, its slew at the driver's input
          # counts too: drivers of several branches load one tree net.
          if {$::env(MACRO_CLOCK_TAP_MAX_SLEW) ne ""} {
            set tap_side [lindex [dict get $macro_buffers $name] 1]
            set tap_slew [get_property [get_pins "[$tap_side getName]/A"] slew_max]
            if {$tap_slew > $::env(MACRO_CLOCK_TAP_MAX_SLEW)} {
              puts [format "macro clock try: %s tap slew %.1f ps, over %s ps" \
                $name $tap_slew $::env(MACRO_CLOCK_TAP_MAX_SLEW)]
              set slew [expr {max($slew, $::env(MACRO_CLOCK_MAX_SLEW) + $tap_slew - $::env(MACRO_CLOCK_TAP_MAX_SLEW))}]
            }
          }
          if {$slowest eq "" || $slew < [lindex $slowest 0]} {
            set slowest [list $slew $error $tap $location $cell $driver $delay]
          }
          if {$slew > $::env(MACRO_CLOCK_MAX_SLEW)} continue
          if {$best eq "" || abs($error) < abs([lindex $best 0])} {
            set best [list $error $tap $location $cell $driver $delay]
          }
          if {abs($error) <= $::env(MACRO_CLOCK_SETTLE)} break
        }
        if {$best ne "" && abs([lindex $best 0]) <= $::env(MACRO_CLOCK_SETTLE)} break
      }
      if {$best ne "" && abs([lindex $best 0]) <= $::env(MACRO_CLOCK_SETTLE)} break
    }
    if {$best ne "" && abs([lindex $best 0]) <= $::env(MACRO_CLOCK_SETTLE)} break
  }

  # With no branch inside the slew limit, the one with the least slew is kept.
  if {$best eq ""} {
    set best [lrange $slowest 1 end]
    puts [format "macro clock: %s has no branch within %s ps of slew, least %.1f ps" \
      $name $::env(MACRO_CLOCK_MAX_SLEW) [lindex $slowest 0]]
  }
  lassign $best error tap location cell driver delay
  hang_macro $name $pins $tap $location $delay
  set_driver $name $driver
  set_pin_buffer $name $cell
  detailed_placement
  estimate_parasitics -placement
  return [expr {[macro_pin_arrival $name $pins] - $aim}]
}

dict for {name pins} $macro_clock_pins {
  set error [tune_macro $name $pins $target]
  puts [format "macro clock: %s %+.1f ps from the aim" $name $error]
}
# A retuned branch moves the registers' mean and loads its tap, so the round
# repeats, up to MACRO_CLOCK_ROUNDS times, while some macro has drifted.
for {set round 1} {$round <= $::env(MACRO_CLOCK_ROUNDS)} {incr round} {
  set register_mean [mean_clock_arrival clk fast]
  set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]
  set drifted 0
  dict for {name pins} $macro_clock_pins {
    set error [expr {[macro_pin_arrival $name $pins] - $target}]
    if {abs($error) > $::env(MACRO_CLOCK_TOLERANCE)} {
      incr drifted
      set error [tune_macro $name $pins $target]
      puts [format "macro clock: %s tuned again, %+.1f ps from the aim" $name $error]
    }
  }
  if {!$drifted} break
}

# The repair below must not resize or move the branches just timed.
foreach buffers [dict values $macro_buffers] {
  foreach buffer $buffers {
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
}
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
