# gavarnie_ec functional mode

set clk_period 7.142
set hclk_period 20.0
source constraints/gavarnie_ec_clocks.sdc

# Sign-off holds the scan enable low in this mode. The flow leaves it free, so
# that the shift paths between scan flops get their hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Core ports
set core_inputs [get_ports {rst_n rx_* tx_*}]
set_input_delay {*}$core_clock -max 3.2 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# Decoder ports
set decoder_inputs [get_ports dec_*]
set_input_delay {*}$core_clock -max 3.6 $decoder_inputs
set_input_delay {*}$core_clock -min 0.0 $decoder_inputs

# Equalized output
set_output_delay {*}$core_clock -max 2.9 [get_ports eq_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports eq_*]

# AHB-Lite and fabric reset
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$fabric_clock -max 9.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 9.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Scan chains 0 to 6 on clk, chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.25 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$fabric_clock -max [expr {0.25 * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max [expr {0.25 * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

source constraints/gavarnie_ec_crossings.sdc
