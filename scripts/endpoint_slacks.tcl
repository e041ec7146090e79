# Setup slack of the worst endpoints at the slow corner, for one kind of parasitics
# Run with ODB, OUT and one of SPEF (a file), GRT=1 or PLACE=1 set.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner suffix sram_suffix} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$suffix.lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram_lib/${macro}_$sram_suffix.lib
  }
}
read_db $::env(ODB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/gavarnie_ec.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  set ::env(PLATFORM_DIR) $platform
  set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
  source flow/set_rc.tcl
  if {[info exists ::env(GRT)]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

report_checks -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end > $::env(OUT)
report_worst_slack -max
