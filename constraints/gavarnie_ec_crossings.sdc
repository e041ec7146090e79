# Crossings between clk and hclk for every mode of gavarnie_ec

set crossing_bound [expr {min($clk_period, $hclk_period)}]

# clk and hclk are asynchronous. Every crossing ends in an ec_sync pair or a
# handshake flop, so only its delay is bounded, to one period of the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound

# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The same bound in the other direction, for the same reason.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound

# No hold relation in this direction either.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
