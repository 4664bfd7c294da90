# Read-back of a revision's views, one kind of check a session

set kind $::env(CHECK_KIND)
set views $::env(VIEWS_DIR)
set check $::env(VIEW_CHECK_DIR)

# worst setup slack from a port into one clock, in ps
proc port_clock_slack {port clock} {
  set paths [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max]
  if {![llength $paths]} {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

# Slack of every port, max and min, in ps. A bound that ignores the clock
# latency (VIEW_LATENCY_FREE, port:clock) cannot be read from a model, whose
# arcs contain the clock's insertion delay inside the block. Such a port's
# setup slack is taken over its other clocks, and the bound's own slack is
# written as a figure.
proc write_port_slack {file} {
  set latency_free {}
  foreach entry $::env(VIEW_LATENCY_FREE) {
    lassign [split $entry :] name clock
    dict lappend latency_free $name $clock
  }
  set out [open $file w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    if {[dict exists $latency_free $name]} {
      set setup INF
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set slack [port_clock_slack $port $clock_name]
        if {$clock_name in [dict get $latency_free $name]} {
          if {$slack ne "INF"} {
            lappend figures [format "# %s setup slack to %s, not compared, %s" $name $clock_name $slack]
          }
        } elseif {$slack ne "INF" && ($setup eq "INF" || $slack < $setup)} {
          set setup $slack
        }
      }
    }
    puts $out [format "%s %s %s %s" $name [get_property $port direction] $setup [get_property $port slack_min]]
  }
  if {[info exists figures]} {
    puts $out [join $figures \n]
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
