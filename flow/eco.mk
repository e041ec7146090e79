# Timing ECO settings of gavarnie_ec

# Routing after the repair moved hold by up to 14 ps in r08 (repaired to
# 20 ps, routed at 6 ps), so hold keeps 40 ps.
export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.04
