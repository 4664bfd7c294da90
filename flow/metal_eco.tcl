# Metal-only ECO on the speed grade's routed layout

# One session for each METAL_STEP. The patch nets are routed between edit
# and save in a scratch session of their own (flow/metal_route.tcl).
set step $::env(METAL_STEP)
set stage $::env(FLOW_DIR)/6_2_metal
set reports $::env(FLOW_DIR)/reports
file mkdir $reports

if {$step eq "edit"} {
  set input_db $::env(METAL_SOURCE)/6_1_eco.odb
  set clock_tree_built 1
  source $::env(FLOW_SCRIPTS)/load.tcl
  set block [ord::get_db_block]

  # patch
  set gates {}
  set moves {}
  set patch [open $::env(METAL_PATCH)]
  set line_number 0
  while {[gets $patch line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {![llength $words]} continue
    set where "$::env(METAL_PATCH):$line_number"
    switch -- [lindex $words 0] {
      gate {
        if {[llength $words] < 4} {
          error "$where: a gate takes a label, a kind and PIN=NET pairs"
        }
        set connections {}
        foreach pair [lrange $words 3 end] {
          if {![regexp {^([^=]+)=(.+)$} $pair -> pin net_name]} {
            error "$where: '$pair' is no PIN=NET pair"
          }
          lappend connections $pin $net_name
        }
        lappend gates [list [lindex $words 1] [lindex $words 2] $connections $where]
      }
      move {
        if {[llength $words] != 4} {
          error "$where: a move takes an instance, a pin and a net"
        }
        lappend moves [concat [lrange $words 1 3] [list $where]]
      }
      default {
        error "$where: unknown edit '[lindex $words 0]'"
      }
    }
  }
  close $patch
  puts "metal: patch with [llength $gates] gates and [llength $moves] moves"

  # spares by kind
  # inv_0 and inv_1 are one kind, and every other kind has one cell per cluster
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]+)_(.+)$} [$inst getName] -> cluster kind]} continue
    regsub {^inv_[0-9]+$} $kind inv kind
    if {$kind ni {tiehi tielo}} {
      dict lappend spares $kind [list $inst $cluster]
    }
  }
  dict for {kind cells} $spares {
    puts "metal: [llength $cells] spares of kind $kind"
  }

  set dbu [$block getDbUnitsPerMicron]
  set touched {}

  proc pin_centre {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc find_or_make_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      puts "metal: new net $name"
    }
    return $net
  }

  # Spares and their tie nets are dont_touch, so that repair leaves them.
  # The mark is lifted for the move of the pin and set again.
  proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [concat [list $inst $net] [expr {$old eq "NULL" ? {} : [list $old]}]]
    set marks {}
    foreach object $held {
      lappend marks [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach object $held mark $marks {
      $object setDoNotTouch $mark
    }
  }

  # A spare is free while every input but its clock sits on its cluster's
  # tie nets and its output is open
  proc spare_is_free {inst cluster} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND CLOCK}} continue
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          return 0
        }
      } elseif {$net eq "NULL" || [$net getName] ni [list spare_c${cluster}_high spare_c${cluster}_low]} {
        return 0
      }
    }
    return 1
  }

  # moves
  foreach move $moves {
    lassign $move inst_name pin_name net_name where
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "$where: no instance $inst_name"
    }
    if {[string match spare_* [$inst getName]]} {
      error "$where: $inst_name is a spare, which only a gate line takes"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    set old [$iterm getNet]
    connect_pin $iterm [find_or_make_net $block $net_name]
    puts "metal: $inst_name/$pin_name moves from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
  }

  # gates, each on the nearest free spare of its kind to the pins it joins
  set picks [open $reports/6_2_metal_patch.txt w]
  foreach gate $gates {
    lassign $gate label kind connections where
    if {![dict exists $spares $kind]} {
      error "$where: the layout has no spares of kind $kind"
    }
    set points {}
    foreach {pin_name net_name} $connections {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        lappend points [concat [pin_centre $iterm] [string match spare_* [[$iterm getInst] getName]]]
      }
      foreach bterm [$net getBTerms] {
        lappend points [concat [pin_centre $bterm] 0]
      }
    }
    if {![llength $points]} {
      error "$where: gate $label joins no existing pin, so it has no place to be near"
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    set best ""
    foreach entry [dict get $spares $kind] {
      lassign $entry inst cluster
      if {![spare_is_free $inst $cluster]} continue
      set box [$inst getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $inst $distance]
      }
    }
    if {$best eq ""} {
      error "$where: no free spare of kind $kind is left"
    }
    lassign $best inst distance

    # reach to the pins of other cells than spares, for the record
    set box [$inst getBBox]
    set spans {}
    foreach point $points {
      lassign $point pin_x pin_y on_spare
      if {!$on_spare} {
        lappend spans [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      }
    }
    set spans [lsort -integer $spans]

    foreach {pin_name net_name} $connections {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        error "$where: [[$inst getMaster] getName] has no signal pin $pin_name"
      }
      connect_pin $iterm [find_or_make_net $block $net_name]
    }
    set line [format "gate %s: %s (%s), %.2f um from the centre of the %d pins that it joins" \
      $label [$inst getName] [[$inst getMaster] getName] [expr {double($distance) / $dbu}] [llength $points]]
    if {[llength $spans]} {
      append line [format ", %.2f to %.2f um from those of other cells than spares (Manhattan)" \
        [expr {double([lindex $spans 0]) / $dbu}] [expr {double([lindex $spans end]) / $dbu}]]
    }
    puts "metal: $line"
    puts $picks $line
  }

  # Nets left without any pin are removed, so that nothing routes them
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      puts "metal: $net_name has no pins left and is removed"
      dict unset touched $net_name
      odb::dbNet_destroy $net
    }
  }

  # load of every new or changed net at SS, from the placement
  # A driver that can't hold its net within the transition limit refuses the
  # whole patch, so that the patch splits the net over a strong spare.
  estimate_parasitics -placement
  set refusals {}
  foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers "port [$bterm getName]"
      }
    }
    set sta_net [get_nets [$net getName]]
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set line [format "net %s, driven by %s: %d pins, %.2f fF, transition %.1f ps" $net_name \
      [expr {[llength $drivers] ? [join $drivers ", "] : "nothing"}] \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [get_property $sta_net capacitance] $slew]
    puts "metal: $line"
    puts $picks $line
    if {[llength $drivers] != 1} {
      lappend refusals "$line: a net needs exactly one driver"
    } elseif {$slew > $::env(METAL_MAX_SLEW)} {
      lappend refusals "$line, over the $::env(METAL_MAX_SLEW) ps limit"
    }
  }
  close $picks
  if {[llength $refusals]} {
    foreach line $refusals {
      puts "metal: refused: $line"
    }
    error "metal: the patch is refused, [llength $refusals] nets fail; split a net over a strong spare buffer or inverter"
  }

  # Every net whose pins changed loses its wires, and is routed again alone
  set list [open $stage.nets w]
  foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $list $net_name
  }
  close $list
  puts "metal: [dict size $touched] nets to route"
  write_def $stage.patched.def

  # A DEF carries no dont_touch marks: list them, as they stand after the
  # patch, for the save step
  set marks [open $stage.dont_touch w]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $marks "inst [$inst getName]" }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $marks "net [$net getName]" }
  }
  close $marks

} elseif {$step eq "save"} {
  # database and constraints of the spliced DEF
  set_thread_count $::env(THREADS)
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_def $stage.spliced.def
  set block [ord::get_db_block]
  set count 0
  set marks [open $stage.dont_touch]
  foreach line [split [string trim [read $marks]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      error "metal: the spliced layout has no $kind $name, which was dont_touch"
    }
    $object setDoNotTouch 1
    incr count
  }
  close $marks
  puts "metal: $count dont_touch marks restored"
  write_db $stage.odb

  set ::scan_controls_free 1
  set ::clock_tree_built 1
  foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
  }
  write_sdc -no_timestamp $stage.sdc

} elseif {$step eq "report"} {
  set input_db $stage.odb
  set clock_tree_built 1
  source $::env(FLOW_SCRIPTS)/load_corners.tcl
  set block [ord::get_db_block]

  # Views, wire lengths and checks come ahead of extraction, which drops the
  # router's patches
  write_def $stage.def
  write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $stage.v

  set dbu [$block getDbUnitsPerMicron]
  set lengths {}
  set list [open $stage.nets]
  foreach net_name [split [string trim [read $list]] \n] {
    set wire [[$block findNet $net_name] getWire]
    dict set lengths $net_name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  }
  close $list

  # The router's own check of the whole spliced layout finds spacing faults,
  # shorts, opens and dead ends
  detailed_route -check_only -output_drc $reports/6_2_metal_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set markers 0
  set drc [open $reports/6_2_metal_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $drc
  set antennas [check_antennas -report_file $reports/6_2_metal_antenna.rpt]

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage.spef
  }
  report_stage 6_2_metal

  # patch nets, with the worst slack through their pins over both corners
  set lines {}
  dict for {net_name length} $lengths {
    set net [$block findNet $net_name]
    set setup ""
    set hold ""
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      foreach {kind property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ([set $kind] eq "" || $slack < [set $kind])} {
          set $kind $slack
        }
      }
    }
    lappend lines [format "patch net %s: %d pins, wire %.2f um, setup slack %s, hold slack %s" $net_name \
      [llength [$net getITerms]] $length \
      [expr {$setup eq "" ? "none" : [format "%.1f ps" $setup]}] [expr {$hold eq "" ? "none" : [format "%.1f ps" $hold]}]]
  }
  lappend lines "router check: $markers violations" "antenna violations: $antennas"

  set summary [open $reports/6_2_metal.txt a]
  foreach line $lines {
    puts $summary $line
    puts "6_2_metal: $line"
  }
  close $summary
  if {$markers || $antennas} {
    error "metal: the spliced layout has $markers router violations and $antennas antenna violations"
  }
} else {
  error "METAL_STEP is edit, save or report, not $step"
}
