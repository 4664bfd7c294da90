# Libraries at the slow and fast corners, database and constraints for the
# stages behind placement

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

read_db $input_db

# Scan enable stays free, as in placement. Behind the tree the port budgets
# count from the registers' mean clock arrival, which the constraints find
# once clock_tree_built is set.
set ::scan_controls_free 1
set ::clock_tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
proc read_constraints {} {
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
}

# Output budgets from the reference arrival
# The layout tool times the reference pin of an output delay like a capture
# clock, early and derated at setup and late at hold, and credits no common
# path against an input delay on the same pin. Sign-off takes the launch's own
# arrival there, late at setup and early at hold. With OUTPUT_DELAY_FROM_ARRIVAL
# set, such a delay counts from the clock edge instead, less the pin's latest
# arrival over the corners at setup and its earliest at hold. These are the
# slow corner's setup and the fast corner's hold, where sign-off's checks on
# the ports bind, and the fast setup and slow hold of these ports read too much
# slack. The values are numbers, so they are counted again whenever parasitics
# are read or estimated, and set only where they moved.
if {[info exists ::env(OUTPUT_DELAY_FROM_ARRIVAL)] && $::env(OUTPUT_DELAY_FROM_ARRIVAL)} {
  set ::output_budgets {}
  rename set_output_delay set_output_delay_at_pin

  proc set_output_delay {args} {
    set at [lsearch -exact $args -reference_pin]
    if {$at < 0} {
      return [set_output_delay_at_pin {*}$args]
    }
    set words [lreplace $args $at $at+1]
    set options [lrange $words 0 end-2]
    set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set key [list [lsearch -all -inline -not -regexp $options {^-(max|min)$}] $side [lindex $words end]]
      dict set ::output_budgets $key [list [lindex $words end-1] [lindex $args $at+1] ""]
    }
    update_output_budgets
  }

  proc update_output_budgets {} {
    set arrivals {}
    dict for {key budget} $::output_budgets {
      set side [lindex $key 1]
      set pin [lindex $budget 1]
      if {![dict exists $arrivals $pin $side]} {
        dict set arrivals $pin $side [get_property $pin arrival[string map {- _} $side]_rise]
      }
    }
    dict for {key budget} $::output_budgets {
      lassign $key options side ports
      lassign $budget delay pin value
      set new [expr {$delay - [dict get $arrivals $pin $side]}]
      if {$new != $value} {
        set_output_delay_at_pin {*}$options $side $new $ports
        dict set ::output_budgets $key [list $delay $pin $new]
      }
    }
  }

  rename estimate_parasitics estimate_parasitics_alone
  proc estimate_parasitics {args} {
    estimate_parasitics_alone {*}$args
    update_output_budgets
  }
}

# A routed stage reads its constraints before its extraction, when the
# register nearest the mean clock arrival can be another one than on the
# extracted wires (6 ps later at SS on the base), and before its own changes
# to the tree. The constraints are read again behind each SPEF, which takes
# about 6 s, so that the port budgets count from much the same register as
# sign-off's.
rename read_spef read_spef_alone
proc read_spef {args} {
  read_spef_alone {*}$args
  read_constraints
}
read_constraints

# parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The reset bypasses are fixed cells, so that repair keeps the raw resets away
# from the flops while test_mode is low
set_dont_touch [get_cells -quiet *u_bypass.u_*]

# Electrical repair also covers test_mode's net, which runs to both reset
# bypasses. The constraints hold test_mode by case analysis, which hides that
# net's slew from repair, while sign-off judges it in every mode. Repair
# changes no timing path, so the case is lifted for it alone. The bypass cells
# are released for it as well and held again afterwards.
proc repair_design_all {args} {
  set fixed [get_cells -quiet *u_bypass.u_*]
  unset_dont_touch $fixed
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args {*}$::env(REPAIR_TOOL_OPTIONS)
  set_case_analysis 0 [get_ports test_mode]
  set_dont_touch $fixed
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}

# Slack, limits and area of a stage, both corners, into reports/NAME.txt
proc report_stage {name} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set lines {}
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
    lappend lines [format "%-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
      [$scene name] $setup $setup_total $hold $hold_total]
  }

  set cells 0
  set vt_counts [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  lappend lines [format "cells %d, area %.1f um2, hold cells %d (%.1f um2, %.1f%% of cell area)" \
    $cells $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
  lappend lines [format "utilization %.1f%% (cells and macros over the core), Vt LVT %.1f%% RVT %.1f%% SLVT %.1f%%" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * [dict get $vt_counts L] / $cells}] \
    [expr {100.0 * [dict get $vt_counts R] / $cells}] [expr {100.0 * [dict get $vt_counts SL] / $cells}]]

  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  set fanout_count [sta::max_fanout_violation_count]
  lappend lines "limit violations: slew $slew_count, capacitance $cap_count, fanout $fanout_count"

  set summary [open $reports/$name.txt w]
  foreach line $lines {
    puts $summary $line
    puts "$name: $line"
  }
  close $summary

  report_checks -path_delay max -group_path_count 5 -scene slow -fields {slew cap fanout} -digits 1 \
    > $reports/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -scene fast -fields {slew cap fanout} -digits 1 \
    > $reports/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.txt
  if {$::clock_tree_built} {
    report_clock_skew -setup -digits 1 > $reports/${name}_skew.txt
    report_clock_skew -hold -digits 1 >> $reports/${name}_skew.txt
    report_register_latency $reports/${name}_latency.txt
  }
}

# Spread of the registers' clock latency around their mean, by clock and
# corner, as the port budgets count it. The port registers leave out what
# the test controls and the resets reach.
proc report_register_latency {file} {
  set out [open $file w]
  set port_registers {}
  set skipped [concat $::env(CASE_INPUTS) $::env(SCAN_ASYNC_INPUTS) clk ring_clk]
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $skipped} {
      lappend inputs $port
    }
  }
  foreach path_end [concat \
    [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]] {
    foreach pin [list [$path_end startpoint] [$path_end endpoint]] {
      if {![$pin is_top_level_port]} {
        dict set port_registers [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach {clock group} {clk all clk port ring_clk all} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set pins [dict filter $pins script {pin time} {
        expr {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
          && ($group eq "all" || [dict exists $port_registers [get_full_name [$pin instance]]])}
      }]
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low ""
      set high ""
      dict for {pin time} $pins {
        if {$low eq "" || $time < [lindex $low 0]} {
          set low [list $time [get_full_name $pin]]
        }
        if {$high eq "" || $time > [lindex $high 0]} {
          set high [list $time [get_full_name $pin]]
        }
      }
      set line [format "%-8s %-5s %-4s %5d registers, mean %6.1f ps, earliest %+6.1f ps (%s), latest %+6.1f ps (%s)" \
        $clock $corner $group [llength $times] $mean [expr {[lindex $low 0] - $mean}] [lindex $low 1] \
        [expr {[lindex $high 0] - $mean}] [lindex $high 1]]
      puts $out $line
      puts $line
    }
  }
  close $out
}
