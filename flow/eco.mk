# Timing ECO settings of gavarnie_ec

# The ECO routes every net again, clock nets too, and that moved a register's
# clock by about 65 ps in r09 (repaired to +40 ps, routed at -25 ps), so hold
# keeps 100 ps.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.1

# The reroute took the slew at u_preload A_DIN[24] from under the pin's limit
# of 0.595 ns (r09) to 0.625 ns (r10), so slew and capacitance keep 10%.
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
