# Scan chains stitched by location

set input_db $::env(FLOW_DIR)/3_1_place_gp_initial.odb
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port whose clock reaches a flop, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# What a flop's data pin comes from, through buffers and inverters
proc data_source {inst} {
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$source findITerm A]
      continue
    }
    if {[$source findITerm SI] ne "NULL"} {
      return [list flop $source]
    }
    return ""
  }
  return ""
}

# Flops by clock domain
set domains [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $::env(SCAN_DOMAINS) $clock]} {
    error "flop [$inst getName] is clocked from '$clock', which has no scan chain"
  }
  dict set domains [$inst getName] $clock
  lappend flops $inst
}

# First stages of synchronizers: their data come from another clock or an
# asynchronous input. No chain may end on one, since its output would then
# reach a port in functional mode.
set first_stages [dict create]
foreach inst $flops {
  lassign [data_source $inst] kind source
  if {$kind eq "port" && [lsearch -exact $::env(SCAN_ASYNC_INPUTS) $source] >= 0} {
    dict set first_stages [$inst getName] 1
  } elseif {$kind eq "flop" && [dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# Order within a chain: up the west half of its strip, down the east half, so
# that it starts and ends near the south edge
proc strip_order {insts} {
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set half [expr {[llength $located] / 2}]
  set west [lsort -integer -index 2 [lrange $located 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $located $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc connect_port {port_name net} {
  global block
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    # a tie cell left without loads goes too
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Chains
if {$::env(SCAN_ORDER) ni {location gate}} {
  error "SCAN_ORDER is location or gate, not '$::env(SCAN_ORDER)'"
}
set report [open $::env(FLOW_DIR)/scan_chains.txt w]
foreach {clock chains} $::env(SCAN_DOMAINS) {
  lassign [split $chains -] first last
  set chain_count [expr {$last - $first + 1}]
  set members {}
  foreach inst $flops {
    if {[dict get $domains [$inst getName]] eq $clock} {
      lappend members [list $inst {*}[$inst getLocation]]
    }
  }
  if {[llength $members] < $chain_count} {
    error "clock $clock has [llength $members] flops for $chain_count chains"
  }

  # strips of equal count from west to east, balanced within one flop
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set strip {}
    foreach entry [lrange $members $start [expr {$start + $size - 1}]] {
      lappend strip [lindex $entry 0]
    }
    incr start $size
    set order [strip_order $strip]

    # Flops behind one clock gate go together, so that few scan inputs see
    # another gate's clock arrival and need hold buffers in shift. The groups
    # follow their mean place along the strip's route.
    if {$::env(SCAN_ORDER) eq "gate"} {
      set groups [dict create]
      set sums [dict create]
      set position 0
      foreach inst $order {
        set group [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $group $inst
        dict incr sums $group $position
        incr position
      }
      set ranked {}
      dict for {group group_flops} $groups {
        lappend ranked [list $group [expr {double([dict get $sums $group]) / [llength $group_flops]}]]
      }
      set order {}
      foreach entry [lsort -real -index 1 $ranked] {
        lappend order {*}[dict get $groups [lindex $entry 0]]
      }
    }

    # move a synchronizer's first stage off the end
    for {set k [expr {[llength $order] - 1}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [[lindex $order $k] getName]]} break
    }
    if {$k < 0} {
      error "chain [expr {$first + $chain}] holds only first stages of synchronizers"
    }
    if {$k != [llength $order] - 1} {
      set last_flop [lindex $order $k]
      set order [concat [lreplace $order $k $k] [list $last_flop]]
    }

    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$index\]"]
      $scan_in connect $net
    }
    set crossings 0
    set previous_clock ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
      set flop_clock [[$inst findITerm CLK] getNet]
      if {$previous_clock ne "" && $flop_clock ne $previous_clock} {
        incr crossings
      }
      set previous_clock $flop_clock
    }
    connect_port "$::env(SCAN_OUT_PORT)\[$index\]" $net
    puts $report "chain $index clock $clock length [llength $order] gate changes $crossings first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
puts "scan stitch: [llength $flops] flops, [dict size $first_stages] first stages of synchronizers"

save_stage 3_2_scan_stitch
