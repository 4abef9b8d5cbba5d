# 900 MHZ SPEED GRADE
# The base's RTL in the base's outline, with the base's pins, at a 1,111 ps
# clock. Only what differs from flow/settings.mk stands here. Synthesis,
# repair and the tree take the period from the constraints.
export CLOCK_PERIOD = 1111

# FLOORPLAN
# Every signal pin is copied from the base's layout.
export PIN_LAYOUT_DEF = build/flow/final/$(DESIGN_NAME).def

# REPAIR
# The grade takes no late change, so repair may rebuild cones for speed.
export REPAIR_KEEP_LOGIC = 0

# CLOCK TREE
# The grade keeps the tree of release 1.5, without the free tree's chain or
# the leaf sizing on extracted wires.
export CLOCK_FREE_TREE_DELAY = 0
export CLOCK_LEAF_WINDOW     = 0
# Sign-off's window for port registers is 5% of the shorter period, 55.6 ps,
# and the advance leaves the base's 18.6 ps of it.
export PORT_CLOCK_ADVANCE = slow:37

# SPARE CELLS
# The grade takes no spare cells in this release.
export SPARE_GRID =
# Without spares the chains keep the first stitch, whose last chain is 7
# flops shorter than the others.
export SCAN_CHAIN_SPREAD_MAX = 7
