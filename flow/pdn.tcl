# Power grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh, pins on M9

set input_db $::env(FLOW_DIR)/2_2_scan_swap.odb
source $::env(FLOW_SCRIPTS)/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# With PDN_M5_OFFSET centred, the core's M5 pairs stand as far from the west
# edge as from the east one, and at least the base's 0.3 um from either. A
# pair that ends at an edge pulls the M6 straps and their vias up to the pins
# there.
set m5_offset $::env(PDN_M5_OFFSET)
if {$m5_offset eq "centred"} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pair [expr {2 * 0.12 + 0.072}]
  set pairs [expr {int(floor(($die_width - $pair - 2 * 0.3) / $::env(PDN_M5_PITCH)))}]
  set m5_offset [expr {round(($die_width - $pairs * $::env(PDN_M5_PITCH) - $pair) / 2 / 0.012) * 0.012}]
  puts "power grid: M5 straps from $m5_offset um, $pairs pitches"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $m5_offset
# A revision may leave the M6 straps out (PDN_M6_PITCH empty)
set m6_straps [expr {$::env(PDN_M6_PITCH) ne ""}]
if {$m6_straps} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.5
}
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -spacing [expr {$::env(PDN_MESH_PITCH) / 2 - $::env(PDN_MESH_WIDTH)}] -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -pitch $::env(PDN_MESH_PITCH) \
  -spacing [expr {$::env(PDN_MESH_PITCH) / 2 - $::env(PDN_MESH_WIDTH)}] -offset $::env(PDN_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$m6_straps} {
  add_pdn_connect -grid core -layers {M5 M6}
}

# M8 runs the same way as M6, between its straps, so the mesh comes down to the
# M5 straps through stacked vias. These, and the vias from M8 to M9, break the
# cut spacing of the kit at the default pitch of their arrays. A full-width
# stack leaves pads 1.5 um tall on M6 and M7, past the kit's 0.64 um limit on
# M6, so the stacks keep to eight cuts a side (0.58 um).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_M5_M8_CUT_PITCH) \
  -max_rows $::env(PDN_STACK_CUTS) -max_columns $::env(PDN_STACK_CUTS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# macros: their M4 supply stripes meet M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
if {$m6_straps} {
  add_pdn_connect -grid macros -layers {M5 M6}
}

# The core straps stop at the macros, so without stacks of their own the
# macros and the cells in the channels beside them were fed sideways along
# M6 and dropped 3 to 5% at the slow sign-off's current. Their M5 straps now
# meet the M8 mesh above them too.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $::env(PDN_M5_M8_CUT_PITCH) \
  -max_rows $::env(PDN_MACRO_STACK_CUTS) -max_columns $::env(PDN_MACRO_STACK_CUTS)

# Macros named in PDN_FULL_STACK_MACROS keep the core's cut count in their
# stacks where the other macros' stacks have fewer cuts, and their M5 straps
# stand every PDN_FULL_STACK_M5_PITCH.
if {$::env(PDN_FULL_STACK_MACROS) ne ""} {
  define_pdn_grid -name macros_full_stacks -voltage_domains CORE -macro -cells $::env(PDN_FULL_STACK_MACROS) \
    -halo $::env(MACRO_HALO)
  add_pdn_stripe -grid macros_full_stacks -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_FULL_STACK_M5_PITCH) \
    -offset 0.3
  add_pdn_connect -grid macros_full_stacks -layers {M4 M5}
  if {$m6_straps} {
    add_pdn_connect -grid macros_full_stacks -layers {M5 M6}
  }
  add_pdn_connect -grid macros_full_stacks -layers {M5 M8} -cut_pitch $::env(PDN_M5_M8_CUT_PITCH) \
    -max_rows $::env(PDN_STACK_CUTS) -max_columns $::env(PDN_STACK_CUTS)
}

pdngen

# The rails and straps that reach the die's edge become pins as well. Only the
# M9 straps are the block's supply pins, so the others are taken off.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(PDN_PIN_LAYER)} {
          odb::dbBox_destroy $box
        }
      }
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_DIR)/pdn_$net.rpt
}

save_stage 2_3_pdn
