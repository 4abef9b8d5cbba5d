# DESIGN
export DESIGN_NAME    = owasco_btb
export FILTER_ENTRIES ?= 48
export NUM_CORES      ?= 8
# Clock period in ps; the port budgets in the constraints are shares of it.
export CLOCK_PERIOD   ?= 1250

# The RTL list is the one that sign-off reads, with the macro models added.
export RTL_FILES = \
	$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	rtl/macros/fakeram_256x64.sv \
	rtl/macros/fakeram7_256x32.sv \
	rtl/macros/fakeram7_128x64.sv
export SDC_FILE  = constraints/func.sdc
export SDC_DIR   = /opt/signoff

# PLATFORM
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF       = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_NAMES  = fakeram_256x64 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export SET_RC_TCL   = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS  = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE   = asap7sc7p5t

# Libraries by corner (SS 0.63 V 100 C, FF 0.77 V 0 C). LVT comes first so
# that flops and clock cells default to it; the RVT view is read for the kit
# clock gate that the RTL instantiates. The macro views come last because the
# first library sets the time unit. Synthesis and placement read the slow
# corner alone.
lib_group = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
macro_libs = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export LIB_FILES = $(call lib_group,LVT,SS) $(call lib_group,SLVT,SS) \
	$(call lib_group,RVT,SS) $(macro_libs)
export FAST_LIB_FILES = $(call lib_group,LVT,FF) $(call lib_group,SLVT,FF) \
	$(call lib_group,RVT,FF) $(macro_libs)

# SYNTHESIS
# Flops only as DFFHQNx1..x3, whose scan twins are SDFHx1..x3. Sequential
# cells stay LVT, RVT serves only the instantiated clock gates, and the
# thin x1p/xp cells are left out against pin congestion.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
	DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG* \
	*_ASAP7_75t_R \
	DFFHQN*_ASAP7_75t_SL
export SLVT_MAX_PERCENT = 25
export CLOCK_GATE_INSTANCES = u_cg_lookup u_cg_update u_cg_footprint u_cg_config \
	u_cg_fetch_port u_cg_be_port u_cg_fill_port u_cg_access_port

# FLOORPLAN
export CORE_UTILIZATION = 46
export CORE_ASPECT      = 1.5
# Frozen at RTL freeze: 194.40 x 129.60 um from the netlist of 1065b52
export DIE_HEIGHT       = 129.60
export CORE_MARGIN      = 2.16
export MACRO_HALO       = 2.16
# Macro plan: the U-BTB in columns with the C-BTB pair above them across a
# band of rows at least MACRO_BAND_MIN high. The west strip takes
# WEST_STRIP_SHARE of the width beside the U-BTB.
export MACRO_PLAN       = columns
export MACRO_BAND_MIN   = 10.8
export CHANNEL_WIDTH    = 24
export SPINE_WIDTH      = 18
export WEST_STRIP_SHARE = 0.58
export TAP_CELL_NAME    = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     = 25
# Pitch of the M8 straps of the power grid, in um. A macro's current leaves
# through the M5 to M8 via stacks where its M5 straps cross M8 straps of the
# same net. At 21.6 um those stacks and the M8 runs to M9 held 96% of the
# worst drop (VSS, 2.43%), at the return buffer's four VSS stacks of 1.5 mA
# each, and C-BTB slot 0 had four VDD stacks (2.07%). At 10.8 um these have
# six and eight, and the drop is 1.45% on VSS and 1.06% on VDD. The added
# straps take 1.0% of the router's M6 capacity and 0.3% of M7's.
export GRID_M8_PITCH    = 10.8
# Offset of the first M5 strap from the core's west edge, in um
export GRID_M5_OFFSET   = 1.08

# FLOORPLAN TARGETS
export SPINE_MIN_WIDTH        = 15
export PLACED_UTILIZATION_MAX = 65

# PINS
export WEST_PINS    = fetch_*
export NORTH_PINS   = l1i_*
export EAST_PINS    = be_*
export SOUTH_PINS   = clk rst_n scan_en scan_in* scan_out*
export IO_PLACER_H  = M4 M6
export IO_PLACER_V  = M5 M7
# North pins over the whole edge (edge) or by interface (interfaces)
export NORTH_PIN_PLAN = edge

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = 8
# The place stage stitches the chains again with the spare flops, to
# lengths within one flop of each other.
export SCAN_CHAIN_SPREAD_MAX = 1
export SCAN_SWAP   = DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
	DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
	DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L

# REPAIR
# Repair sizes and buffers the base's logic but rebuilds no cones of it, so
# the late changes, synthesized by the same script, meet the structure they
# were synthesized against. With rebuilt cones the netlist update spliced the
# stale-expansion drop behind late base signals, and the ECO revision's
# expander queue missed the clock by 761 ps before its repair, against
# 219 ps with the logic kept (runs/unit_gates_root.rst).
export REPAIR_KEEP_LOGIC ?= 1

# PLACEMENT
# Repair aims 100 ps past the clock at placement, the margin that the read
# cycle keeps for the write-slot change. At the first placement this cost
# 1.4% more cells and raised the read-cycle slack from 92 to 250 ps.
export PLACE_DENSITY      = 0.62
export PLACE_SETUP_MARGIN ?= 100

# SPARE CELLS
# Groups of spare cells on an even grid of SPARE_GRID (columns, rows) points
# over the core, 23.7 by 20.9 um apart (no row site farther than 15.8 um
# from a point, were there no macros), and extra groups beside the cells named in
# SPARE_ANCHORS (name:count), placed after the timing-driven global
# placement (plan, section Spare cells). Anchors are registers, whose names
# synthesis keeps, so the groups do not move when other logic is renamed. A group's cells stand in two rows,
# split at the slash. Its flop takes the clock of most of its
# SPARE_CLOCK_NEIGHBOURS nearest registers, or an anchor's own. Where the
# grid leaves a row site farther than SPARE_REACH um from every group, a
# group is added there. An empty grid places none.
export SPARE_GRID  = 8 6
export SPARE_REACH = 16.5
export SPARE_GROUP = SDFHx2_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L BUFx4_ASAP7_75t_L \
	HB4xp67_ASAP7_75t_L XOR2x1_ASAP7_75t_L / INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
	NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L OR3x1_ASAP7_75t_L \
	AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L
export SPARE_ANCHORS = u_footprint/u_expander/compare_valid$$_SDFF_PP0_:4 \
	u_footprint/u_expander/mask_base_q[6]$$_DFFE_PP_:1 u_footprint/u_expander/queue_valid_q[0]$$_DFF_P_:1 \
	u_update_queue/valid[0]$$_DFF_P_:1 u_request_stage/fetch_req_ready$$_DFF_P_:1
export SPARE_ROOT_KEEPOUT     = 8
export SPARE_CLOCK_NEIGHBOURS = 8

# CLOCK TREE
# Clock wires are estimated as M5, the layer they are routed on, in place of
# the platform's 51 ohm/um average.
export CLOCK_GATES_UNIT = u_cg_lookup u_cg_update u_cg_footprint u_cg_config
export CLOCK_GATES_PORT = u_cg_fetch_port u_cg_be_port u_cg_fill_port u_cg_access_port
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_L
export CTS_BUFFERS      = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER  = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW     = 25
export CLOCK_WIRE_LAYER = M5
export MIN_CLOCK_LAYER  = M4
# Each unit gate is driven by the root buffer, and the delay that the tree
# would have put ahead of it is built behind it from these cells.
export GATE_CHAIN_DRIVERS    = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export GATE_CHAIN_FILLERS    = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export GATE_CHAIN_LENGTH_MAX = 12
# The free tree gets a chain of its own only where a unit gate's branch is
# deeper than it (flow/unit_gates.tcl). With the spare cells the tree builder
# hangs the footprint gate on the root net, where no chain can delay it, and
# its registers came 25 ps after the lookup ones on extracted wires (tree
# spread 31.2 ps). The free tree is delayed to that gate's registers, and
# the other chains follow it.
export CLOCK_FREE_TREE_DELAY = 1
# Leaf buffers are sized again on extracted wires where their registers end
# more than this from the tree's mean at SS (flow/clock_leaves.tcl; 0 is off).
export CLOCK_LEAF_WINDOW  = 10
export CLOCK_LEAF_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The earliest register of each port gate is clocked this much ahead of the
# register mean at the slow corner (flow/port_gates.tcl), about 27 ps at the
# fast corner, so that the port inputs need little hold padding there. Of the
# 62.5 ps window of sign-off's port-register check, 13.6 ps take the move
# from estimated to extracted wires, which shortens the long trunks to the
# north gates, and 5 ps are left (plan, section Port registers ahead of the
# mean).
export PORT_CLOCK_ADVANCE    = slow:44
# The SRAM clock pins hang on the lookup gate's branch and arrive this much
# ahead of the mean of the registers that drive the macro inputs at the fast
# corner, where the fakeram's 50 ps of hold binds. The lead is derived in the
# plan (section Clocks, reset and test) from the shortest launch at the fast
# corner, so that no macro input needs hold padding. The slow corner's lead
# follows from the tree and costs only the SRAM inputs' setup.
export SRAM_CLOCK_GATE  = u_cg_lookup
export SRAM_CLOCK_LEAD  = 32
export SRAM_CLOCK_LEAD_CORNERS = fast
export SRAM_CLOCK_WINDOW = 5
export SRAM_TRUNK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SRAM_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
	BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# TIMING REPAIR AFTER THE TREE
export CTS_SETUP_MARGIN = 50
# Hold repair before routing works on estimated wires and pads only what
# lies 10 ps short of the clock or worse, because cells placed there on the
# estimate stay when the extracted wires later show them unneeded. At +10 ps
# the release 1.4 base ended with 2,607 hold cells, on paths with a median
# of 25 to 40 ps of hold slack at the fast corner (runs/hold_cells.rst). The
# repair on extracted wires at the end of routing pads the rest.
export HOLD_MARGIN      = -10
# Hold repair may use the kit's two largest delay cells, which the thin-cell
# pattern in DONT_USE_CELLS bars. Most hold misses are port inputs, 440 of
# them on the fill bus under the north pins, where chains of small cells
# left two gcell edges of global-route overflow.
export HOLD_CELLS       = HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
# Capacity reductions by layer. Over the macro columns M6 is the only
# east-west layer, and at the platform's flat 0.25 the first global route
# left 93 tracks of overflow there, all on edges that still had free tracks.
# M5 to M7 hold no pin access, and the M5 straps already block their own
# tracks, so they keep their full capacity. With any reduction there, one to
# three M6 edges at the north mouth of channel A overflowed from run to run.
export ROUTE_ADJUSTMENT   = M2:0.15 M3:0.15 M4:0.15 M5:0 M6:0 M7:0
export ROUTE_OVERFLOW_MAX = 4
# Repair on global routes aims 50 ps past the clock, as the tree step does.
# At 20 ps the refill path ended at 49 ps, and 50 ps cost 225 cells.
export ROUTE_SETUP_MARGIN = 50
# Hold slack on the flow's extracted wires against sign-off's, endpoint by
# endpoint within 20 ps of the worst (make hold-correlation): on the release
# 1.4 layouts the flow read 0.4 to 0.5 ps more on average and at most 4.0 ps
# more at the fast corner. Port inputs add the choice of the register that
# the input delays count from, which sign-off makes over three corners and
# the flow over two: with port registers ahead of the mean, a base held to
# 5 ps in the flow had 0.8 ps at sign-off on fetch_req_addr. The routed
# layout is held to 8 ps past the 10 ps hold uncertainty.
export ROUTED_HOLD_MARGIN = 8
# The routed hold repair may take setup down to this much. The fill address
# and the predecode sum meet at the refill words, and with the fill
# registers clocked ahead of the mean the short path there needs hold
# padding that the 50 ps kept elsewhere did not allow (3.2 ps left).
export ROUTED_HOLD_SETUP_MARGIN = 25
export RCX_RULES          = $(PLATFORM_DIR)/rcx_patterns.rules

# FINAL
# Fillers in every threshold flavour, since a gap beside a cell takes the
# filler of that cell's implant.
export FILL_CELLS      = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export KLAYOUT_TECH    = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
export VIEW_CORNERS    = slow fast

# LATE CHANGES
# Repair after a change mends only what the change broke, so the frozen
# cells keep their sizes wherever the base already met the clock.
export ECO_SETUP_MARGIN ?= 50
