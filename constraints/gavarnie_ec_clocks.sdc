# Clocks, port electrical limits and derates for every mode of gavarnie_ec.
# The mode file sets clk_period and hclk_period before sourcing this one.

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.215 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Port drivers and loads
# The block's timing views are written without the drivers, because the
# timing model would count the clock port's driver into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
