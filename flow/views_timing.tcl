# Timing views of a revision at one corner: a mode's SDC, or its Liberty model

set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEWS_DIR)/punata.spef

set mode $::env(VIEW_MODE)
if {$::env(VIEW_KIND) eq "sdc"} {
  write_sdc -no_timestamp $::env(VIEWS_DIR)/punata_$mode.sdc
} else {
  set tag [dict get {slow ss typical tt fast ff} $::env(VIEW_CORNER)]
  write_timing_model -library_name punata_${mode}_$tag $::env(VIEWS_DIR)/punata_${mode}_$tag.lib
}
