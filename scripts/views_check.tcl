# Read-back of a revision's views, one kind of check a session

set kind $::env(CHECK_KIND)
set views $::env(VIEWS_DIR)
set check $::env(VIEW_CHECK_DIR)

# slack of every port, max and min, in ps
proc write_port_slack {file} {
  set out [open $file w]
  foreach port [get_ports *] {
    puts $out [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $out
}

# A black box has no registers to take a mean clock arrival from, so both
# port runs count the budgets from the clock edge at the block's clock pin,
# with the clocks propagated inside the block.
proc read_port_constraints {} {
  set ::clock_tree_built 0
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
}

switch $kind {
  lef {
    read_lef $::env(TECH_LEF)
    read_lef $views/punata.lef
    set db [ord::get_db]
    set scale [expr {double([[$db getTech] getDbUnitsPerMicron])}]
    set master [$db findMaster punata]
    if {$master eq "NULL"} {
      error "the LEF abstract has no macro punata"
    }
    set out [open $check/lef.txt w]
    puts $out [format "macro %s %s %.3f %.3f" [$master getName] [$master getType] \
      [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          puts $out [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
            [$mterm getSigType] [[$box getTechLayer] getName] [expr {[$box xMin] / $scale}] \
            [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      dict incr blocked [[$box getTechLayer] getName]
    }
    dict for {layer count} $blocked {
      puts $out "obstruction $layer $count"
    }
    close $out
  }

  flow {
    set input_db $::env(VIEW_DB)
    set clock_tree_built 1
    source $::env(FLOW_SCRIPTS)/load_corners.tcl
    foreach corner {slow fast} {
      read_spef -corner $corner $views/punata.spef
    }
    set out [open $check/flow.txt w]
    foreach scene [sta::scenes] {
      puts $out [format "%s setup %.1f %.1f hold %.1f %.1f" [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
    }
    close $out
  }

  flat {
    set_thread_count $::env(THREADS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_db $::env(VIEW_DB)
    read_port_constraints
    read_spef $views/punata.spef
    set slack $check/flat_$::env(VIEW_MODE)_$::env(VIEW_CORNER).txt
    write_port_slack $slack

    # mean clock arrival at the registers, from which sign-off counts the budgets
    set ::clock_tree_built 1
    set out [open $slack a]
    foreach clock {clk ring_clk} {
      puts $out [format "# %s mean arrival %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $out
  }

  model {
    # wrapper with the block's own ports, from the logical netlist
    set names {}
    set declarations {}
    set netlist [open $views/punata.v]
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend names $name
        lappend declarations "  $direction $range$name;"
      } elseif {[llength $names] && ![regexp {^\s*$} $line]} {
        break
      }
    }
    close $netlist
    if {![llength $names]} {
      error "no port declarations in $views/punata.v"
    }
    set wrapper $check/punata_wrapper.v
    set out [open $wrapper w]
    puts $out "module punata_wrapper ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out "  punata u_punata ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
    puts $out "endmodule"
    close $out

    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
      read_lef $lef
    }
    read_lef $views/punata.lef
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    read_liberty $::env(VIEW_MODEL)
    read_verilog $wrapper
    link_design punata_wrapper
    read_port_constraints
    write_port_slack $check/model_$::env(VIEW_MODE)_$::env(VIEW_CORNER).txt
  }

  source - sdc {
    # A mode's timing at SS, once from the database with the committed
    # constraints, once from the logical netlist with the written SDC
    set_thread_count $::env(THREADS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib $::env(VIEW_LIBS) {
      read_liberty $lib
    }
    set mode $::env(VIEW_MODE)
    if {$kind eq "source"} {
      read_db $::env(VIEW_DB)
      set clock_tree_built 1
      read_sdc $::env(VIEW_SDC)
    } else {
      read_verilog $views/punata.v
      link_design punata
      read_sdc $views/punata_$mode.sdc
    }
    read_spef $views/punata.spef
    set out [open $check/${kind}_$mode.txt w]
    puts $out [format "%s setup %.1f %.1f hold %.1f %.1f" $mode \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    close $out
  }

  lvs {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/punata_lvs.v
    link_design punata
    set block [ord::get_db_block]
    set out [open $check/lvs.txt w]
    puts $out "instances [llength [$block getInsts]]"
    puts $out "ports [llength [$block getBTerms]]"
    close $out
  }

  default {
    error "unknown check kind $kind"
  }
}
