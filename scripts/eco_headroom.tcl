# Headroom of the signed-off base under the second stepping's margins

set input_db $::env(FLOW_DIR)/6_1_eco.odb
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/6_1_eco.spef
}

set block [ord::get_db_block]
set hold_step 5.0
set data_slew_limit 75.0
set move_share 3.0
set lines {}

# cells
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr cells
  }
}
lappend lines [format "base: %d standard cells, %.0f%% of them is %d" $cells $move_share \
  [expr {int($cells * $move_share / 100)}]]

# Hold endpoints under the step. Each one is a buffer at the endpoint's pin.
set hold_ends [dict create]
foreach corner {slow fast} {
  set count 0
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_step \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    incr count
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict set hold_ends [get_full_name [$path_end endpoint]] 1
  }
  set worst_text [expr {$worst eq "" ? "none" : [format "worst %.1f ps" $worst]}]
  lappend lines [format "hold %-4s: %d endpoints under +%.0f ps (%s)" $corner $count $hold_step $worst_text]
}

# Data pins over the new limit. The clock network keeps its own 60 ps limit,
# so pins that report that limit are left out.
set_max_transition $data_slew_limit [current_design]
set drivers [dict create]
set slew_nets [dict create]
set read_pins [dict create]
foreach corner {slow fast} {
  with_output_to_variable report [list report_check_types -max_slew -violators -scenes $corner -digits 2]
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+)} $line -> pin_name limit slew slack]} continue
    dict set read_pins $pin_name 1
    if {abs($limit - $data_slew_limit) > 0.01} continue
    incr count
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      set pin [get_ports $pin_name]
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $slew_nets $net_name] || $slew > [lindex [dict get $slew_nets $net_name] 2]} {
      dict set slew_nets $net_name [list $corner $pin_name $slew]
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  lappend lines [format "slew %-4s: %d data pins over %.0f ps" $corner $count $data_slew_limit]
}
# Every pin over its limit must have been read from the reports
set over [sta::max_slew_violation_count]
if {[dict size $read_pins] != $over} {
  error "the slew reports gave [dict size $read_pins] pins over their limit, the timer counts $over"
}
dict for {net entry} $slew_nets {
  lassign $entry corner pin_name slew
  lappend lines [format "  net %s, %.1f ps at %s (%s)" $net $slew $pin_name $corner]
}

set touched [expr {[dict size $hold_ends] + [dict size $drivers]}]
lappend lines [format "repair: %d hold buffers and %d drivers to resize, %d cells (%.2f%% of the cells, limit %.0f%%)" \
  [dict size $hold_ends] [dict size $drivers] $touched [expr {100.0 * $touched / $cells}] $move_share]

file mkdir $::env(FLOW_DIR)/reports
set out [open $::env(FLOW_DIR)/reports/eco_headroom.txt w]
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
