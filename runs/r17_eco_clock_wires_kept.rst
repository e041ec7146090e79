r17: ECO with the clock wires kept and extraction in its own session
====================================================================

Run r17 is the next attempt after r16. It took r12's routed database through the ECO of r16
(unchanged cells locked around legalization, clock wires kept unless a cell on them moved or the net
reaches a memory or a port, 50 ps of hold margin) with one more change: the extraction before the
repair runs in an OpenROAD session of its own (``flow/eco_extract.tcl``), and the ECO reads only its
SPEF, so the database that the router resumes from keeps the router's patches. The change was made
in a scratch checkout of ``58c5154`` and is not in the flow; the patch is at the end of this record.
The final stage and the GDS followed. The sign-off checks that the ECO can move were run first
(``--only slack,electrical,antenna,routing,clocks``), and then every check.

.. image:: r17_layout.png
   :width: 480

From the ECO's log::

    ECO before: setup 0.228 ns (TNS 0.000), hold -0.027 ns (TNS -0.510)
    [INFO RSZ-0046] Found 103 endpoints with hold violations.
    [INFO FLW-0930] Clock nets kept with their wires: 1861
    [INFO DRT-0199]   Number of violations = 10841.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 5 net violations.
    [INFO ANT-0002] Found 1 net violations.
    [INFO ANT-0002] Found 0 net violations.
    ECO after: setup 0.203 ns (TNS 0.000), hold 0.044 ns (TNS 0.000)

The detailed route converged as the full reroute does (10,841 markers in its first iteration against
10,415 in r12, and none at the end), so the extraction was the cause of r16's failure. From the
partial sign-off::

    PASS  antenna      1 of 1 items passed, 64 s
    PASS  electrical   19 of 19 items passed, 112 s
    PASS  slack        42 of 42 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 219 s
    PASS  routing      6 of 6 items passed, 356 s
    figures: wire_length_um=2.0436e+06 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497

.. list-table::
   :header-rows: 1

   * - Run
     - ECO hold margin
     - Hold cells (whole flow)
     - Hold repair area (um2)
     - Cell area (um2)
     - Setup (ns)
     - Hold, fast corner (ns)
   * - r12 (every signal wire routed again)
     - 100 ps
     - 657
     - 10,729
     - 847,085
     - +0.198
     - +0.066
   * - r17 (clock wires kept)
     - 50 ps
     - 395
     - 6,450
     - 842,780
     - +0.203
     - +0.044

The ECO's own hold figure now equals sign-off's within 1 ps, where the reroute of the clock nets had
made it unreliable.

A whole run of the sign-off command followed on the same results, from the scratch checkout, with the
kit's extra DRC rules::

    PASS  power        4 of 4 items passed, 369 s
    PASS  ir           2 of 2 items passed, 446 s
    PASS  lvs          11 of 11 items passed, 648 s
    PASS  drc          3 of 3 items passed, 2546 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_sample_interval_cycles=12 bench_decision_latency_cycles=5 synth_cells=33308 die_area_um2=2.077e+06 core_area_um2=2.0149e+06 cell_area_um2=8.4278e+05 wire_length_um=2.0436e+06 power_mw=100.34 period_ns=7.142 setup_slack_ns=0.20252 hold_slack_ns=0.044497 timed_endpoints=45778 exceptions=6 excepted_endpoints=616 max_delays_ns=47.142 die_aspect_ratio=1.2501
    SIGNOFF PASS gavarnie_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

So the sign-off command passes r17's database. It is still not a release: the patch is not in the
flow, and neither ``make signoff`` nor our own checks (scan shift, four-state, lane-to-tree, port
clocks, floorplan, views) ran on it. The next step is to commit the patch and take it through
``make signoff`` from a clean checkout.

The patch below applies to ``58c5154`` with ``git apply`` and gives exactly the files of the run. Two
things must change when it goes into the flow. ``flow/eco_extract.tcl`` must join the ECO stage's
inputs in the Makefile, or a change to it would not redo the stage. The corner scaling of the SPEF is
written twice, once in the patch and once in ``read_extracted``, and should become one procedure that
both the extraction before and the extraction after the repair call.

The patch, as run::

    diff --git a/flow/eco.mk b/flow/eco.mk
    index 9a4a4b8..ed94248 100644
    --- a/flow/eco.mk
    +++ b/flow/eco.mk
    @@ -1,10 +1,10 @@
     # Timing ECO settings of gavarnie_ec

    -# The ECO routes every net again, clock nets too, and that moved a register's
    -# clock by about 65 ps in r09 (repaired to +40 ps, routed at -25 ps), so hold
    -# keeps 100 ps.
    +# Clock nets keep their wires through the ECO, so hold keeps 50 ps of margin.
    +# When they were routed again, one register's clock moved by about 65 ps
    +# (r09), and hold needed 100 ps.
     export ECO_SETUP_MARGIN = 0.03
    -export ECO_HOLD_MARGIN = 0.1
    +export ECO_HOLD_MARGIN = 0.05

     # The reroute took the slew at u_preload A_DIN[24] from under the pin's limit
     # of 0.595 ns (r09) to 0.625 ns (r10), so slew and capacitance keep 10%.
    diff --git a/flow/eco.tcl b/flow/eco.tcl
    index d272b22..cc429f9 100644
    --- a/flow/eco.tcl
    +++ b/flow/eco.tcl
    @@ -35,7 +35,14 @@ proc report_slacks {label} {
     # Without an estimate set, a new buffer's net had no wire at all, and the ECO
     # of r09 put an sg13g2_buf_1 on 338 fF that it saw as free (-0.84 ns as routed).
     estimate_parasitics -placement
    -read_extracted 5_4_eco_before
    +set nominal $::env(RESULTS_DIR)/5_4_eco_before.spef
    +exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/5_3_fillcell.odb ECO_EXTRACT_SPEF=$nominal \
    +  openroad -no_init -exit -threads 1 $::env(GAVARNIE_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr
    +foreach {corner scale} {slow 1.12 fast 0.88} {
    +  set scaled $::env(RESULTS_DIR)/5_4_eco_before_$corner.spef
    +  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $scaled
    +  read_spef -corner $corner $scaled
    +}
     report_slacks before
     report_checks -path_delay max -group_path_count 5 -format end
     report_checks -path_delay min -group_path_count 5 -format end
    @@ -46,24 +53,60 @@ global_route -start_incremental
     if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
       set_dont_use $::env(DONT_USE_CELLS)
     }
    +set placed_before [dict create]
    +foreach inst [$block getInsts] {
    +  dict set placed_before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    +}
     repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
     repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
     repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    +
    +# Only new and resized cells are legalized, so the other cells and their
    +# wires stay where they are.
    +set locked {}
    +foreach inst [$block getInsts] {
    +  set name [$inst getName]
    +  if {![dict exists $placed_before $name]} continue
    +  if {[lindex [dict get $placed_before $name] 0] ne [$inst getMaster]} continue
    +  if {[$inst getPlacementStatus] ne "PLACED"} continue
    +  $inst setPlacementStatus LOCKED
    +  lappend locked $inst
    +}
     detailed_placement
    +foreach inst $locked {
    +  $inst setPlacementStatus PLACED
    +}
     check_placement -verbose

     # Routing
     # The router cannot finish part of a routed database here: it stops on
     # reading back its own off-track jogs at memory and block pins (DRT-1010), and
     # with those nets cleared it routed every net again over the old wires. So
    -# every signal wire is removed, and the nets are routed again from their
    -# guides, which the incremental global route has renewed for the repaired nets.
    +# every data wire is removed, and the nets are routed again from their guides,
    +# which the incremental global route has renewed for the repaired nets. Clock
    +# nets keep their wires, so that register clocks stay as the tree was routed,
    +# unless a cell on them moved or the net reaches a memory or a port.
     global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    +set kept 0
     foreach net [$block getNets] {
    -  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    +  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    +  set keep [expr {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0}]
    +  foreach iterm [$net getITerms] {
    +    if {!$keep} break
    +    set inst [$iterm getInst]
    +    set name [$inst getName]
    +    if {[[$inst getMaster] isBlock] || ![dict exists $placed_before $name]
    +        || [dict get $placed_before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    +      set keep 0
    +    }
    +  }
    +  if {$keep} {
    +    incr kept
    +  } else {
         odb::dbWire_destroy [$net getWire]
       }
     }
    +utl::info FLW 930 "Clock nets kept with their wires: $kept"
     detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

     # Antennas
    diff --git a/flow/eco_extract.tcl b/flow/eco_extract.tcl
    new file mode 100644
    index 0000000..d2bd602
    --- /dev/null
    +++ b/flow/eco_extract.tcl
    @@ -0,0 +1,6 @@
    +# Extraction of the routed database in a session of its own, so that the
    +# ECO's database keeps the router's patches
    +read_db $::env(ECO_EXTRACT_ODB)
    +define_process_corner -ext_model_index 0 X
    +extract_parasitics -ext_model_file $::env(RCX_RULES)
    +write_spef $::env(ECO_EXTRACT_SPEF)
