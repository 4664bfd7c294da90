# A spoiled layout for the layout-target check, which must fail on it: a third
# of the cells become SLVT, a fifth of them are renamed as hold buffers, one
# port register and one macro take their clock straight from the port.

set block [ord::get_db_block]
set db [ord::get_db]

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr count
  if {$count % 3 == 0 && ![string match *_SL [$master getName]] && ![$inst isDoNotTouch]} {
    set name [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} [$master getName]]
    set faster [$db findMaster $name]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
    }
  }
  if {$count % 5 == 1 && ![$inst isDoNotTouch]} {
    $inst rename "hold_spoiled_$count"
  }
}

set clock_net [[$block findBTerm clk] getNet]
set register [$block findInst {u_west.wr_valid[1]$_DFFE_PP_}]
if {$register ne "NULL"} {
  set pin [$register findITerm CLK]
  $pin disconnect
  $pin connect $clock_net
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match -nocase clk [[$iterm getMTerm] getName]]} {
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    break
  }
}
