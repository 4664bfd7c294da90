# Spare-cell clusters after global placement

set input_db $::env(FLOW_DIR)/3_3_place_gp.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set reach $::env(SPARE_REACH)
set bin $::env(SPARE_BIN)

# A cluster packed in rows no wider than the given width, as rows of
# {kind master tie}
proc pack_cluster {width} {
  set rows {{}}
  set used 0
  foreach entry $::env(SPARE_KINDS) {
    lassign [split $entry :] kind name tie
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name for spare kind $kind"
    }
    set cell_width [expr {[$master getWidth] / double($::dbu)}]
    if {$used > 0 && $used + $cell_width > $width} {
      lappend rows {}
      set used 0
    }
    lset rows end [concat [lindex $rows end] [list [list $kind $master $tie]]]
    set used [expr {$used + $cell_width}]
  }
  return $rows
}

# Anchors are placed so that every point of the standard-cell area lies
# within the reach less the margin: a bin's size (a cell is anywhere in its
# bin), the widest cluster's half width and half height (its cells lie around
# the anchor) and SPARE_MARGIN for a cell that takes a site further out.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set spread 0
foreach width [list $::env(SPARE_ROW_WIDTH) $::env(SPARE_CHANNEL_ROW_WIDTH)] {
  set rows [pack_cluster $width]
  set spread [expr {max($spread, $width / 2.0 + [llength $rows] * $row_height / 2.0)}]
}
set target [expr {$reach - $bin - $spread - $::env(SPARE_MARGIN)}]
puts [format "spares: anchors within %.2f um of every bin (reach %g, bin %g, cluster %.2f, margin %g)" \
  $target $reach $bin $spread $::env(SPARE_MARGIN)]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Places a cluster may not take

set macros {}
set keepouts {}
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# The nearest point off macros, halos and keep-out strips, searched outward
# along rows and columns in steps of one bin. Points off the gaps between
# macros also keep a clearance from the halos, because clusters at a
# channel's mouth or a macro's corner crowded the routes that leave there.
proc free_point {x y clearance} {
  global macros keepouts core_x0 core_y0 core_x1 core_y1 bin
  set cleared {}
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    lappend cleared [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  for {set step 0} {$step < 200} {incr step} {
    set offsets [list [list 0 0]]
    if {$step > 0} {
      set d [expr {$step * $bin / 2.0}]
      set offsets [list [list $d 0] [list -$d 0] [list 0 $d] [list 0 -$d] \
        [list $d $d] [list -$d $d] [list $d -$d] [list -$d -$d]]
    }
    foreach offset $offsets {
      set px [expr {$x + [lindex $offset 0]}]
      set py [expr {$y + [lindex $offset 1]}]
      if {$px < $core_x0 + 1.5 || $px > $core_x1 - 1.5 || $py < $core_y0 + 0.6 || $py > $core_y1 - 0.6} continue
      if {[inside $px $py $cleared] eq "" && [inside $px $py $keepouts] eq ""} {
        return [list $px $py]
      }
    }
  }
  error "no free place for a spare cluster near $x $y"
}

# The standard-cell area, binned. Port buffers and repair buffers come in
# after this stage, along the die's edges and on long nets, so every bin off
# the macros and halos is to be reached, whether global placement filled it
# or not.

set bins {}
for {set x [expr {$core_x0 + $bin / 2.0}]} {$x < $core_x1} {set x [expr {$x + $bin}]} {
  for {set y [expr {$core_y0 + $bin / 2.0}]} {$y < $core_y1} {set y [expr {$y + $bin}]} {
    if {[inside $x $y $macros] eq ""} {
      lappend bins [list $x $y]
    }
  }
}
puts "spares: [llength $bins] bins of $bin um, [llength $macros] macros, [llength $keepouts] keep-out strips"

# Anchors: a diamond lattice, whose points each cover a diamond of the target
# radius, then a column in every macro-pair channel

set anchors {}
set row 0
for {set y [expr {$core_y0 + $target / 2.0}]} {$y < $core_y1} {set y [expr {$y + $target}]} {
  for {set x [expr {$core_x0 + $target / 2.0 + ($row % 2) * $target}]} {$x < $core_x1} {set x [expr {$x + 2 * $target}]} {
    if {[inside $x $y $macros] ne ""} continue
    lappend anchors [concat [free_point $x $y $::env(SPARE_MACRO_CLEARANCE)] lattice]
  }
  incr row
}
set lattice_count [llength $anchors]

# A gap between two macros side by side, a pin channel or the space between
# two backs, gets its own column of clusters in its free middle, spaced so
# that the gap's width fits in the target.
set channel_count 0
foreach west $macros {
  foreach east $macros {
    lassign $west wx0 wy0 wx1 wy1
    lassign $east ex0 ey0 ex1 ey1
    set gap [expr {$ex0 - $wx1}]
    if {$gap <= $::env(SPARE_CHANNEL_ROW_WIDTH) || $gap > 2 * $target} continue
    set y0 [expr {max($wy0, $ey0, $core_y0)}]
    set y1 [expr {min($wy1, $ey1, $core_y1)}]
    if {$y1 - $y0 < 2} continue
    set between 0
    foreach other $macros {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox0 < $ex0 && $ox1 > $wx1 && $oy0 < $y1 && $oy1 > $y0} {
        set between 1
      }
    }
    if {$between} continue
    set x [expr {($wx1 + $ex0) / 2.0}]
    set spacing [expr {2 * ($target - $gap / 2.0)}]
    set count [expr {int(ceil(($y1 - $y0) / $spacing))}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]
      lappend anchors [concat [free_point $x $y 0] channel]
      incr channel_count
    }
  }
}

# Anchors where a placed cell is still out of reach

proc nearest {bins anchors} {
  set distances {}
  foreach point $bins {
    lassign $point x y
    set best 1e9
    foreach anchor $anchors {
      lassign $anchor ax ay
      set d [expr {abs($x - $ax) + abs($y - $ay)}]
      if {$d < $best} {
        set best $d
      }
    }
    lappend distances $best
  }
  return $distances
}

proc farthest {bins distances} {
  set worst -1
  set index 0
  foreach d $distances {
    if {$d > $worst} {
      set worst $d
      set at $index
    }
    incr index
  }
  return [list $worst [lindex $bins $at]]
}

set distances [nearest $bins $anchors]
set added 0
while 1 {
  lassign [farthest $bins $distances] worst point
  if {$worst <= $target} break
  set anchor [concat [free_point {*}$point $::env(SPARE_MACRO_CLEARANCE)] added]
  lappend anchors $anchor
  lassign $anchor ax ay
  if {abs([lindex $point 0] - $ax) + abs([lindex $point 1] - $ay) > $target} {
    error "spares: the bin at $point has no free place within $target um"
  }
  set index 0
  foreach bin_point $bins d $distances {
    lassign $bin_point x y
    set new [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$new < $d} {
      lset distances $index $new
    }
    incr index
  }
  incr added
}

# Lattice points whose every bin another anchor also covers are dropped, the
# lattice's own first, from the last row down

set cover {}
foreach point $bins {
  lassign $point x y
  set count 0
  foreach anchor $anchors {
    lassign $anchor ax ay
    if {abs($x - $ax) + abs($y - $ay) <= $target} {
      incr count
    }
  }
  lappend cover $count
}
set dropped 0
for {set i [expr {$lattice_count - 1}]} {$i >= 0} {incr i -1} {
  lassign [lindex $anchors $i] ax ay
  set covered {}
  set needed 0
  set index 0
  foreach point $bins count $cover {
    lassign $point x y
    if {abs($x - $ax) + abs($y - $ay) <= $target} {
      if {$count < 2} {
        set needed 1
        break
      }
      lappend covered $index
    }
    incr index
  }
  if {$needed} continue
  foreach index $covered {
    lset cover $index [expr {[lindex $cover $index] - 1}]
  }
  set anchors [lreplace $anchors $i $i]
  incr dropped
}
lassign [farthest $bins [nearest $bins $anchors]] worst point
puts [format "spares: %d anchors (%d of the lattice kept, %d in channels, %d added), farthest bin %.2f um" \
  [llength $anchors] [expr {$lattice_count - $dropped}] $channel_count $added $worst]

# The ring node's registers take spare flops on ring_clk

set ring_box {}
foreach inst [$block getInsts] {
  if {![string match $::env(SPARE_RING_CELLS) [$inst getName]]} continue
  set box [$inst getBBox]
  if {$ring_box eq ""} {
    set ring_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } else {
    lassign $ring_box x0 y0 x1 y1
    set ring_box [list [expr {min($x0, [um [$box xMin]])}] [expr {min($y0, [um [$box yMin]])}] \
      [expr {max($x1, [um [$box xMax]])}] [expr {max($y1, [um [$box yMax]])}]]
  }
}
if {$ring_box eq ""} {
  error "no cell matches SPARE_RING_CELLS $::env(SPARE_RING_CELLS)"
}

proc box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# Clusters
# Each kind is KIND:MASTER:TIE, TIE giving the net that its inputs take. A
# cluster is packed in rows no wider than SPARE_ROW_WIDTH, or the channel's
# free column.

set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# Sites taken, by row: the rows' own extents less macros, halos and keep-out
# strips, then the fixed cells (taps and end caps) and the spares as they are
# placed. Spares are fixed where they
# land, because the legalizer otherwise spread a cluster in a crowded channel
# over up to 88 um.
set row_spans [dict create]
set taken [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_height * $dbu)}]} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc site_free {x0 x1 y} {
  global row_spans taken macros keepouts dbu row_height
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set top [expr {$y + round($row_height * $dbu)}]
  foreach box [concat $macros $keepouts] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 * $dbu && $x1 > $bx0 * $dbu && $y < $by1 * $dbu && $top > $by0 * $dbu} {
      return 0
    }
  }
  set within 0
  foreach span [dict get $row_spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set within 1
    }
  }
  if {!$within || ![dict exists $taken $y]} {
    return $within
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The free sites nearest a wanted place, in its row first, then in the rows
# above and below
proc free_site {x y width} {
  global site_width row_height dbu core
  set site [expr {round($site_width * $dbu)}]
  set pitch [expr {round($row_height * $dbu)}]
  set px [expr {round(($x - $::core_x0) / $site_width) * $site + [$core xMin]}]
  set py [expr {round(($y - $::core_y0) / $row_height) * $pitch + [$core yMin]}]
  set w [expr {round($width * $dbu)}]
  for {set step 0} {$step < 400} {incr step} {
    foreach dy {0 1 -1 2 -2} {
      foreach dx [list $step -$step] {
        set cx [expr {$px + $dx * $site}]
        set cy [expr {$py + $dy * $pitch}]
        if {[site_free $cx [expr {$cx + $w}] $cy]} {
          dict lappend ::taken $cy [list $cx [expr {$cx + $w}]]
          return [list $cx $cy]
        }
      }
    }
  }
  error "no free site for a spare near $x $y"
}
set clocks [dict create clk [$block findNet $::env(SPARE_CLOCK)] ring [$block findNet $::env(SPARE_RING_CLOCK)]]

proc row_orient {y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [$row getOrient]
    }
  }
  return R0
}

proc tie_input {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

set counts [dict create]
set cluster 0
foreach anchor $anchors {
  lassign $anchor ax ay source
  set prefix [format "spare_c%03d" $cluster]
  incr cluster
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set width [expr {$source eq "channel" ? $::env(SPARE_CHANNEL_ROW_WIDTH) : $::env(SPARE_ROW_WIDTH)}]
  set ring [expr {[box_distance $ax $ay $ring_box] <= $reach}]

  set rows [pack_cluster $width]

  set y [expr {$ay - [llength $rows] * $row_height / 2.0}]
  foreach cells $rows {
    set row_width 0
    foreach cell $cells {
      set row_width [expr {$row_width + [um [[lindex $cell 1] getWidth]]}]
    }
    set x [expr {$ax - $row_width / 2.0}]
    foreach cell $cells {
      lassign $cell kind master tie
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      lassign [free_site $x $y [um [$master getWidth]]] px py
      $inst setOrient [row_orient $py]
      $inst setLocation $px $py
      $inst setPlacementStatus FIRM
      switch $tie {
        low {
          tie_input $inst $low
        }
        high {
          tie_input $inst $high
        }
        drive-low {
          [$inst findITerm L] connect $low
        }
        drive-high {
          [$inst findITerm H] connect $high
        }
        flop {
          foreach pin {D SE SI} {
            [$inst findITerm $pin] connect $low
          }
          set clock [expr {$ring ? "ring" : "clk"}]
          [$inst findITerm CLK] connect [dict get $clocks $clock]
          dict incr counts flop_$clock
        }
      }
      # Repair may neither size nor remove a spare gate. The flop stays free of
      # dont_touch, since the tree builder must reach its clock pin.
      if {$tie ne "flop"} {
        $inst setDoNotTouch 1
      }
      dict incr counts $kind
      set x [expr {$x + [um [$master getWidth]]}]
    }
    set y [expr {$y + $row_height}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect

dict for {kind count} $counts {
  puts "spares: $kind $count"
}
puts "spares: $cluster clusters"

save_stage 3_3_spares
