# Timing ECO settings of gavarnie_ec

# Clock nets keep their wires through the ECO, so hold keeps 50 ps of margin.
# When they were routed again, one register's clock moved by about 65 ps
# (r09), and hold needed 100 ps.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.05

# The reroute took the slew at u_preload A_DIN[24] from under the pin's limit
# of 0.595 ns (r09) to 0.625 ns (r10), so slew and capacitance keep 10%.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
