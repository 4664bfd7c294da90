# Netlist of a stage's database, optionally without some output ports

set input_db $::env(NETLIST_DB)
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
foreach port $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match "$port\\\[*\\\]" [$bterm getName]] || [$bterm getName] eq $port} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_OUT)
