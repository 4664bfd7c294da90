# Second stepping: timing ECO on the signed-off base

# Clock tree, macros, pins and grid stay as they are. Drivers of slow data
# nets are sized up, hold buffers go in front of the endpoint's own pin, and
# only new and resized cells move. Their nets are routed again from the
# global routes, the rest keeps its wires.

set input_db $::env(FLOW_DIR)/6_1_eco.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(FLOW_DIR)/7_stepping.spef

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_slack {corner kind} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} {
      return [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]
    }
  }
  error "no scene $corner"
}

read_extraction $spef
report_stage 7_stepping_before

# Setup ends at SS before any change, for the rule that none may be added
set setup_failing_before {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  lappend setup_failing_before [get_full_name [$path_end endpoint]]
}
puts "stepping: [llength $setup_failing_before] setup ends fail at SS before the change"

# Frozen cells
# The clock network and the macros' branches are kept out of reach of every
# repair below, and the registers out of reach of the repair of slew.
set registers {}
foreach port {clk ring_clk} {
  set_dont_touch [get_nets [[[$block findBTerm $port] getNet] getName]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match macro_clock* $name]
      || [string match ICG* [$master getName]]} {
    set_dont_touch [get_cells $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  } elseif {[$master isSequential]} {
    lappend registers $name
  }
}
set registers [get_cells $registers]

remove_fillers
set changes [open $::env(FLOW_DIR)/reports/7_stepping_changes.txt w]
set base_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr base_cells
  }
}

for {set pass 1} {$pass <= $::env(STEPPING_PASSES)} {incr pass} {
  puts "stepping: pass $pass"

  # Cells as they stand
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

  global_route -start_incremental

  # Slew at the driver
  # The margin leaves room for the new wires, which are extracted only after
  # routing.
  set_dont_touch $registers
  repair_design_all -slew_margin $::env(STEPPING_SLEW_MARGIN)
  unset_dont_touch $registers

  # Hold at the endpoint's own pin
  # Each end under the margin at either corner gets one buffer in front of
  # that pin alone, placed at the pin, so that the legalizer puts it beside
  # a register or, for a macro, in the keep-out strip at the pin edge. An end
  # whose setup slack at SS could not take the buffer is left out and
  # reported.
  set hold_ends [dict create]
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $::env(STEPPING_HOLD_MARGIN) \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [$path_end endpoint]
      if {[$pin is_top_level_port]} continue
      set name [get_full_name $pin]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $hold_ends $name] || $slack < [dict get $hold_ends $name]} {
        dict set hold_ends $name $slack
      }
    }
  }
  set hold_added 0
  dict for {pin_name hold_slack} $hold_ends {
    set setup_ends [find_timing_paths -path_delay max -scenes slow -to [get_pins $pin_name] -endpoint_path_count 1]
    set setup_slack [expr {[llength $setup_ends] ? [[lindex $setup_ends 0] slack] * 1e12 : 1e6}]
    if {$setup_slack < $::env(STEPPING_HOLD_SETUP_ROOM)} {
      puts [format "stepping: %s left, hold %.1f ps, setup %.1f ps" $pin_name $hold_slack $setup_slack]
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
    insert_buffer -buffer_cell $::env(STEPPING_HOLD_BUFFER) -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_stepping -net_name hold_stepping_net
    puts $changes [format "pass %d: hold buffer at %s, hold %.1f ps, setup %.1f ps" $pass $pin_name $hold_slack $setup_slack]
    incr hold_added
  }
  puts "stepping: $hold_added hold buffers added"

  # Repair of setup is a fallback only, since it would reach far beyond the
  # cells that the new margins need
  if {[worst_slack slow max] < 0} {
    repair_timing -setup -setup_margin 0
  }

  # Only new and resized cells move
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
  set resized 0
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_master old_location
      if {$old_master eq [$master getName] && $old_location eq [$inst getLocation]} continue
      if {$old_master ne [$master getName]} {
        incr resized
      }
      if {$old_location ne [$inst getLocation]} {
        incr moved
      }
      puts $changes "pass $pass: $name $old_master $old_location -> [$master getName] [$inst getLocation]"
    } else {
      incr added
      puts $changes "pass $pass: $name added, [$master getName] [$inst getLocation]"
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
    puts $changes "pass $pass: $name removed"
    foreach net_name [lindex $entry 2] {
      dict set touched $net_name 1
    }
  }
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "stepping: %d cells added, %d resized, %d moved, %d removed, %d nets routed again (%.2f%% of the base cells moved)" \
    $added $resized $moved $removed [dict size $touched] [expr {100.0 * $moved / $base_cells}]]

  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/reports/7_stepping_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

  # The pass is done once the extracted wires meet every limit and hold
  read_extraction $spef
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  set hold_worst [expr {min([worst_slack fast min], [worst_slack slow min])}]
  puts [format "stepping: pass %d leaves %d slew and %d capacitance violations, worst hold %.1f ps" \
    $pass $slew_count $cap_count $hold_worst]
  if {$slew_count == 0 && $cap_count == 0 && $hold_worst >= $::env(STEPPING_HOLD_MARGIN)} break
}
close $changes

# New setup failures at SS, which the stepping must not add
set setup_failing_new {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [$path_end endpoint]]
  if {$name ni $setup_failing_before} {
    lappend setup_failing_new $name
  }
}
puts "stepping: [llength $setup_failing_new] new setup ends fail at SS"

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

set stepping $::env(FLOW_DIR)/7_stepping
save_stage 7_stepping
write_def $stepping.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stepping.v
read_extraction $spef
report_stage 7_stepping
