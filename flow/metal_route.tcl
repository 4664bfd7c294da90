# Scratch session of the metal-only ECO: the patch's nets routed alone

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

set stage $::env(FLOW_DIR)/6_2_metal
read_def $stage.patched.def
set block [ord::get_db_block]

set patch_nets {}
set list [open $stage.nets]
foreach name [split [string trim [read $list]] \n] {
  dict set patch_nets $name 1
}
close $list

# Every other net is held
# The router loads regular wires as its own and moves them to make way,
# clock trunks too. Each such net becomes special and its wires special
# wiring, which the routers take as fixed metal of that net.
set start [clock milliseconds]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "metal: %d nets held with %d shapes in %.1f s" $held $boxes [expr {([clock milliseconds] - $start) / 1000.0}]]

# route
# The grid's VSS rings reach past the die, which the global router reports
# once for every shape
suppress_message GRT 41
set_routing_layers -signal $::env(METAL_MIN_LAYER)-$::env(METAL_MAX_LAYER)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(FLOW_DIR)/reports/6_2_metal_route_drc.rpt \
  -bottom_routing_layer $::env(METAL_MIN_LAYER) -top_routing_layer $::env(METAL_MAX_LAYER) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -skip_antennas -verbose 1

write_def $stage.routed.def
