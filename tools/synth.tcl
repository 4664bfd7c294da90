# Synthesis of the flat top, with files and settings from make

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set threads    $::env(THREADS)

set_thread_count $threads

# libraries: the first Vt gives the flops and clock buffers, macros come last
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# registers stay as the RTL names them, with their stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Every large memory is a macro, so register arrays such as the outstanding-write
# table and the merge CAM are built from flops whatever their size.
set_memory_limit 65536

# sources
set rtl_options [list -top $top -unit_per_file]
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $name=$value
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# constraints
foreach sdc $::env(SDC_FILES) {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth_paths.txt
