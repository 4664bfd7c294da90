# Floorplan: outline, macros by zone, pins by edge, keep-outs and taps

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [um [$site getWidth]]

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Buffers of synthesis are left to placement, which buffers by location
remove_buffers

# Area counted at the floorplan

# Flops count with their scan twin, since the swap follows this stage and
# utilization is judged on the swapped netlist.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[is_flop $master]} {
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline

# Taps and the end caps of every row piece take a share of the core that
# follows from the macro rows more than from the cells. The setting is the
# share measured on this floorplan, and it is reported again after tapcell.
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_width [um [$tap_master getWidth]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set tap_share [expr {$::env(TAP_SHARE) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]

# The height is a whole number of row pairs and the width of sites. A revision
# that drops into the released outline takes the die, the macros' places and
# the pins from the base's routed DEF instead of sizing them from its netlist.
set base_def [expr {[info exists ::env(FLOORPLAN_BASE_DEF)] ? $::env(FLOORPLAN_BASE_DEF) : ""}]
if {$base_def ne ""} {
  source $::env(FLOW_SCRIPTS)/def_sections.tcl
  set base [read_def_sections $base_def]
  lassign [dict get $base die] die_x0 die_y0 die_x1 die_y1
  set width [expr {($die_x1 - $die_x0) / double([dict get $base units])}]
  set height [expr {($die_y1 - $die_y0) / double([dict get $base units])}]
} elseif {[info exists ::env(DIE_AREA_MAX)] && $::env(DIE_AREA_MAX) ne ""} {
  # the most row pairs whose die keeps within the area limit at the ratio
  set height_step $::env(HEIGHT_STEP)
  set steps [expr {int(floor(sqrt($::env(DIE_AREA_MAX) * $aspect) / $height_step))}]
  while 1 {
    set height [expr {$steps * $height_step}]
    set width [expr {floor($height / $aspect / $site_width + 1e-6) * $site_width}]
    if {$width * $height <= $::env(DIE_AREA_MAX)} break
    incr steps -1
  }
} elseif {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) width height
} else {
  set height_step $::env(HEIGHT_STEP)
  set height [expr {round(sqrt($core_area * $aspect) / $height_step) * $height_step}]
  set width [expr {round($core_area / $height / $site_width) * $site_width}]
}
puts [format "floorplan: cells %.1f um2 (scan), macros %.1f um2, taps %.2f%%, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {100 * $tap_share}] $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros by zone

# Each unit's macros are split between the north and south edges and stand in
# pairs facing each other across a channel, the west one mirrored (MY) so that
# both pin edges face the channel. An odd macro keeps a channel on its west.
set channel $::env(MACRO_CHANNEL)
set macro_grid $::env(MACRO_Y_GRID)
set zones [dict create]
foreach entry $::env(ZONES) {
  lassign [split $entry :] zone from to
  dict set zones $zone [list [expr {$from * $width}] [expr {$to * $width}]]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc place_row {names zone_x0 zone_x1 edge} {
  global block channel width height macro_grid site_width
  set slots [expr {([llength $names] + 1) / 2}]
  set slot_width [expr {($zone_x1 - $zone_x0) / $slots}]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set pair [lrange $names [expr {2 * $slot}] [expr {2 * $slot + 1}]]
    set centre [expr {$zone_x0 + ($slot + 0.5) * $slot_width}]
    set widths {}
    foreach name $pair {
      lappend widths [um [[[$block findInst $name] getMaster] getWidth]]
    }
    if {[llength $pair] == 2} {
      set span [expr {[lindex $widths 0] + $channel + [lindex $widths 1]}]
      set x [expr {$centre - $span / 2}]
      set places [list [list $x MY] [list [expr {$x + [lindex $widths 0] + $channel}] R0]]
    } else {
      set span [expr {$channel + [lindex $widths 0]}]
      set places [list [list [expr {$centre - $span / 2 + $channel}] R0]]
    }
    if {$span > $slot_width} {
      error "macros $pair need [format %.1f $span] um, their slot has [format %.1f $slot_width] um"
    }
    foreach name $pair place $places {
      lassign $place x orientation
      set inst [$block findInst $name]
      set macro_height [um [[$inst getMaster] getHeight]]
      set x [snap_down $x $site_width]
      if {$edge eq "north"} {
        set y [snap_down [expr {$height - $macro_height}] $macro_grid]
      } else {
        set y 0
      }
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
      [$block findInst $name] setPlacementStatus FIRM
    }
  }
}

if {$base_def ne ""} {
  set units [dict get $base units]
  dict for {def_name place} [dict get $base macros] {
    lassign $place x y orientation
    set name $def_name
    if {[$block findInst $name] eq "NULL"} {
      set name [string map {\\ {}} $def_name]
    }
    if {[$block findInst $name] eq "NULL"} {
      error "macro $def_name of $base_def is not in the netlist"
    }
    place_macro -macro_name $name -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -orientation [dict get {N R0 FN MY S R180 FS MX} $orientation] -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
} else {
  foreach entry $::env(ZONE_MACROS) {
    lassign [split $entry :] zone master_name
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        lappend names [$inst getName]
      }
    }
    if {[llength $names] == 0} {
      error "no instance of $master_name for zone $zone"
    }
    set names [lsort -dictionary $names]
    set north_count [expr {([llength $names] + 1) / 2}]
    lassign [dict get $zones $zone] zone_x0 zone_x1
    place_row [lrange $names 0 [expr {$north_count - 1}]] $zone_x0 $zone_x1 north
    place_row [lrange $names $north_count end] $zone_x0 $zone_x1 south
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] has no zone"
  }
}

# Keep-outs

# Partial density in a strip along each pin edge keeps room for the hold
# buffers of the second stepping (about five on every macro input). The strip
# starts behind the halo and the end caps that tapcell puts there, with a site
# to spare for rows that end on the site grid.
set keepout $::env(PIN_KEEPOUT_WIDTH)
set reach [expr {$::env(MACRO_HALO) + $tap_width + $site_width}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {$x0 - $reach - $keepout}] $y0 [expr {$x0 - $reach}] $y1]
  } else {
    set region [list [expr {$x1 + $reach}] $y0 [expr {$x1 + $reach + $keepout}] $y1]
  }
  create_blockage -region $region -max_density $::env(PIN_KEEPOUT_DENSITY)
}

# Pins

# West and east pins alternate between M4 and M6, south pins between M5 and M7.
# Each group is spread evenly over its span of the edge, bits in order, and
# south pins keep off the stretches under macros. Each chain's scan input and
# output stand together, chain 0 westmost, as the chains are cut from west
# to east.
set scan_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> port chain] && $port eq $::env(SCAN_IN_PORT)} {
    lappend scan_chains $chain
  }
}
set scan_patterns {}
foreach chain [lsort -integer $scan_chains] {
  lappend scan_patterns [format {%s\[%d\]} $::env(SCAN_IN_PORT) $chain] \
    [format {%s\[%d\]} $::env(SCAN_OUT_PORT) $chain]
}
set pin_groups [list \
  west  0.78 1.00 {l2_cls_req_* l2_cls_rsp_* l2_acq_* l2_rel_*} \
  west  0.22 0.78 {l2_wr_* l2_st_*} \
  west  0.00 0.22 {l2_ls_* l2_cmd_*} \
  east  0.78 1.00 {ace_aw* ace_b*} \
  east  0.22 0.78 {ace_w*} \
  east  0.00 0.22 {rcl_*} \
  south 0.00 0.08 {rst_n scan_en test_mode} \
  south 0.00 1.00 $scan_patterns \
  south 0.85 1.00 {ring_clk ring_rst_n ring_in_* ring_out_*}]

proc ports_matching {patterns} {
  global block
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      if {[lsearch -exact $found $name] < 0} {
        lappend found $name
      }
    }
  }
  return $found
}

# Free stretches of the south edge, between the macros that stand on it
proc south_free {from to} {
  global block
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] == 0} {
      lappend taken [list [expr {[um [$box xMin]] - 0.5}] [expr {[um [$box xMax]] + 0.5}]]
    }
  }
  set free {}
  set x $from
  foreach stretch [lsort -real -index 0 $taken] {
    lassign $stretch a b
    if {$a > $x} {
      lappend free [list $x [expr {min($a, $to)}]]
    }
    set x [expr {max($x, $b)}]
    if {$x >= $to} break
  }
  if {$x < $to} {
    lappend free [list $x $to]
  }
  return $free
}

# Pins: the base's, shape for shape, or by edge
if {$base_def ne ""} {
  dict for {name pin} [dict get $base pins] {
    lassign $pin layer_name x0 y0 x1 y1 x y
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {\\ {}} $name]]
    }
    if {$bterm eq "NULL"} {
      error "pin $name of $base_def is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
  }
} else {
  # A revision in an outline of its own may keep the base's pin order. Its
  # south pins then take the base's places along the free stretches of the
  # south edge, scaled to their own free length, since the rules below would
  # interleave clk, the ring and the scan pins differently at another width.
  set order_def [expr {[info exists ::env(PIN_ORDER_DEF)] ? $::env(PIN_ORDER_DEF) : ""}]
  set south_done {}
  if {$order_def ne ""} {
    source $::env(FLOW_SCRIPTS)/def_sections.tcl
    set order_base [read_def_sections $order_def]
    set units [dict get $order_base units]
    lassign [dict get $order_base die] base_x0 base_y0 base_x1 base_y1
    set base_width [expr {($base_x1 - $base_x0) / double($units)}]
    set margin $::env(PIN_CORNER_MARGIN)

    # the base's free stretches, from its macros on the south edge
    set taken {}
    dict for {name place} [dict get $order_base macros] {
      lassign $place x y orientation
      if {$y != 0} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "macro $name of $order_def is not in the netlist"
      }
      set x [expr {$x / double($units)}]
      lappend taken [list [expr {$x - 0.5}] [expr {$x + [um [[$inst getMaster] getWidth]] + 0.5}]]
    }
    set base_free {}
    set x $margin
    foreach stretch [lsort -real -index 0 $taken] {
      lassign $stretch a b
      if {$a > $x} {
        lappend base_free [list $x [expr {min($a, $base_width - $margin)}]]
      }
      set x [expr {max($x, $b)}]
    }
    if {$x < $base_width - $margin} {
      lappend base_free [list $x [expr {$base_width - $margin}]]
    }
    set own_free [south_free $margin [expr {$width - $margin}]]
    set base_length 0.0
    foreach stretch $base_free {
      set base_length [expr {$base_length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set own_length 0.0
    foreach stretch $own_free {
      set own_length [expr {$own_length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }

    # each pin's scaled place along the own free stretches
    set wanted {}
    dict for {name pin} [dict get $order_base pins] {
      lassign $pin layer_name x0 y0 x1 y1 x y
      if {$y + $y0 > 0} continue
      set centre [expr {($x + ($x0 + $x1) / 2.0) / $units}]
      set along 0.0
      set found 0
      foreach stretch $base_free {
        lassign $stretch a b
        if {$centre >= $a && $centre <= $b} {
          set along [expr {$along + $centre - $a}]
          set found 1
          break
        }
        set along [expr {$along + $b - $a}]
      }
      if {!$found} {
        error "south pin $name of $order_def lies under a macro"
      }
      set along [expr {$along * $own_length / $base_length}]
      foreach stretch $own_free {
        lassign $stretch a b
        if {$along <= $b - $a} break
        set along [expr {$along - ($b - $a)}]
      }
      # the base walks the south edge westward, and ties go by name
      lappend wanted [list [format %.3f [expr {$base_width - $centre}]] [string map {\\ {}} $name] \
        $layer_name [expr {$a + $along}]]
    }

    # Scaling brings pins closer than their base's tracks, and snapping two
    # of them to the nearest track could swap them. Walking westward, each pin
    # takes its layer's track nearest its scaled place, and a track west of
    # the pin before if that one is not.
    set dbu [$block getDbUnitsPerMicron]
    set last_x ""
    foreach entry [lsort -command {apply {{p q} {
        set c [expr {[lindex $p 0] - [lindex $q 0]}]
        if {$c != 0} { return [expr {$c < 0 ? -1 : 1}] }
        return [string compare [lindex $p 1] [lindex $q 1]]}}} $wanted] {
      lassign $entry offset name layer_name x_um
      set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
      if {$grid eq "NULL"} {
        error "layer $layer_name of south pin $name has no tracks"
      }
      set target [expr {round($x_um * $dbu)}]
      set best ""
      foreach track [$grid getGridX] {
        if {$last_x ne "" && $track >= $last_x} continue
        if {$best eq "" || abs($track - $target) < abs($best - $target)} {
          set best $track
        }
      }
      if {$best eq ""} {
        error "south pin $name finds no free $layer_name track west of the pin before it"
      }
      set last_x $best
      place_pin -pin_name $name -layer $layer_name -location [list [expr {$best / double($dbu)}] 0] \
        -force_to_die_boundary
      lappend south_done $name
    }
  }

  # clk enters at the free point of the south edge nearest its middle
  set middle [expr {$width / 2}]
  set best {}
  foreach stretch [south_free 0 $width] {
    lassign $stretch a b
    set x [expr {min(max($middle, $a + 1), $b - 1)}]
    if {$best eq "" || abs($x - $middle) < abs($best - $middle)} {
      set best $x
    }
  }
  if {[lsearch -exact $south_done clk] < 0} {
    place_pin -pin_name clk -layer M5 -location [list $best 0] -force_to_die_boundary
  }

  foreach {edge from to patterns} $pin_groups {
    if {$edge eq "south" && [llength $south_done] > 0} continue
    set names [ports_matching $patterns]
    set count [llength $names]
    if {$count == 0} {
      error "no port matches $patterns"
    }
    if {$edge eq "south"} {
      set margin $::env(PIN_CORNER_MARGIN)
      set stretches [south_free [expr {max($from * $width, $margin)}] \
        [expr {min($to * $width, $width - $margin)}]]
      set length 0.0
      foreach stretch $stretches {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
      }
      set step [expr {$length / $count}]
      set index 0
      foreach name $names {
        set along [expr {($index + 0.5) * $step}]
        foreach stretch $stretches {
          lassign $stretch a b
          if {$along <= $b - $a} break
          set along [expr {$along - ($b - $a)}]
        }
        set layer [expr {$index % 2 ? "M7" : "M5"}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$a + $along}] 0] \
          -force_to_die_boundary
        incr index
      }
    } else {
      set y0 [expr {max($from * $height, $::env(PIN_CORNER_MARGIN))}]
      set y1 [expr {min($to * $height, $height - $::env(PIN_CORNER_MARGIN))}]
      set step [expr {($y1 - $y0) / $count}]
      set x [expr {$edge eq "west" ? 0 : $width}]
      set index 0
      foreach name $names {
        set y [expr {$y0 + ($count - $index - 0.5) * $step}]
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    error "port [$bterm getName] has no edge"
  }
}

# Rows around macros and taps

tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "floorplan: taps %.1f um2, %.2f%% of the core (estimate %.2f%%), utilization %.2f%%" \
  $tap_area [expr {100 * $tap_area / ($width * $height)}] [expr {100 * $tap_share}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / ($width * $height)}]]

save_stage 2_1_floorplan
