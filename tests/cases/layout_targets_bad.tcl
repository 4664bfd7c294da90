# A spoiled layout for the layout-target check, which must fail on it: a third
# of the cells become SLVT, a fifth of them are renamed as hold buffers, one
# port register and one macro take their clock straight from the port. The
# clock port's net and the macro's branch are kept from repair, so both are
# released first.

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
$clock_net setDoNotTouch 0
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_west.wr_valid\[1\]*} [string map {\\ {}} [$inst getName]]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "the bad case finds no port register u_west.wr_valid\[1\]"
}
set pin [$register findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $clock_net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match -nocase clk [[$iterm getMTerm] getName]]} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $clock_net
      }
    }
    break
  }
}
