# Endpoints under each timing exception of one mode, on a placed or routed database

set mode $::env(EXCEPTION_MODE)
set sdc [file normalize $::env(EXCEPTION_SDC)]
set out_dir $::env(EXCEPTION_OUT)
file mkdir $out_dir

# libraries and database
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(EXCEPTION_DB)

# Each exception command is recorded with its own text on the way in, so
# that it can be found again in its file. Each mode reads as in sign-off,
# since scan_controls_free is left unset.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
  rename $command ::recorded_$command
  proc $command {args} [string map [list @ $command] {
    set frame [info frame -1]
    lappend ::exceptions [list @ [file normalize [info script]] [dict get $frame cmd] $args]
    uplevel 1 [list ::recorded_@ {*}$args]
  }]
}
set clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
read_sdc $sdc

# line of each command in its file, in the order of reading
proc source_line {file text used} {
  set handle [open $file]
  set content [read $handle]
  close $handle
  set start 0
  while {[set at [string first $text $content $start]] >= 0} {
    set line [expr {[regexp -all \n [string range $content 0 $at]] + 1}]
    if {$line ni $used} {
      return $line
    }
    set start [expr {$at + 1}]
  }
  return 0
}

# unit and register of an endpoint pin
proc register_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list port [regsub {\[\d+\]$} $name {}] ""]
  }
  set cell [get_full_name [$pin instance]]
  set pin_name [lindex [split $name /] end]
  set unit [lindex [split $cell .] 0]
  set register [join [lrange [split $cell .] 1 end] .]
  if {$register eq ""} {
    set register $unit
    set unit top
  }
  set register [regsub {\$_.*$} $register {}]
  set register [regsub -all {\[\d+\]} $register {[*]}]
  return [list $unit $register $pin_name]
}

set summary [open $out_dir/exceptions_$mode.txt w]
set table [open $out_dir/exceptions_$mode.tsv w]
set used [dict create]
set total 0
foreach exception $exceptions {
  lassign $exception command file text arguments
  set known [expr {[dict exists $used $file] ? [dict get $used $file] : {}}]
  set line [source_line $file $text $known]
  dict lappend used $file $line

  # the points of the exception and the checks it names
  set points {}
  set checks {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -from - -to - -through {
        incr i
        lappend points $word [lindex $arguments $i]
      }
      -setup - -hold {
        lappend checks $word
      }
    }
  }

  # Endpoints are those of the setup paths between the exception's points. A
  # false path hides the paths it covers, so it is lifted while they are
  # found, and the hold checks that it removes are counted too. An unclocked
  # start such as a reset port has no hold check to remove.
  set hold_checks ""
  set lifted [expr {$command eq "set_false_path"}]
  if {$lifted} {
    unset_path_exceptions {*}$checks {*}$points
  }
  set ends [find_timing_paths {*}$points -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {$lifted && "-setup" ni $checks} {
    set hold_checks [llength [find_timing_paths {*}$points -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]]
  }
  if {$lifted} {
    ::recorded_$command {*}$arguments
  }

  # endpoints of each port that the exception starts from
  set from [expr {[dict exists $points -from] ? [dict get $points -from] : {}}]
  set starts {}
  foreach object $from {
    if {![string match *_p_Port $object]} continue
    set port_ends [find_timing_paths -from $object {*}[dict remove $points -from] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    lappend starts "[get_full_name $object] [llength $port_ends]"
  }

  set endpoints [dict create]
  set registers [dict create]
  foreach end $ends {
    set pin [$end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $endpoints $name]} continue
    dict set endpoints $name 1
    lassign [register_of $pin] unit register pin_name
    dict incr registers [list $unit $register $pin_name]
  }
  set count [dict size $endpoints]
  incr total $count
  set label "[file tail $file]:$line"
  set note [expr {$hold_checks eq "" ? "" : ", $hold_checks hold checks"}]
  if {[llength $starts] > 1} {
    append note " (from [join $starts {, }])"
  }
  puts $summary [format "%-6s %-24s %-16s %6d endpoints%s  %s" $mode $label $command $count $note $text]
  puts [format "exception %s %s %s: %d endpoints%s" $mode $label $command $count $note]
  foreach key [lsort [dict keys $registers]] {
    lassign $key unit register pin_name
    puts $table [join [list $mode $label $command $unit $register $pin_name [dict get $registers $key]] \t]
  }
}
puts $summary [format "%-6s %d exceptions, %d excepted endpoints" $mode [llength $exceptions] $total]
puts [format "exceptions %s: %d exceptions, %d excepted endpoints" $mode [llength $exceptions] $total]
close $summary
close $table

if {![llength $exceptions]} {
  error "no exception was read from $sdc"
}
