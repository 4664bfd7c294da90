# Floorplan and scan targets against a database of the flow and its settings

set input_db $::env(CHECK_DB)
source $::env(FLOW_SCRIPTS)/load.tcl
if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
set passed {}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc check {ok text} {
  global faults passed
  if {$ok} {
    lappend passed $text
  } else {
    lappend faults $text
  }
}

# targets
# A revision in the base's outline holds utilization under a ceiling instead.
# The base grew from 52.0% at the floorplan to 59.9% routed, and routed with
# no overflow, so 54% keeps a revision that grows alike within 2 points of it.
set utilization_target 52.0
set utilization_tolerance 0.5
set utilization_ceiling 54.0
set base_def $::env(FLOORPLAN_BASE_DEF)
set aspect_target 2.0
set aspect_tolerance 0.02
set row_pair 0.54

# The compact derivative departs from the 52% start on purpose: its die keeps
# within 30,000 um2 at a ratio of 1.9 to 2.0, and utilization at the
# floorplan has a ceiling of 60% instead.
set compact [expr {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) eq "compact"}]
if {$compact} {
  set die_area_max 30000.0
  set aspect_range {1.9 2.0}
  set utilization_ceiling 60.0
}
set least_channel 10.0
set flush_tolerance 0.05
set clock_chains {clk {0 14} ring_clk {15 15}}
set pin_sides {
  west  {M4 M6} {l2_*}
  east  {M4 M6} {ace_* rcl_*}
  south {M5 M7} {ring_* scan_* clk rst_n ring_rst_n test_mode}
}
set middle_buses {l2_wr_data* l2_st_data* ace_wdata*}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# settings of the flow
if {$compact} {
  set setting_aspect [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
  check [expr {$setting_aspect >= [lindex $aspect_range 0] - 1e-3 && $setting_aspect <= [lindex $aspect_range 1] + 1e-3}] \
    [format "setting CORE_ASPECT_RATIO is %s, for a width %.3f times the height, range %s to %s" \
      $::env(CORE_ASPECT_RATIO) $setting_aspect {*}$aspect_range]
} else {
  check [expr {$::env(CORE_UTILIZATION) == $utilization_target}] \
    "setting CORE_UTILIZATION is $::env(CORE_UTILIZATION)%, target $utilization_target%"
  check [expr {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $aspect_target) < 1e-6}] \
    "setting CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), for a width $aspect_target times the height"
}
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal routing tops out at $::env(MAX_ROUTING_LAYER), target M7"
check [expr {[regexp {^M[1-7]$} $::env(MIN_ROUTING_LAYER)] && [regexp {^M[1-7]$} $::env(MIN_CLOCK_ROUTING_LAYER)]}] \
  "signal and clock routing start at $::env(MIN_ROUTING_LAYER) and $::env(MIN_CLOCK_ROUTING_LAYER), within M1 to M7"
check [expr {$::env(PDN_PIN_LAYER) eq "M9"}] "supply pins on $::env(PDN_PIN_LAYER), target M9"

# outline
set aspect [expr {$width / $height}]
if {$compact} {
  check [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "outline %.2f x %.2f um, width over height %.4f, range %s to %s" $width $height $aspect {*}$aspect_range]
  check [expr {$width * $height <= $die_area_max}] \
    [format "die area %.1f um2, limit %.0f um2" [expr {$width * $height}] $die_area_max]
} else {
  check [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "outline %.2f x %.2f um, width over height %.3f, target %.1f" $width $height $aspect $aspect_target]
}
set pairs [expr {$height / $row_pair}]
check [expr {abs($pairs - round($pairs)) < 1e-6}] \
  [format "die height %.3f um, %.3f row pairs of %.2f um" $height $pairs $row_pair]

# macros: upright, flush with the north or south edge, pins facing a channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
check [expr {[llength $macros] == 17}] "[llength $macros] macros, 17 planned"
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set name [$inst getName]
  set orient [$inst getOrient]
  check [expr {$orient in {R0 MY}}] "macro $name stands $orient, upright is R0 or MY"
  set north [expr {abs($y1 - $height) <= $flush_tolerance}]
  set south [expr {abs($y0) <= $flush_tolerance}]
  check [expr {$north || $south}] [format "macro %s spans y %.3f to %.3f, flush with an edge" $name $y0 $y1]
  if {$orient eq "R0"} {
    set front [list [expr {$x0 - $least_channel}] $y0 $x0 $y1]
  } else {
    set front [list $x1 $y0 [expr {$x1 + $least_channel}] $y1]
  }
  lassign $front fx0 fy0 fx1 fy1
  set clear [expr {$fx0 >= 0 && $fx1 <= $width}]
  foreach other $macros {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$other_inst eq $inst} continue
    if {$ox0 < $fx1 && $ox1 > $fx0 && $oy0 < $fy1 && $oy1 > $fy0} {
      set clear 0
    }
  }
  check $clear "macro $name has $least_channel um clear in front of its pins"
}

# keep-outs: no row within the halo of a macro, and a partial blockage in
# front of every pin edge
set halo [expr {$::env(MACRO_HALO) - 0.001}]
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [um [$box xMin]]
  set ry0 [um [$box yMin]]
  set rx1 [um [$box xMax]]
  set ry1 [um [$box yMax]]
  foreach macro $macros {
    lassign $macro inst x0 y0 x1 y1
    if {$rx0 < $x1 + $halo && $rx1 > $x0 - $halo && $ry0 < $y1 + $halo && $ry1 > $y0 - $halo} {
      incr rows_in_halo
    }
  }
}
check [expr {$rows_in_halo == 0}] "$rows_in_halo rows reach into a macro halo of $::env(MACRO_HALO) um"
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr strips
  }
}
check [expr {$strips >= [llength $macros]}] "$strips partial blockages for the room at [llength $macros] macros' pins"

# pins: side, layer, and the data buses in the middle of their edge
proc edge_of {x y} {
  global width height
  set distances [list [list west $x] [list east [expr {$width - $x}]] \
    [list south $y] [list north [expr {$height - $y}]]]
  lassign [lindex [lsort -real -index 1 $distances] 0] edge distance
  return [expr {$distance <= 0.5 ? $edge : "inside"}]
}
set wrong_pins 0
set off_middle 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {side layers patterns} $pin_sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected [list $side $layers]
      }
    }
  }
  set bpins [$bterm getBPins]
  if {$expected eq "" || [llength $bpins] == 0} {
    incr wrong_pins
    lappend faults "pin $name has no planned side or no shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side [edge_of $x $y]
  set layer [[$box getTechLayer] getName]
  lassign $expected want_side want_layers
  if {$side ne $want_side || $layer ni $want_layers} {
    incr wrong_pins
    if {$wrong_pins <= 10} {
      lappend faults "pin $name is on the $side edge on $layer, planned $want_side on $want_layers"
    }
  }
  foreach pattern $middle_buses {
    if {[string match $pattern $name] && ($y < 0.2 * $height || $y > 0.8 * $height)} {
      incr off_middle
    }
  }
}
check [expr {$wrong_pins == 0}] "$wrong_pins signal pins off their planned side or layer"
check [expr {$off_middle == 0}] "$off_middle data-bus pins outside the middle of their edge"

# supplies: pins on M9 alone, and no special wire on a signal net
set supply_pin_layers {}
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
check [expr {$supply_pin_layers eq "M9"}] "supply pins on [join $supply_pin_layers {, }], target M9 alone"
set signal_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    incr signal_top
  }
}
check [expr {$signal_top == 0}] "$signal_top signal nets with special wires, which belong to the supplies"

# Outline, macro places, pins and power grid of the base, where the revision
# takes them over
if {$base_def ne ""} {
  source $::env(FLOW_SCRIPTS)/def_sections.tcl
  set base [read_def_sections $base_def]
  set units [dict get $base units]
  if {$units != $dbu} {
    error "$base_def has $units units a micron, the database $dbu"
  }
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  check [expr {$outline eq [dict get $base die]}] \
    "die ($outline) against the base's ([dict get $base die])"

  set moved_macros {}
  dict for {def_name place} [dict get $base macros] {
    set inst [$block findInst $def_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $def_name]]
    }
    if {$inst eq "NULL"} {
      lappend moved_macros "$def_name missing"
      continue
    }
    lassign [$inst getLocation] x y
    set orientation [dict get {R0 N MY FN R180 S MX FS} [$inst getOrient]]
    if {[list $x $y $orientation] ne $place} {
      lappend moved_macros "$def_name at $x $y $orientation, base $place"
    }
  }
  check [expr {[dict size [dict get $base macros]] == 17 && ![llength $moved_macros]}] \
    "[llength $moved_macros] of [dict size [dict get $base macros]] macros off the base's places[expr {[llength $moved_macros] ? ": [lindex $moved_macros 0]" : ""}]"

  set moved_pins {}
  dict for {name pin} [dict get $base pins] {
    lassign $pin layer_name x0 y0 x1 y1 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {\\ {}} $name]]
    }
    set shapes {}
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wanted [list [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]
    if {$shapes ne $wanted} {
      lappend moved_pins $name
    }
  }
  check [expr {[dict size [dict get $base pins]] > 0 && ![llength $moved_pins]}] \
    "[llength $moved_pins] of [dict size [dict get $base pins]] signal pins differ from the base's shapes[expr {[llength $moved_pins] ? ": [join [lrange $moved_pins 0 4] {, }]" : ""}]"

  set grid_def [file join $::env(FLOW_DIR) check_floorplan_grid.def]
  write_def $grid_def
  set handle [open $grid_def r]
  set grid [def_section [read $handle] SPECIALNETS]
  close $handle
  file delete $grid_def
  set handle [open $base_def r]
  set base_grid [def_section [read $handle] SPECIALNETS]
  close $handle
  check [expr {[string length $base_grid] > 0 && $grid eq $base_grid}] \
    "power grid: special wiring [expr {$grid eq $base_grid ? "equals" : "differs from"}] the base's ([llength [split $base_grid \n]] lines)"
}

# The floorplan stage is the power-grid database, with scan flops and taps
# but before placement adds buffers.
if {$stage eq "floorplan"} {
  # utilization at the floorplan, on the scan-swapped netlist
  set cell_area 0.0
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
        [$inst findITerm SI] eq "NULL"} {
      incr plain_flops
    }
  }
  set utilization [expr {100 * $cell_area / ($width * $height)}]
  if {$compact} {
    check [expr {$utilization <= $utilization_ceiling}] \
      [format "utilization at the floorplan %.2f%%, ceiling %.0f%%" $utilization $utilization_ceiling]
  } elseif {$base_def eq ""} {
    check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "utilization at the floorplan %.2f%%, target %.0f%% within %.1f" \
        $utilization $utilization_target $utilization_tolerance]
  } else {
    check [expr {$utilization <= $utilization_ceiling}] \
      [format "utilization at the floorplan %.2f%% in the base's outline, ceiling %.0f%%" \
        $utilization $utilization_ceiling]
  }
  check [expr {$plain_flops == 0}] "$plain_flops flops without scan at the floorplan"
}

if {$stage eq "placed"} {
  # chains from scan_in to scan_out, through buffers that repair put in
  proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          foreach pin {CLK A} {
            if {[$driver findITerm $pin] ne "NULL"} {
              set next [[$driver findITerm $pin] getNet]
              break
            }
          }
        }
      }
      set net $next
    }
    return ""
  }

  # the next scan input or the chain's port behind a net, through the
  # buffers and inverters that repair put in
  proc next_in_chain {net port_name} {
    set queue [list $net]
    set seen 0
    while {[llength $queue] > 0 && $seen < 256} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      incr seen
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
          return [list port]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        }
      }
    }
    return [list end]
  }

  set stitched [dict create]
  set lengths [dict create]
  foreach {clock range} $clock_chains {
    lassign $range first last
    for {set chain $first} {$chain <= $last} {incr chain} {
      set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
      set scan_out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
      set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
      set length 0
      set state broken
      set wrong_clock 0
      while {$net ne "NULL"} {
        set step [next_in_chain $net $scan_out_name]
        if {[lindex $step 0] eq "port"} {
          set state whole
          break
        }
        if {[lindex $step 0] ne "flop"} break
        set inst [lindex $step 1]
        if {[dict exists $stitched [$inst getName]]} break
        dict set stitched [$inst getName] $chain
        if {[clock_of $inst] ne $clock} {
          incr wrong_clock
        }
        incr length
        set net [[$inst findITerm QN] getNet]
      }
      check [expr {$state eq "whole"}] "chain $chain runs from scan_in to scan_out ($length flops)"
      check [expr {$wrong_clock == 0}] "chain $chain holds $wrong_clock flops not on $clock"
      dict set lengths $chain $length
    }
  }

  # Spare flops stay off the chains by design
  set all_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr all_flops
    }
  }
  check [expr {[dict size $stitched] == $all_flops}] "[dict size $stitched] of $all_flops scan flops on a chain, $spare_flops spare flops off them"
  set clk_lengths {}
  for {set chain 0} {$chain <= 14} {incr chain} {
    lappend clk_lengths [dict get $lengths $chain]
  }
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  check [expr {$spread <= 1}] "chains 0 to 14 differ by $spread flops, at most 1 allowed ([join $clk_lengths { }])"
}

foreach text $passed {
  puts "pass: $text"
}
foreach text $faults {
  puts "FAIL: $text"
}
if {[llength $faults] > 0} {
  error "$stage: [llength $faults] of [expr {[llength $faults] + [llength $passed]}] checks fail"
}
puts "$stage: all [llength $passed] checks pass"
