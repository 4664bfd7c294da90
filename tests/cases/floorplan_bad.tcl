# A spoiled floorplan for the floorplan check, which must fail on it: the die
# is cut to a square, a macro is turned upside down, a data pin moves to the
# north edge, signal routing may use M8, one chain is broken and one piece of
# the power grid is taken out.

set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}

set bpin [lindex [[$block findBTerm {l2_wr_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 1000 [expr {[$die yMax] - 100}] 1100 [$die yMax]

set ::env(MAX_ROUTING_LAYER) M8

set scan_in [$block findBTerm {scan_in[3]}]
foreach iterm [[$scan_in getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    $iterm disconnect
  }
}

set grid_wire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_destroy [lindex [$grid_wire getWires] 0]
