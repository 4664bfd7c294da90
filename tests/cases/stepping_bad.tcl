# A spoiled stepping for its target check, which must fail on it: a twentieth
# of the cells shift by a site, a register is added and a macro moves, a VDD
# stripe goes, eight buffers delay the worst register at SS, a fifth of the
# cells are renamed as hold buffers and a third become SLVT.

set block [ord::get_db_block]
set db [ord::get_db]

foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
  set end_pin [$path_end endpoint]
  if {![$end_pin is_top_level_port]} break
}
unset_dont_touch [get_cells -of_objects $end_pin]
for {set count 0} {$count < 8} {incr count} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $end_pin -buffer_name spoiled_delay -net_name spoiled_delay_net
}

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  incr count
  if {$count % 20 == 7} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 54}] $y
  }
  if {$count % 3 == 0 && ![string match *_SL [$master getName]]} {
    set name [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} [$master getName]]
    set faster [$db findMaster $name]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
  if {$count % 5 == 1 && ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
    $inst rename "hold_spoiled_$count"
  }
}

odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spoiled_register

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 1080}]
    break
  }
}

set vdd [$block findNet VDD]
set swire [lindex [$vdd getSWires] 0]
set stripe [lindex [$swire getWires] 0]
odb::dbSBox_destroy $stripe
