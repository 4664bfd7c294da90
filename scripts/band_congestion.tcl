# Global-route usage per layer in the band between the macro rows, by unit
# zone, and over the macro rows

set input_db $::env(CHECK_DB)
read_lef $::env(TECH_LEF)
read_db $input_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$input_db has no global-route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# macro rows: south macros stand on y = 0, north ones on the top edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set zones {}
foreach entry $::env(ZONES) {
  lassign [split $entry :] zone from to
  lappend zones $zone [expr {$from * [$die dx]}] [expr {$to * [$die dx]}]
}
proc zone_of {x} {
  global zones
  foreach {zone x0 x1} $zones {
    if {$x >= $x0 && $x < $x1} {
      return $zone
    }
  }
  return [lindex $zones end-2]
}

# the band of each gcell column that has macros above and below it
set band {}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  set x0 [lindex $grid_x $i]
  set x1 [lindex $grid_x [expr {$i + 1}]]
  set low -1
  set high -1
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$mx0 >= $x1 || $mx1 <= $x0} continue
    if {$my0 == 0} {
      set low [expr {max($low, $my1)}]
    } else {
      set high [expr {$high < 0 ? $my0 : min($high, $my0)}]
    }
  }
  if {$low >= 0 && $high > $low} {
    lappend band $i $low $high
  }
}

set report [open $::env(BAND_REPORT) w]
puts $report [format "%-10s %-6s %9s %9s %7s %9s %9s" zone layer capacity usage "use %" over short]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set totals [dict create]
  foreach {i low high} $band {
    set zone [zone_of [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set y0 [lindex $grid_y $j]
      set y1 [lindex $grid_y [expr {$j + 1}]]
      if {$y0 >= $low && $y1 <= $high} {
        set keys [list $zone band]
      } elseif {$y1 <= $low || $y0 >= $high} {
        set keys [list rows]
      } else {
        continue
      }
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      foreach key $keys {
        dict incr totals "$key capacity" [expr {int($capacity)}]
        dict incr totals "$key usage" [expr {int($usage)}]
        if {$usage > $capacity} {
          dict incr totals "$key over" [expr {int($usage - $capacity)}]
          dict incr totals "$key cells" 1
        }
        if {$capacity == 0 && $usage > 0} {
          dict incr totals "$key short" 1
        }
      }
    }
  }
  foreach key {classifier tracker merge band rows} {
    if {![dict exists $totals "$key capacity"]} continue
    set capacity [dict get $totals "$key capacity"]
    set usage [dict get $totals "$key usage"]
    set over [expr {[dict exists $totals "$key over"] ? [dict get $totals "$key over"] : 0}]
    set short [expr {[dict exists $totals "$key short"] ? [dict get $totals "$key short"] : 0}]
    puts $report [format "%-10s %-6s %9d %9d %6.1f%% %9d %9d" $key $layer_name $capacity $usage \
      [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $over $short]
  }
}
close $report
puts "band congestion: [llength $band] gcell columns, written to $::env(BAND_REPORT)"
