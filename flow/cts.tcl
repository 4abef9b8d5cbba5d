source flow/read_corners.tcl
read_db $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$::env(REPAIR_KEEP_LOGIC)} {
    set_opt_config -keep_logic 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Puts a cell on the row site nearest to (x, y), since a pin can sit over a
# macro that has no rows under it.
proc place_on_row {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box dx] < $width} {
            continue
        }
        set site [[$row getSite] getWidth]
        set column [expr {max([$box xMin], min([$box xMax] - $width, $x))}]
        set column [expr {[$box xMin] + $site * (($column - [$box xMin]) / $site)}]
        set distance [expr {abs($column - $x) + abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $column [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row holds [$inst getName]"
    }
    lassign $best row column row_y
    $inst setOrient [$row getOrient]
    $inst setLocation $column $row_y
    $inst setPlacementStatus PLACED
}

# GATE SIZE
# The RTL instantiates the smallest RVT gate, which gave a 220 ps edge into
# the lookup branch. Every gate takes the stronger LVT cell of the same
# function before the tree is built around it.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [concat $::env(CLOCK_GATES_UNIT) $::env(CLOCK_GATES_PORT)] {
    [$block findInst $gate/u_icg] swapMaster $gate_master
}

# CLOCK ROOT
# The root buffer stands in the first row above the clk pin and drives the
# tree and the four unit gates. The gates stand in one column beside it, in
# every other row above. Both are kept from the tree builder, which otherwise
# moves each gate to the middle of its registers and hangs it on a tree
# buffer there.
set clk_box [[$block findBTerm clk] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set clk_net [[$block findBTerm clk] getNet]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clk_root_buffer]
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
place_on_row $root [expr {$clk_x - [[$root getMaster] getWidth] / 2}] [$core yMin]

set row 2
foreach gate $::env(CLOCK_GATES_UNIT) {
    set inst [$block findInst $gate/u_icg]
    set x [expr {$clk_x - [[$inst getMaster] getWidth] / 2}]
    place_on_row $inst $x [expr {[$core yMin] + $row * $row_height}]
    incr row 2
}

# PORT CLOCK GATES
# Each port gate is enabled by its port's valid in the same cycle, so it
# stands a few microns inside the edge beside that pin.
set inset [expr {3 * $dbu}]
foreach gate $::env(CLOCK_GATES_PORT) {
    set inst [$block findInst $gate/u_icg]
    set sources [get_fanin -to [get_pins $gate/u_icg/ENA] -startpoints_only]
    set ports [lsearch -all -inline -not [lmap pin $sources {expr {[get_property $pin is_port] ? [get_full_name $pin] : ""}}] {}]
    if {[llength $ports] != 1} {
        error "$gate: enable comes from [llength $ports] ports"
    }
    set box [[$block findBTerm [lindex $ports 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    place_on_row $inst $x $y
    puts [format "clock gate %s beside %s at %.2f %.2f" $gate [lindex $ports 0] \
        [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}
detailed_placement

# SRAM CLOCK PINS
# The macros are taken off the lookup clock while the tree is built, and
# flow/sram_clocks.tcl gives them a branch of their own after it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# TREE
set_dont_touch [get_cells [concat clk_root_buffer [lmap gate $::env(CLOCK_GATES_UNIT) {string cat $gate /u_icg}]]]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    {*}$::env(CTS_TOOL_ARGS)
estimate_parasitics -placement

source flow/sram_leads.tcl
source flow/unit_gates.tcl
source flow/port_gates.tcl
source flow/sram_clocks.tcl

# The SRAM trunks load the lookup gate, so the free tree follows its
# registers once more.
if {$::env(CLOCK_FREE_TREE_DELAY)} {
    set root_target [align_free_tree]
    if {$root_target ne ""} {
        set target $root_target
        foreach gate $chained_gates {
            trim_gate_chain $gate [gated_registers [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]] $target
        }
    }
}

# SPARE FLOPS
# The tree builder stops at a flop that is kept from changes, so the spare
# flops are kept only once their clock pins hang on leaves.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# TIMING REPAIR
# Port delays count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
# Hold repair keeps the setup margin. Without it a delay cell went onto the
# shared end of a short and a long refill path and took 17 ps of setup.
# SRAM inputs are left to the repair on extracted wires, after the route
# step has sized the macro clock buffers on them: on placement wires the
# macro clocks read 10 to 20 ps later at the fast corner, and the grade's
# padding placed on that estimate stayed on paths with more slack than it
# (runs/hold_cells.rst).
set macro_inputs [macro_input_pins]
set_false_path -hold -to $macro_inputs
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
set_dont_use $::env(HOLD_CELLS)
unset_path_exceptions -hold -to $macro_inputs

# LEGALIZE
detailed_placement
check_placement -verbose

# SAVE
set stage $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stage.odb
write_def $stage.def
write_sdc $stage.sdc

# REPORTS
source flow/report_clock.tcl
