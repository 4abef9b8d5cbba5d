source flow/read_libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die is 3:2 with the long side north. Its height is a whole number of
# 2.16 um steps, the least common multiple of the row height (0.27) and the
# macro pin pitch on M4 (0.048), so that rows and macro pins line up.
set grid 2.16
set margin $::env(CORE_MARGIN)
set aspect $::env(CORE_ASPECT)
set halo $::env(MACRO_HALO)
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set quad_b [expr {-2 * $margin * (1 + $aspect)}]
set quad_c [expr {4 * $margin * $margin - $core_target}]
set die_height [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4 * $aspect * $quad_c)) / (2 * $aspect)}]

# The macro plan sets the least core height. The base's columns need two
# U-BTB macros stacked, a band of rows and a C-BTB macro under the north
# edge, and two rows of macros need the band between them. A netlist too
# small for that gets the smallest outline that holds it, and the
# utilization falls below target.
set plan $::env(MACRO_PLAN)
set band $::env(MACRO_BAND_MIN)
if {$band > 0} {
    set band [expr {$band + 2 * $halo}]
}
switch $plan {
    columns {
        set stack_height [expr {2 * $grid * ceil(42.0 / $grid) + $band + 21.6}]
    }
    rows {
        set stack_height [expr {2 * $grid * ceil(42.0 / $grid) + $band}]
    }
    default {
        error "unknown macro plan $plan"
    }
}
set least_height [expr {$stack_height + 2 * $margin}]
if {$die_height < $least_height} {
    puts [format "WARNING: outline raised from %.1f to %.1f um high to hold the macros" $die_height $least_height]
    set die_height $least_height
}
set die_height [expr {$grid * ceil($die_height / $grid)}]

# The outline was fixed at RTL freeze from this computation. Later netlists
# keep it, so a change of cell area moves the utilization, not the die.
if {[info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne ""} {
    set frozen_height $::env(DIE_HEIGHT)
    if {abs($frozen_height - $die_height) > 0.001} {
        puts [format "outline held at the frozen height %.2f um, where this netlist alone would give %.2f um" $frozen_height $die_height]
    }
    set die_height $frozen_height
}
if {$die_height < $least_height - 0.001} {
    error [format "the %s macro plan needs a die %.2f um high, the outline gives %.2f" $plan $least_height $die_height]
}
set die_width [expr {$aspect * $die_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "outline %.2f x %.2f um, standard cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

# MACROS
proc macro_size {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no macro instance $name"
    }
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# U-BTB columns along the south edge. Ways 0 and 1 face each other across
# channel A, ways 2 and 3 across channel B, with the clock spine between the
# backs of ways 1 and 2. MY puts the pin edge east, R0 keeps it west.
lassign [macro_size u_way0_entry/u_macro] entry_width entry_height
lassign [macro_size u_way0_footprint/u_macro] footprint_width footprint_height
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_WIDTH)
set ubtb_width [expr {4 * $entry_width + 2 * $channel + $spine}]

# The west strip carries the request, merge and output registers, so it
# gets a larger share of the width left beside the U-BTB.
set ubtb_x0 [snap [expr {$core_x0 + $::env(WEST_STRIP_SHARE) * ($core_x1 - $core_x0 - $ubtb_width)}] 0.108]
set way_x(0) $ubtb_x0
set way_x(1) [snap [expr {$way_x(0) + $entry_width + $channel}] 0.108]
set way_x(2) [snap [expr {$way_x(1) + $entry_width + $spine}] 0.108]
set way_x(3) [snap [expr {$way_x(2) + $entry_width + $channel}] 0.108]
set spine_x0 [expr {$way_x(1) + $entry_width}]
set spine_x1 $way_x(2)

lassign [macro_size u_cbtb_slot0/u_macro] slot_width slot_height
set refill_gap 28.08
set cbtb_y [expr {$core_y1 - $slot_height}]

foreach way {0 1 2 3} orient {MY R0 MY R0} {
    place_macro -macro_name u_way${way}_entry/u_macro \
        -location [list $way_x($way) $core_y0] -orientation $orient
}

switch $plan {
    columns {
        # Each footprint macro stands on its entry macro, pin edges flush.
        set footprint_y [expr {$core_y0 + $grid * ceil($entry_height / $grid)}]
        foreach way {0 1 2 3} orient {MY R0 MY R0} {
            if {$orient eq "MY"} {
                set x [expr {$way_x($way) + $entry_width - $footprint_width}]
            } else {
                set x $way_x($way)
            }
            place_macro -macro_name u_way${way}_footprint/u_macro \
                -location [list $x $footprint_y] -orientation $orient
        }

        # C-BTB slots flush with the core top, facing each other across the
        # refill logic and centred over channel A.
        set cbtb_x0 [snap [expr {$way_x(0) + $entry_width + $channel / 2.0 - $refill_gap / 2 - $slot_width}] 0.108]
        set cbtb_x1 [snap [expr {$way_x(0) + $entry_width + $channel / 2.0 + $refill_gap / 2}] 0.108]
    }
    rows {
        # North row under the core top, on the 2.16 um step: the C-BTB pair
        # in the north-west corner over the merge, then the two footprint
        # pairs, each pair facing across a channel of its own as its entry
        # macros do below. Macros that stand back to back keep one grid step
        # apart, because abutted M4 edges break the spacing rule.
        set footprint_y [expr {$core_y0 + $grid * floor(($core_y1 - $core_y0 - $footprint_height) / $grid)}]
        set cbtb_x0 $core_x0
        set cbtb_x1 [snap [expr {$cbtb_x0 + $slot_width + $refill_gap}] 0.108]
        set x [expr {$cbtb_x1 + $slot_width + $grid}]
        foreach way {0 1 2 3} orient {MY R0 MY R0} step [list $channel $grid $channel 0] {
            place_macro -macro_name u_way${way}_footprint/u_macro \
                -location [list [snap $x 0.108] $footprint_y] -orientation $orient
            set x [expr {$x + $footprint_width + $step}]
        }
    }
}
place_macro -macro_name u_cbtb_slot0/u_macro -location [list $cbtb_x0 $cbtb_y] -orientation MY
place_macro -macro_name u_cbtb_slot1/u_macro -location [list $cbtb_x1 $cbtb_y] -orientation R0

# Return buffer in the south-west corner, pins east toward the merge.
lassign [macro_size u_return_buffer/u_macro] return_width return_height
place_macro -macro_name u_return_buffer/u_macro -location [list $core_x0 $core_y0] -orientation MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# REGIONS
# Named parts of the core, by the macro plan, for the row area and placed
# density that each region reports.
set ways_top [expr {$footprint_y + $footprint_height}]
set cbtb_x2 [expr {$cbtb_x1 + $slot_width}]
switch $plan {
    columns {
        set band_y [expr {$ways_top + $halo}]
        set pocket0 [expr {$way_x(0) + $entry_width - $footprint_width}]
        set pocket3 [expr {$way_x(3) + $footprint_width}]
        set regions [list \
            "west_strip $core_x0 $core_y0 $pocket0 $band_y" \
            "channel_a $pocket0 $core_y0 [expr {$way_x(1) + $footprint_width}] $band_y" \
            "spine [expr {$way_x(1) + $footprint_width}] $core_y0 [expr {$way_x(2) + $entry_width - $footprint_width}] $band_y" \
            "channel_b [expr {$way_x(2) + $entry_width - $footprint_width}] $core_y0 $pocket3 $band_y" \
            "east_strip $pocket3 $core_y0 $core_x1 $band_y" \
            "north_west $core_x0 $band_y $cbtb_x0 $core_y1" \
            "refill $cbtb_x0 $band_y $cbtb_x2 $core_y1" \
            "north_east $cbtb_x2 $band_y $core_x1 $core_y1"]
    }
    rows {
        set south_y [expr {$core_y0 + $entry_height + $halo}]
        set north_y [expr {$footprint_y - $halo}]
        set footprint_x [lmap way {0 1 2 3} {
            expr {double([[[$block findInst u_way${way}_footprint/u_macro] getBBox] xMin]) / $dbu}
        }]
        lassign $footprint_x fp0 fp1 fp2 fp3
        set regions [list \
            "west_strip $core_x0 $core_y0 $way_x(0) $south_y" \
            "channel_a $way_x(0) $core_y0 [expr {$way_x(1) + $entry_width}] $south_y" \
            "spine [expr {$way_x(1) + $entry_width}] $core_y0 $way_x(2) $south_y" \
            "channel_b $way_x(2) $core_y0 [expr {$way_x(3) + $entry_width}] $south_y" \
            "east_strip [expr {$way_x(3) + $entry_width}] $core_y0 $core_x1 $south_y" \
            "middle_band $core_x0 $south_y $core_x1 $north_y" \
            "refill $core_x0 $north_y $cbtb_x2 $core_y1" \
            "footprint_a $fp0 $north_y [expr {$fp1 + $footprint_width}] $core_y1" \
            "footprint_b $fp2 $north_y [expr {$fp3 + $footprint_width}] $core_y1" \
            "north_east [expr {$fp3 + $footprint_width}] $north_y $core_x1 $core_y1"]
    }
}
set region_file [open $::env(STAGE_DIR)/regions.txt w]
foreach region $regions {
    puts $region_file [format "%s %.3f %.3f %.3f %.3f" {*}$region]
}
close $region_file

# ROWS AND TAPS
# Rows stop a halo short of each macro, which also keeps standard cells off
# the macro pin edges.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
source flow/power_grid.tcl

# PINS
# A speed grade takes the base's pins as they are.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(PIN_LAYOUT_DEF)] && $::env(PIN_LAYOUT_DEF) ne ""} {
    source flow/copy_pins.tcl
} else {
    set clk_x [snap [expr {($spine_x0 + $spine_x1) / 2}] 0.048]
    place_pin -pin_name clk -layer M5 -location [list $clk_x 0] -pin_size {0.024 0.24} -force_to_die_boundary

    proc ports_like {patterns} {
        set names {}
        foreach pattern $patterns {
            foreach port [get_ports $pattern] {
                lappend names [get_full_name $port]
            }
        }
        return [lsort -dictionary -unique $names]
    }

    set south_ports [ports_like [lsearch -all -inline -not $::env(SOUTH_PINS) clk]]
    set_io_pin_constraint -pin_names [ports_like $::env(WEST_PINS)] -region left:*
    # North pins either spread over the whole edge, or stand by interface
    # over the logic that they feed: the fill bus over the C-BTB pair and its
    # refill gap, and the access stream and prefetch ports east of the
    # macros under the north edge, over the recorder and expander.
    if {$::env(NORTH_PIN_PLAN) eq "interfaces"} {
        set fill_x0 $cbtb_x0
        set fill_x1 [expr {$cbtb_x1 + $slot_width}]
        set stream_x0 $fill_x1
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] && [$box yMax] >= ($core_y1 - $halo) * $dbu} {
                set stream_x0 [expr {max($stream_x0, double([$box xMax]) / $dbu)}]
            }
        }
        set_io_pin_constraint -pin_names [ports_like l1i_fill_*] -region top:$fill_x0-$fill_x1
        set_io_pin_constraint -pin_names [ports_like {l1i_access_* l1i_pf*}] -region top:$stream_x0-$core_x1
        puts [format "north pins: fill %.2f to %.2f um, access and prefetch %.2f to %.2f um" \
            $fill_x0 $fill_x1 $stream_x0 $core_x1]
    } else {
        set_io_pin_constraint -pin_names [ports_like $::env(NORTH_PINS)] -region top:*
    }
    set_io_pin_constraint -pin_names [ports_like $::env(EAST_PINS)] -region right:*
    set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$spine_x0 + 1}]-[expr {$spine_x1 - 1}]

    # A macro on the west or east edge blocks M4 there, so no pin sits
    # beside it.
    set excluded {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set low [expr {max(0.0, double([$box yMin]) / $dbu - $halo)}]
        set high [expr {double([$box yMax]) / $dbu + $halo}]
        if {[$box xMin] <= ($core_x0 + $halo) * $dbu} {
            lappend excluded -exclude left:$low-$high
        }
        if {[$box xMax] >= ($core_x1 - $halo) * $dbu} {
            lappend excluded -exclude right:$low-$high
        }
    }
    place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
        -corner_avoidance 2 {*}$excluded
}

# SAVE
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
