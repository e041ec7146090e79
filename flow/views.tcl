# Hand-off views of gavarnie_ec for one corner and one mode, in a session of its own
# Run with CORNER (slow, typ or fast), MODE (func or shift), RESULTS and VIEWS set.

set corner $::env(CORNER)
set mode $::env(MODE)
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
# The extraction is nominal and runs once, in the slow functional session,
# which must come first. Each corner's copy scales the capacitance unit.
source flow/corners.tcl
if {$corner eq "slow" && $mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $views/gavarnie_ec_typ.spef
  foreach scaled [dict keys $::corner_scales] {
    scale_spef $views/gavarnie_ec_typ.spef $scaled $views/gavarnie_ec_$scaled.spef
  }
}
read_spef $views/gavarnie_ec_$corner.spef

# Constraints of the mode as sign-off reads them, without port drivers
set ::clock_tree_built 1
set ::writing_views 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/gavarnie_ec[dict get {func "" shift _shift} $mode].sdc
set_propagated_clock [all_clocks]

# Reports
set report $views/timing_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format end > ${report}_setup.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> ${report}_setup.rpt
report_worst_slack -max -digits 4 >> ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > ${report}_hold.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} >> ${report}_hold.rpt
report_worst_slack -min -digits 4 >> ${report}_hold.rpt

# Timing model of the functional mode
# write_timing_model counts the source latency into the model, so it is set to
# zero. It also takes the port loads out, but the delay calculation keeps the
# parasitics it reduced with them until the SPEF is read again, and the output
# tables would count the load a second time at the top level.
if {$mode eq "func"} {
  set_clock_latency -source 0 [all_clocks]
  set_load 0 [all_outputs]
  read_spef $views/gavarnie_ec_$corner.spef
  write_timing_model -library_name gavarnie_ec_$corner $views/gavarnie_ec_$corner.lib
}

# Corner-free views, from the slow functional session only
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/gavarnie_ec.lef
  write_verilog $views/gavarnie_ec.v

  # The abstract obstructs every layer over the whole block. The chip places its
  # monitor in the keep-out, where the block has no cells and no Metal1 to
  # Metal4, so those layers are obstructed around the keep-out only. TopMetal1
  # holds nothing but the supply pins, which an obstruction would cover.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set keepout_x [expr {$width - [$die dy] / 4 / double($dbu)}]
  set keepout_y [expr {[$die dy] / 4 / double($dbu)}]
  set lef [open $views/gavarnie_ec.lef]
  set text [read $lef]
  close $lef
  set whole [format "RECT  0 0 %g %g ;" $width $height]
  foreach layer {Metal1 Metal2 Metal3 Metal4 TopMetal1} {
    set block_rect "    LAYER $layer ;\n     $whole\n"
    if {[string first $block_rect $text] < 0} {
      utl::error FLW 940 "The abstract has no whole-block $layer obstruction to reshape"
    }
    if {$layer eq "TopMetal1"} {
      set rects ""
    } else {
      set rects [format "    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" \
        $layer $keepout_x $height $keepout_x $keepout_y $width $height]
    }
    set text [string map [list $block_rect $rects] $text]
  }
  set lef [open $views/gavarnie_ec.lef w]
  puts -nonewline $lef $text
  close $lef
}
