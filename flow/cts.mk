# Clock tree: the kit's fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Filling, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
