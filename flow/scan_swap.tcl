# Scan flops in place of the plain ones, their enables on scan_en

set input_db $::env(FLOW_DIR)/2_1_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  error "port $::env(SCAN_ENABLE_PORT) drives no net"
}

# The scan input stays open until the chains are stitched after global
# placement, since only then are the neighbours known.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster $twin_name]

  # The twins have two more pins, so the instance is made anew under its
  # own name and takes over the nets of the old one.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

save_stage 2_2_scan_swap
