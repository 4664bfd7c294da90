# Timing ECO on the routed database

# Clock tree, macros, pins and grid stay as they are. Repair sizes or adds
# cells, and only those it touches move. Their nets are routed again from
# the global routes, the rest keeps its wires.

set input_db $::env(FLOW_DIR)/6_final.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(FLOW_DIR)/6_1_eco.spef

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

read_extraction $spef
report_stage 6_1_eco_before

# Markers in a detailed router's report; a report that can't be read counts
# as failed routing
proc drc_markers {report} {
  if {![file readable $report]} {
    error "eco: no detailed routing report $report"
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $markers
}

# A leaf already at the largest size whose far sinks still see too slow an
# edge is split along its longer side. The new half gets a copy of the leaf
# buffer on the same parent net, at its sinks' centre, so that those sinks
# keep the leaf's level of the tree. With ECO_SPLIT_CLOCK_BRANCHES a buffer
# that drives two or more other tree buffers is split in the same way.
set split_nets {}
proc split_clock_leaf {leaf worst} {
  global block split_nets
  set net [[$leaf findITerm Y] getNet]
  set sinks {}
  set fewest 4
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkbuf* [[$iterm getInst] getName]]} {
      if {!$::env(ECO_SPLIT_CLOCK_BRANCHES)} return
      set fewest 2
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < $fewest} return
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  lassign [[$leaf findITerm Y] getAvgXY] found driver_x driver_y
  set driver [expr {$axis == 1 ? $driver_x : $driver_y}]
  set median [lindex [lsort -integer [lmap sink $sinks {lindex $sink $axis}]] [expr {[llength $sinks] / 2}]]
  set far [expr {$driver <= $median}]
  set moved {}
  foreach sink $sinks {
    if {([lindex $sink $axis] >= $median) == $far} {
      lappend moved $sink
    }
  }
  set parent [[$leaf findITerm A] getNet]
  $parent setDoNotTouch 0
  $net setDoNotTouch 0
  set name [$leaf getName]_split
  for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} {
    set name [$leaf getName]_split$copy
  }
  set clone [odb::dbInst_create $block [$leaf getMaster] $name]
  set split [odb::dbNet_create $block [$net getName]_[string range $name [string length [$leaf getName]_] end]]
  $split setSigType CLOCK
  set cx 0
  set cy 0
  foreach sink $moved {
    lassign $sink iterm x y
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $split
    incr cx $x
    incr cy $y
  }
  $clone setLocation [expr {$cx / [llength $moved]}] [expr {$cy / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect $parent
  [$clone findITerm Y] connect $split
  lappend split_nets [$parent getName] [$net getName] [$split getName]
  puts [format "eco: %s split, %d of %d sinks to %s for %.1f ps at its loads" [$leaf getName] \
    [llength $moved] [llength $sinks] $name $worst]
}

# A net over the slew limit whose route runs far beyond its pins' span has
# been pushed around a macro by full tracks above it. Buffers on it would
# only start new routes that take the same detour, so its driver goes to a
# cell of its kind with four times the drive (the largest where there is
# none), and repair leaves the net alone. A driver already at its largest
# size is left to repair.
set detour_nets {}
proc size_detour_drivers {} {
  global block detour_nets
  set violators ""
  with_output_to_variable violators {report_check_types -max_slew -violators}
  set sized 0
  foreach line [split $violators "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex $line 0]
    set split [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"
        || [lsearch -exact $detour_nets [$net getName]] >= 0} continue
    set xs {}
    set ys {}
    set driver NULL
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    if {$length < 1.5 * $span + 20} continue
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind]} continue
    set vt [lindex [split $master _] end]
    regexp {x([0-9]+)} $master -> current
    set target [expr {max(4 * $current, 8)}]
    set buffer [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
    set sizes {}
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {[regexp "^${kind}x(\[0-9\]+)(p\[0-9\]+)?f?_ASAP7_75t_$vt\$" $name -> size]
          && [get_property $cell is_buffer] == $buffer} {
        lappend sizes [list $size $name]
      }
    }
    set sizes [lsort -integer -index 0 -unique $sizes]
    set chosen [lindex $sizes end 1]
    foreach entry $sizes {
      if {[lindex $entry 0] >= $target} {
        set chosen [lindex $entry 1]
        break
      }
    }
    if {$chosen eq "" || [lindex [lsearch -inline -index 1 $sizes $chosen] 0] <= $current} {
      set chosen $master
    }
    if {$chosen eq $master} continue
    lappend detour_nets [$net getName]
    set_dont_touch [get_nets [$net getName]]
    replace_cell [get_cells [$driver getName]] $chosen
    incr sized
    puts [format "eco: %s keeps a detour (%.1f um for %.1f um of pins), driver %s %s to %s" \
      [$net getName] $length $span [$driver getName] $master $chosen]
  }
  puts "eco: $sized drivers of detoured nets sized up"
}

# Slews on the new routes can differ from the estimate of the global routes,
# so the repair runs again on the extracted wires while limits are still
# broken, up to ECO_PASSES times.
remove_fillers
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  puts "eco: pass $pass"

  # Cells as they stand, and the clock network kept out of reach
  set before {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    dict set before [$inst getName] [list [$master getName] [$inst getLocation] $nets]
  }
  # Clock buffers whose loads see more than the clock slew aim are sized up a
  # step among the tree's own sizes. A larger buffer keeps its place or moves a
  # little, and its nets are routed again with the rest.
  set tree_sizes $::env(ECO_CLOCK_SIZES)
  set clock_resized 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set size [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
    if {$worst > $::env(ECO_CLOCK_SLEW) && $size >= 0 && $size < [llength $tree_sizes] - 1} {
      unset_dont_touch [get_cells [$inst getName]]
      replace_cell [get_cells [$inst getName]] [lindex $tree_sizes [expr {$size + 1}]]
      puts [format "eco: %s sized up to %s for %.1f ps at its loads" [$inst getName] \
        [lindex $tree_sizes [expr {$size + 1}]] $worst]
      incr clock_resized
    } elseif {$worst > $::env(ECO_CLOCK_SLEW) && $size == [llength $tree_sizes] - 1 && $::env(ECO_SPLIT_CLOCK_LEAVES)} {
      split_clock_leaf $inst $worst
    }
  }
  puts "eco: $clock_resized clock buffers sized up"
  if {$::env(ECO_SIZE_DETOURS)} {
    size_detour_drivers
  }


  foreach port {clk ring_clk} {
    set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match macro_clock* [$inst getName]]
        || [string match ICG* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
      }
    }
  }

  # Repair, with every cell but the new and resized ones locked in place
  global_route -start_incremental
  repair_design_all -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed, moved or went
  set touched {}
  set moved 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location
      if {$old_master eq [$master getName] && $old_location eq [$inst getLocation]} continue
      incr moved
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  set removed 0
  dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
  foreach net_name $split_nets {
    dict set touched $net_name 1
  }
  set split_nets {}

  # A net that still breaks the slew limit with its cells unchanged keeps a
  # detour of the first routes, around a crowded macro edge or channel, and
  # is routed again with the rest.
  set detoured 0
  set violators ""
  if {$::env(ECO_REROUTE_SLEW)} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
  }
  foreach line [split $violators "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin [lindex $line 0]
    set split [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] 1
    incr detoured
  }
  puts "eco: $detoured nets with slew violations routed again"
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "eco: %d cells added, %d resized or moved, %d removed, %d nets routed again (%.2f%% of the cells moved)" \
    $added $moved $removed [dict size $touched] [expr {100.0 * $moved / [dict size $before]}]]

  global_route -end_incremental
  set drc_report $::env(FLOW_DIR)/reports/6_1_eco_drc.rpt
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  # In a crowded layout the router can stop with a few markers left where the
  # count falls too slowly. A further call goes on from those wires, up to
  # ECO_ROUTE_RETRIES times.
  for {set retry 1} {$retry <= $::env(ECO_ROUTE_RETRIES)} {incr retry} {
    set markers [drc_markers $drc_report]
    if {$markers == 0} break
    puts "eco: pass $pass: detailed routing left $markers markers, routing again from these wires ($retry of $::env(ECO_ROUTE_RETRIES))"
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  }

  read_extraction $spef
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  puts "eco: pass $pass leaves $slew_count slew and $cap_count capacitance violations"
  if {$slew_count == 0 && $cap_count == 0} break
}

foreach net_name $detour_nets {
  unset_dont_touch [get_nets $net_name]
}
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set eco $::env(FLOW_DIR)/6_1_eco
save_stage 6_1_eco
write_def $eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $eco.v
read_extraction $spef
report_stage 6_1_eco
