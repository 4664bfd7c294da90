# Checks of the globally placed design: constraints, macros and supplies

set input_db $::env(FLOW_DIR)/3_3_place_gp.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set faults {}

# constraints that match nothing
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|does nothing} $line]} {
    lappend faults "constraint: $line"
  }
}

# unconstrained endpoints; those that a set_max_delay alone times (the
# asynchronous resets into their synchronizers) count as constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
foreach line [split $setup_text \n] {
  if {![string match "  *" $line]} continue
  set name [string trim $line]
  set pattern [string map {[ \\[ ] \\]} $name]
  set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
  set timed 0
  if {[llength $objects] > 0 && ![catch {find_timing_paths -path_delay max -to $objects} ends]} {
    foreach path_end $ends {
      if {[$path_end is_path_delay]} {
        set timed 1
      }
    }
  }
  if {!$timed} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  lappend faults "[llength $unconstrained] unconstrained endpoints"
  foreach name [lrange $unconstrained 0 20] {
    lappend faults "  unconstrained: $name"
  }
}

# macros: placed and fixed, inside the die, upright, apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name stands in [$inst getOrient]"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] == 0} {
  lappend faults "no macro in the design"
}

# supplies: every supply pin on its net, and the grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open > 0} {
  lappend faults "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "power grid $net: $message"
  }
}

set report [open $::env(FLOW_DIR)/check_place.rpt w]
foreach fault $faults {
  puts $report $fault
  puts "check: $fault"
}
close $report
if {[llength $faults] > 0} {
  error "placed design fails [llength $faults] checks"
}
puts "check: constraints, endpoints, macros and supplies pass"
