# Read-back of the hand-off netlist, SPEF, SDC and Liberty model of gavarnie_ec in OpenSTA
# Run with: VIEWS=DIR CORNER=slow|typ|fast MODE=func|shift PLATFORM_DIR=DIR sta -no_init -no_splash -exit scripts/views_sta.tcl

set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner_suffix.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_suffix.lib
}
read_verilog $views/gavarnie_ec.v
link_design gavarnie_ec

# The SDC goes first: a port load set after the parasitics are reduced is not
# timed until the SPEF is read again.
read_sdc $views/gavarnie_ec_$mode.sdc
read_spef $views/gavarnie_ec_$corner.spef

# Parasitics
# Tie cells, clock-tree dummy loads and unused memory outputs drive no load
# and have no wire, so only a driver with a load must be annotated.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} { return 0 }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  incr unannotated
  if {[load_count $driver] > 0} {
    incr loaded
    puts "VIEWS unannotated_loaded $driver"
  }
}
puts "VIEWS unannotated $unannotated loaded $loaded"

# Worst slack
puts "VIEWS slack setup [format %.4f [worst_slack -max]]"
puts "VIEWS slack hold [format %.4f [worst_slack -min]]"
if {$mode ne "func"} { exit }

# Port timing of the flat block, as the timing model counts it
# The model leaves out derates and port delays, so the derates are removed
# here, and each margin counts from the port's own arrival.
unset_timing_derate

# Launch edge of a path, from its tag
proc edge_time {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} { return 0.0 }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Inputs: setup and hold at the port
foreach port {rx_sample[0] rx_sample[11] rx_valid dec_early_valid dec_final_symbol[2] tx_symbol[1] hsel haddr[0] hwdata[31] hwrite} {
  foreach {side min_max} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 50 -endpoint_path_count 1] {
      if {![$path_end is_check] || [$path_end is_output_delay]} continue
      set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set clock [$path_end target_clk_delay]
      set margin [expr {$side eq "setup" ? $data - $clock : $clock - $data}]
      set margin [expr {($margin + [$path_end margin]) * 1e9}]
      if {$worst eq "" || $margin > $worst} { set worst $margin }
    }
    if {$worst ne ""} { puts "VIEWS port $port $side [format %.4f $worst]" }
  }
}

# Outputs: clock to output
foreach port {eq_valid eq_sample[0] eq_sample[13] eq_decision[2] hrdata[0] hrdata[31] hreadyout hresp} {
  foreach path_end [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set path [$path_end path]
    set output [expr {([$path_end data_arrival_time] - [edge_time $path]) * 1e9}]
    puts "VIEWS port $port output [format %.4f $output]"
  }
}

# Ports of the design and of the model
foreach port [get_ports *] {
  puts "VIEWS design_port [get_full_name $port] [get_property $port direction]"
}

read_liberty $views/gavarnie_ec_$corner.lib
foreach pin [get_lib_pins gavarnie_ec_$corner/gavarnie_ec/*] {
  puts "VIEWS model_pin [get_full_name $pin] [get_property $pin direction]"
}
