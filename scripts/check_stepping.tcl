# Targets of the second stepping that sign-off does not measure

# CHECK_ENDS names a file of setup ends that fail at SS. With CHECK_ROLE=base
# the script only writes it from the base database, for the run on the
# stepping's database that follows.

set input_db $::env(CHECK_DB)
set clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load_corners.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

proc setup_failures {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_full_name [$path_end endpoint]]
  }
  return [lsort -unique $ends]
}

if {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) eq "base"} {
  set ends [setup_failures]
  set out [open $::env(CHECK_ENDS) w]
  puts $out [join $ends \n]
  close $out
  puts "base: [llength $ends] setup ends fail at SS"
  exit 0
}

if {[info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne ""} {
  source $::env(CHECK_SPOIL)
}

set db [ord::get_db]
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

# the first few names of a list, for a message
proc first_names {names} {
  if {![llength $names]} {
    return ""
  }
  return ": [join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? {, ...} : {}}]"
}

# targets
set move_limit 3.0
set hold_area_limit 10.0
set slvt_limit 25.0

# Cells of the base, from its DEF. Fill and taps are left out, as the flow
# places fill again.
proc def_section {file name} {
  set lines {}
  set inside 0
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [string match "$name *" $line]
      continue
    }
    if {[string match "END $name*" $line]} break
    lappend lines $line
  }
  close $handle
  if {!$inside} {
    error "$file has no $name section"
  }
  return $lines
}

set base_def $::env(CHECK_BASE_DEF)
set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set base [dict create]
set entry ""
foreach line [def_section $base_def COMPONENTS] {
  append entry " " [string trim $line]
  if {![string match "*;" $line]} continue
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry \
         -> name master status x y orient]} {
    if {![string match FILLER* $master] && ![string match TAPCELL* $master]} {
      dict set base $name [list $master $x $y [dict get $orients $orient]]
    }
  }
  set entry ""
}
check [expr {[dict size $base] > 0}] "the base DEF holds [dict size $base] cells and macros"

# moved or removed cells, macros and registers
set base_cells 0
set moved 0
set removed 0
set macros 0
set macros_moved {}
set base_registers {}
dict for {name entry} $base {
  lassign $entry master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    check 0 "$name: the base's cell $master_name is not in the libraries"
    continue
  }
  if {[$master isSequential]} {
    lappend base_registers $name
  }
  set inst [$block findInst $name]
  if {[$master isBlock]} {
    incr macros
    if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend macros_moved $name
    }
    continue
  }
  incr base_cells
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [list $x $y]} {
    incr moved
  }
}
set share [expr {$base_cells ? 100.0 * ($moved + $removed) / $base_cells : 100.0}]
check [expr {$share <= $move_limit}] \
  [format "%d of the base's %d cells moved and %d removed, %.2f%%, at most %.0f%%" \
    $moved $base_cells $removed $share $move_limit]
check [expr {$macros == 17 && ![llength $macros_moved]}] \
  "$macros macros in the base, [llength $macros_moved] moved or turned[first_names $macros_moved]"

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}
set base_registers [lsort $base_registers]
set registers [lsort $registers]
set added_registers {}
foreach name $registers {
  if {[lsearch -sorted -exact $base_registers $name] < 0} {
    lappend added_registers $name
  }
}
set lost_registers {}
foreach name $base_registers {
  if {[lsearch -sorted -exact $registers $name] < 0} {
    lappend lost_registers $name
  }
}
check [expr {[llength $base_registers] > 0 && ![llength $added_registers] && ![llength $lost_registers]}] \
  "[llength $registers] registers against the base's [llength $base_registers], [llength $added_registers] added[first_names $added_registers], [llength $lost_registers] gone[first_names $lost_registers]"

# The power grid below M8, which sign-off's frozen layers do not reach: the
# special wiring of the database as it stands, written out, equals the base's
set grid_def [file join [file dirname $::env(CHECK_ENDS)] check_stepping_grid.def]
write_def $grid_def
set grid [def_section $grid_def SPECIALNETS]
set base_grid [def_section $base_def SPECIALNETS]
file delete $grid_def
set differing 0
foreach line $grid base_line $base_grid {
  if {$line ne $base_line} {
    incr differing
  }
}
check [expr {[llength $base_grid] > 0 && $differing == 0}] \
  "power grid: [llength $grid] lines of special wiring against the base's [llength $base_grid], $differing differ"

# New setup failures at SS
set handle [open $::env(CHECK_ENDS) r]
set base_failures [lsort [split [string trim [read $handle]] \n]]
close $handle
set new_failures {}
foreach name [setup_failures] {
  if {[lsearch -sorted -exact $base_failures $name] < 0} {
    lappend new_failures $name
  }
}
set worst_path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
set setup_worst [expr {[llength $worst_path] ? [[lindex $worst_path 0] slack] * 1e12 : 0.0}]
check [expr {![llength $new_failures]}] \
  [format "setup at SS: worst slack %.1f ps, %d ends fail that pass in the base%s" \
    $setup_worst [llength $new_failures] [first_names $new_failures]]

# hold buffers and SLVT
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
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
check [expr {$hold_share < $hold_area_limit}] \
  [format "hold buffers %d, %.1f um2, %.2f%% of cell area %.1f um2, under %.0f%%" \
    $hold_cells $hold_area $hold_share $cell_area $hold_area_limit]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
check [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT share %.1f%% of %d cells, at most %.0f%%" $slvt_share $cells $slvt_limit]

if {[llength $faults]} {
  puts "stepping targets: [llength $faults] checks fail"
  exit 1
}
puts "stepping targets: all checks pass"
