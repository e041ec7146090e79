# Timing ECO settings of gavarnie_ec

export ECO_SETUP_MARGIN = 0.03
export ECO_HOLD_MARGIN = 0.02
