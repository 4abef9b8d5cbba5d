# 900 MHZ SPEED GRADE
# The base's RTL in the base's outline, with the base's pins, at a 1,111 ps
# clock. Only what differs from flow/settings.mk stands here. Synthesis,
# repair and the tree take the period from the constraints.
export CLOCK_PERIOD = 1111

# FLOORPLAN
# Every signal pin is copied from the base's layout.
export PIN_LAYOUT_DEF = build/flow/final/$(DESIGN_NAME).def

# POWER GRID
# M8 at half the base's pitch. With the base's grid the grade's macro power
# dropped VSS by 2.71% at the return buffer, and with this one by 1.63%.
export GRID_M8_PITCH = 10.8
