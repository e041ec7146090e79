# Hand-off views of gavarnie_ec for one corner, in a session of its own
# Run with CORNER (slow, typ or fast), RESULTS and VIEWS set.

set corner $::env(CORNER)
set views $::env(VIEWS)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $::env(RESULTS)/6_final.odb
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_suffix.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_suffix.lib
}

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $views/gavarnie_ec_$corner.spef
read_spef $views/gavarnie_ec_$corner.spef

# Functional constraints, without port drivers
set ::clock_tree_built 1
set ::writing_views 1
read_sdc constraints/gavarnie_ec.sdc
set_propagated_clock [all_clocks]

# Reports
report_checks -path_delay max -group_path_count 5 -format end > $views/timing_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $views/timing_${corner}_hold.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $views/timing_${corner}_setup.rpt
report_worst_slack -max >> $views/timing_${corner}_setup.rpt
report_worst_slack -min >> $views/timing_${corner}_hold.rpt

# Timing model
# write_timing_model counts the source latency into the model, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gavarnie_ec_$corner $views/gavarnie_ec_$corner.lib

# Corner-free views, from the slow session only
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gavarnie_ec.lef
  write_verilog $views/gavarnie_ec.v
}
