# Timing ECO settings of gavarnie_ec

# The ECO routes every net again, clock nets too, and that moved a register's
# clock by about 65 ps in r09 (repaired to +40 ps, routed at -25 ps), so hold
# keeps 100 ps.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.1
