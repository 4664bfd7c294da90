# LEF abstract, netlists and parasitics of a revision

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(VIEW_DB)
set views $::env(VIEWS_DIR)

# Every layer that the block uses is blocked whole, so the top reaches it
# only at its pins: signals on M4 to M7 at the edges, supplies on the M9 straps
write_abstract_lef -bloat_occupied_layers $views/punata.lef

# logical netlist, and the one for LVS with every physical cell and the supplies
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/punata.v
write_verilog -include_pwr_gnd $views/punata_lvs.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/punata.spef
