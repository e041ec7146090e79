# Hand-off constraints of gavarnie_ec for one mode, as the timer reads them
# Run with MODE (func or shift), RESULTS and VIEWS set, after views.tcl has written each corner's SPEF.

set mode $::env(MODE)
set views $::env(VIEWS)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Every corner with its own parasitics
# The port budgets name a reference register, and with all three corners
# loaded it is the one nearest the mean clock arrival at each of them.
define_corners slow typ fast
foreach {corner corner_suffix sram_suffix} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_dir/${macro}_$sram_suffix.lib
  }
}
read_db $::env(RESULTS)/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $views/gavarnie_ec_$corner.spef
}

# Constraints of the mode, without port drivers
set ::clock_tree_built 1
set ::writing_views 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/gavarnie_ec[dict get {func "" shift _shift} $mode].sdc
write_sdc -no_timestamp $views/gavarnie_ec_$mode.sdc
