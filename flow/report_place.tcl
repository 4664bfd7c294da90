# Reports of the placed design: timing at SS, area, cells and worst paths

set input_db $::env(FLOW_DIR)/3_5_place_dp.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

proc um2 {area} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / double($dbu) / $dbu}]
}

estimate_parasitics -placement

# timing
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 8 -sort_by_slack -fields {fanout slew cap} -digits 1 \
  > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout slew} -digits 1 \
  > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
check_setup -verbose > $reports/check_setup.txt
report_design_area > $reports/area.txt

# cells by kind
set std_area 0.0
set macro_area 0.0
set tap_area 0.0
set counts [dict create cells 0 flops 0 buffers 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  dict incr counts cells
  if {[$inst findITerm SI] ne "NULL"} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [um2 [expr {double([$core dx]) * [$core dy]}]]
set cells [dict get $counts cells]

# worst paths with their depth in cells
proc path_line {path_end} {
  set cells 0
  set buffers 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} continue
    incr cells
    set lib_cell [get_property [$pin instance] liberty_cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      incr buffers
    }
  }
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name [$path_end endpoint]]
  return [format "%8.1f %5d %5d  %s -> %s" [expr {[$path_end slack] * 1e12}] $cells $buffers $start $end]
}

# The worst path of each family of start and end registers, whatever their
# bits, so that one wide bus does not fill the list
set families [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -sort_by_slack] {
  set start [regsub -all {\[\d+\]} [get_full_name [$path_end startpoint]] {[*]}]
  set end [regsub -all {\[\d+\]} [get_full_name [$path_end endpoint]] {[*]}]
  set key "$start $end"
  if {![dict exists $families $key]} {
    dict set families $key [path_line $path_end]
  }
  if {[dict size $families] >= 40} break
}
set paths [open $reports/worst_paths.txt w]
puts $paths "slack_ps cells of_them_buffers  start -> end (worst of each family)"
dict for {key line} $families {
  puts $paths $line
}
close $paths

# summary
set summary [open $reports/summary.txt w]
puts $summary [format "core                 %.2f x %.2f um, %.0f um2" \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $core_area]
puts $summary [format "placed cells         %d (flops %d, buffers %d)" \
  $cells [dict get $counts flops] [dict get $counts buffers]]
puts $summary [format "Vt shares            LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "cell area            %.1f um2, taps %.1f um2, macros %.1f um2" \
  $std_area $tap_area $macro_area]
puts $summary [format "utilization          %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($std_area + $tap_area + $macro_area) / $core_area}]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set setup_ends [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  if {[llength $setup_ends] == 0} continue
  puts $summary [format "setup %-14s WNS %.1f ps" $name [expr {[[lindex $setup_ends 0] slack] * 1e12}]]
}
puts $summary [format "setup all clocks     WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "hold                 worst %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
close $summary
