# COMPACT DERIVATIVE
# The base's RTL and synthesis at the base's clock, laid out anew in a die
# 22% smaller. Only what differs from flow/settings.mk stands here.

# FLOORPLAN
# Starting utilization 60%, the derivative's own: the base's 46% does not fit
# the core floorplan's room for the block. The outline follows from the
# netlist of the RTL freeze at 60%.
export CORE_UTILIZATION = 60
export DIE_HEIGHT       = 114.48
# Two rows of macros with the compare and select in the band between them
# (runs/compact.rst gives the trials of both plans).
export MACRO_PLAN       = rows
export MACRO_BAND_MIN   = 10.8
export CHANNEL_WIDTH    = 19.44
export SPINE_WIDTH      = 15.12
export NORTH_PIN_PLAN   = interfaces

# FLOORPLAN TARGETS
export PLACED_UTILIZATION_MAX = 70

# POWER GRID
export GRID_M8_PITCH  = 10.8
# The base's M5 offset puts a strap on the west edge of way 0's entry macro
# and footprint macro, where it gets no via to their supply bars. Three M5
# tracks further east every strap clears every macro edge by 0.13 um.
export GRID_M5_OFFSET = 1.224

# PLACEMENT
export PLACE_DENSITY = 0.70

# CLOCK TREE
# The U-BTB entry macros and the return buffer stand beside the root, so
# their trunks are short, and with the base's smallest trunk and macro
# buffers they led their registers by up to 44 ps. The two smallest sizes
# are added for them.
export SRAM_TRUNK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# The lookup and footprint gates hang on the root net, and their branches are
# deeper than the free tree of this smaller die: their registers came 8 to
# 17 ps after the free ones. The free tree is delayed to them.
export CLOCK_FREE_TREE_DELAY = 1
# On extracted wires the free tree's prefetch outputs came 16 ps later
# against the lookup registers than on placement wires.
export CLOCK_LEAF_WINDOW = 10

# CHECKS
# The utilization check holds the placed and routed derivative between its
# floorplan's 57% and the 70% that leaves room for the tree and repair.
export UTILIZATION_MIN = 57
export UTILIZATION_MAX = 70

# REPAIR
# The derivative takes no late change, so repair may rebuild cones.
export REPAIR_KEEP_LOGIC = 0

# SPARE CELLS
# The derivative takes no spare cells in this release.
export SPARE_GRID =
# Without spares the chains keep the first stitch, whose last chain is 7
# flops shorter than the others.
export SCAN_CHAIN_SPREAD_MAX = 7
