# Timing ECO on the routed database, against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(GAVARNIE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics by corner
# The extraction runs in an openroad session of its own. Run in this session,
# it drops the router's patches from the wires that the ECO keeps, and the
# router then fails on them (r16). The extraction is nominal, and each corner's
# copy scales its capacitance unit.
source $::env(GAVARNIE_FLOW)/corners.tcl

proc read_extracted {odb stem} {
  set nominal $::env(RESULTS_DIR)/$stem.spef
  exec env ECO_EXTRACT_ODB=$odb ECO_EXTRACT_SPEF=$nominal \
    openroad -no_init -exit -threads 1 $::env(GAVARNIE_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr
  foreach corner [dict keys $::corner_scales] {
    set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
    scale_spef $nominal $corner $scaled
    read_spef -corner $corner $scaled
  }
}

proc report_slacks {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
  puts [format "ECO %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $label $setup $setup_tns $hold $hold_tns]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The resizer estimates the nets that it changes or adds from the placement.
# Without an estimate set, a new buffer's net had no wire at all, and the ECO
# of r09 put an sg13g2_buf_1 on 338 fF that it saw as free (-0.84 ns as routed).
estimate_parasitics -placement
read_extracted $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before
report_slacks before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Repair
remove_fillers
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized, so the other cells and their
# wires stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} continue
  if {[lindex [dict get $placed_before $name] 0] ne [$inst getMaster]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Routing
# The router cannot finish part of a routed database here: it stops on
# reading back its own off-track jogs at memory and block pins (DRT-1010), and
# with those nets cleared it routed every net again over the old wires. So
# every data wire is removed, and the nets are routed again from their guides,
# which the incremental global route has renewed for the repaired nets. Clock
# nets keep their wires, so that register clocks stay as the tree was routed,
# unless a cell on them moved or the net reaches a memory or a port.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set keep [expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {!$keep} break
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $placed_before $name]
        || [dict get $placed_before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
      set keep 0
    }
  }
  if {$keep} {
    incr kept
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 930 "Clock nets kept with their wires: $kept"
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Antennas
# One round of diodes left 2 of 6 nets over the ratio in r09, so the repair
# and the routing are repeated while any remain, four times at most.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Slack as routed
read_extracted $::env(RESULTS_DIR)/5_route.odb 5_4_eco_after
report_slacks after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
