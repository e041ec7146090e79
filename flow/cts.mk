# Clock tree settings of gavarnie_ec

# Liberty allows a fanout of 8, so the leaf clusters stay at 8 and the root
# is buffered every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# The tree builder picks sg13g2_buf_16 for every level when left to choose,
# though no leaf or trunk segment here needs more than sg13g2_buf_8. The clock
# tree was 12% of the cell area that way.
export CTS_BUF_LIST = sg13g2_buf_8

# Repair margins
# The estimates are scaled by corner as sign-off extracts (set_rc.tcl), and
# the ECO after routing repairs against extracted parasitics. Setup keeps
# 100 ps at global route for the spread between estimate and extraction on
# slow, heavily loaded nets, and hold keeps 30 ps.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.03
