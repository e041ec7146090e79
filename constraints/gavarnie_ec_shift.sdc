# gavarnie_ec scan shift mode

set clk_period 40.0
set hclk_period 40.0
source constraints/gavarnie_ec_clocks.sdc

# Shift mode: scan_en is held high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set port_budget [expr {0.25 * $clk_period}]

# Core, decoder and scan ports on clk
set core_inputs [get_ports {rst_n rx_* tx_* dec_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eq_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $port_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $port_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AHB-Lite, fabric reset and chain 7 on hclk
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[7]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* scan_out[7]}]
set_input_delay {*}$fabric_clock -max $port_budget $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max $port_budget $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Scan enable, which reaches the flops of both clocks
set_input_delay {*}$core_clock -max $port_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max $port_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0.0 -add_delay [get_ports scan_en]

source constraints/gavarnie_ec_crossings.sdc
