# Routing and finishing settings of gavarnie_ec

# Fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
