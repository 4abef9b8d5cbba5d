read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1

# OUTLINE AND UTILIZATION
# The outline follows from the synthesized area at the target utilization,
# as the floorplan derives it, unless the macro stack needs a taller die.
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result outline_aspect [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.001}] \
    [format "die %.2f x %.2f um, width over height %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set synth_area $::env(SYNTH_AREA)
set floorplan_utilization [expr {100.0 * $synth_area / $core_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
# One 2.16 um step of die height moves the utilization by about 2 points at
# this size, so the outline may come out up to that far below the target.
result floorplan_utilization [expr {$floorplan_utilization <= $target + 0.01 && $floorplan_utilization >= $target - 3.0}] \
    [format "%.1f%% of the core from the synthesized cells and macros, target %s%%" $floorplan_utilization $target]
result placed_utilization [expr {$placed_utilization <= $::env(PLACED_UTILIZATION_MAX)}] \
    [format "%.1f%% with scan, buffers and taps, at most %s%%" $placed_utilization $::env(PLACED_UTILIZATION_MAX)]

# MACROS
set expected_orient [dict create \
    u_way0_entry/u_macro MY u_way0_footprint/u_macro MY \
    u_way1_entry/u_macro R0 u_way1_footprint/u_macro R0 \
    u_way2_entry/u_macro MY u_way2_footprint/u_macro MY \
    u_way3_entry/u_macro R0 u_way3_footprint/u_macro R0 \
    u_cbtb_slot0/u_macro MY u_cbtb_slot1/u_macro R0 \
    u_return_buffer/u_macro MY]
set found [dict create]
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    dict set found $name [box_um [$inst getBBox]]
    if {![dict exists $expected_orient $name]} {
        result macro_known 0 "$name is not a macro of the floorplan"
        continue
    }
    set ok [expr {$orient eq [dict get $expected_orient $name] && $orient in {R0 MY}}]
    result macro_orientation $ok "$name $orient, pin edge toward its logic needs [dict get $expected_orient $name]"
}
result macro_count [expr {[dict size $found] == [dict size $expected_orient]}] \
    "[dict size $found] of [dict size $expected_orient] macros placed"

set inside 1
set overlap {}
dict for {name box} $found {
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        set inside 0
    }
    dict for {other other_box} $found {
        if {$other <= $name} {
            continue
        }
        lassign $other_box ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            lappend overlap "$name/$other"
        }
    }
}
result macros_inside_core $inside "every macro within the core"
result macros_apart [expr {[llength $overlap] == 0}] "overlaps: [llength $overlap] $overlap"

# PIN EDGES
# Every macro's pin edge faces rows: the micron beyond its halo, along the
# whole edge, must be mostly row area. MY puts the pins east, R0 west.
set blind {}
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    lassign [dict get $found $name] x0 y0 x1 y1
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$x1 + $::env(MACRO_HALO)}] [expr {$x1 + $::env(MACRO_HALO) + 1.0}]]
    } else {
        set strip [list [expr {$x0 - $::env(MACRO_HALO) - 1.0}] [expr {$x0 - $::env(MACRO_HALO)}]]
    }
    lassign $strip sx0 sx1
    set row_area 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        set width [expr {max(0.0, min($sx1, $rx1) - max($sx0, $rx0))}]
        set height [expr {max(0.0, min($y1, $ry1) - max($y0, $ry0))}]
        set row_area [expr {$row_area + $width * $height}]
    }
    set share [expr {$row_area / (($sx1 - $sx0) * ($y1 - $y0))}]
    if {$share < 0.5} {
        lappend blind [format "%s (%.0f%%)" $name [expr {100 * $share}]]
    }
}
result macro_pin_edges [expr {[llength $blind] == 0}] \
    "[expr {[llength $macros] - [llength $blind]}] of [llength $macros] pin edges face rows; blind: [llength $blind] $blind"

if {[dict exists $found u_way1_entry/u_macro] && [dict exists $found u_way2_entry/u_macro]} {
    set spine [expr {[lindex [dict get $found u_way2_entry/u_macro] 0] - [lindex [dict get $found u_way1_entry/u_macro] 2]}]
    result clock_spine [expr {$spine >= $::env(SPINE_MIN_WIDTH)}] \
        [format "%.2f um between the backs of ways 1 and 2, at least %s" $spine $::env(SPINE_MIN_WIDTH)]
}

# KEEP-OUTS
set halo $::env(MACRO_HALO)
set intruders 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict for {name box} $found {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 + $halo - 1e-6 && $mx0 - $halo + 1e-6 < $x1 && $y0 < $my1 + $halo - 1e-6 && $my0 - $halo + 1e-6 < $y1} {
            incr intruders
            set example "[$inst getName] near $name"
        }
    }
}
result macro_keepout [expr {$intruders == 0}] "$intruders cells within $halo um of a macro $example"

# PINS
set edge_of [dict create]
foreach pattern $::env(WEST_PINS) { dict set edge_of $pattern west }
foreach pattern $::env(NORTH_PINS) { dict set edge_of $pattern north }
foreach pattern $::env(EAST_PINS) { dict set edge_of $pattern east }
foreach pattern $::env(SOUTH_PINS) { dict set edge_of $pattern south }
set layers_of [dict create west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}]
set pin_faults {}
set pin_count [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set edge ""
    dict for {pattern side} $edge_of {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {$edge eq "" || [llength $pins] == 0} {
        lappend pin_faults "$name unassigned or unplaced"
        continue
    }
    dict incr pin_count $edge
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            lassign [box_um $shape] x0 y0 x1 y1
            switch $edge {
                west  { set on_edge [expr {abs($x0 - $die_x0) < 1e-6}] }
                east  { set on_edge [expr {abs($x1 - $die_x1) < 1e-6}] }
                north { set on_edge [expr {abs($y1 - $die_y1) < 1e-6}] }
                south { set on_edge [expr {abs($y0 - $die_y0) < 1e-6}] }
            }
            if {!$on_edge || $layer ni [dict get $layers_of $edge]} {
                lappend pin_faults "$name on $layer at [format {%.2f %.2f} $x0 $y0], wants $edge on [dict get $layers_of $edge]"
            }
        }
    }
}
result pin_sides [expr {[llength $pin_faults] == 0}] \
    "west [dict get $pin_count west], north [dict get $pin_count north], east [dict get $pin_count east], south [dict get $pin_count south]; faults [llength $pin_faults] [lrange $pin_faults 0 4]"

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [box_um [$clk_pin getBBox]] clk_x0 clk_y0 clk_x1 clk_y1
if {[dict exists $found u_way1_entry/u_macro] && [dict exists $found u_way2_entry/u_macro]} {
    set spine_x0 [lindex [dict get $found u_way1_entry/u_macro] 2]
    set spine_x1 [lindex [dict get $found u_way2_entry/u_macro] 0]
    result clock_pin [expr {$clk_x0 >= $spine_x0 && $clk_x1 <= $spine_x1}] \
        [format "clk at x %.2f, spine %.2f to %.2f" $clk_x0 $spine_x0 $spine_x1]
}

# SCAN CHAINS
# Each chain is traced in the netlist from its scan_in port, through
# buffers and inverters only, from SI to QN, and must reach its scan_out.
proc is_flop {inst} {
    return [string match {*DFF*} [[$inst getMaster] getName]] || [string match {SDF*} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
proc scan_successors {net} {
    set reached {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] && $pin eq "SI"} {
                lappend reached [list flop $inst]
            } elseif {[is_repeater $inst] && [$iterm isInputSignal]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $reached
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        dict set flops [$inst getName] [[$inst getMaster] getName]
    }
}
set plain 0
dict for {name master} $flops {
    if {![string match SDF* $master]} {
        incr plain
    }
}
result scan_flops [expr {$plain == 0}] "[dict size $flops] flops, $plain without scan"

set recorded [dict create]
set record [open $::env(CHAINS_FILE)]
foreach line [split [read $record] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line chain position name
    if {$position ne "end"} {
        dict lappend recorded $chain $name
    }
}
close $record

set on_chain [dict create]
set lengths {}
set chain_count $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm [format "scan_in\[%d\]" $chain]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set traced {}
    set end ""
    set fault ""
    while {$net ne "NULL"} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set fault "[llength $next] successors after [llength $traced] flops"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set name [string map {\\ {}} [$item getName]]
        if {[dict exists $on_chain $name]} {
            set fault "$name reached twice"
            break
        }
        dict set on_chain $name $chain
        lappend traced $name
        set net [[$item findITerm QN] getNet]
    }
    set expected [format "scan_out\[%d\]" $chain]
    set matches_record [expr {[dict exists $recorded $chain] && [lmap n [dict get $recorded $chain] {string map {\\ {}} $n}] eq $traced}]
    result scan_chain_$chain [expr {$fault eq "" && $end eq $expected && $matches_record}] \
        "[llength $traced] flops, ends at '$end', record [expr {$matches_record ? {agrees} : {differs}}] $fault"
    lappend lengths [llength $traced]
}
set missing 0
dict for {name master} $flops {
    if {![dict exists $on_chain [string map {\\ {}} $name]]} {
        incr missing
    }
}
result scan_coverage [expr {$missing == 0 && [dict size $flops] > 0}] \
    "$missing of [dict size $flops] flops on no chain; lengths $lengths"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan_balance [expr {$spread <= $::env(SCAN_CHAIN_SPREAD_MAX)}] \
    "longest and shortest chain differ by $spread flops (at most $::env(SCAN_CHAIN_SPREAD_MAX))"

# ROUTING LAYERS
set layer_faults {}
if {$::env(MAX_ROUTING_LAYER) ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend layer_faults "signal layers reach $::env(MAX_ROUTING_LAYER)"
}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set level [[$shape getTechLayer] getRoutingLevel]
            if {[[$bterm getNet] getSigType] ni {POWER GROUND} && $level > 7} {
                lappend layer_faults "[$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
# Wires are only traced once a routed design is checked; until then the
# settings and the pins stand for the routing layers.
if {$routed > 0} {
    lappend layer_faults "$routed routed signal nets, whose layers this check does not trace yet"
}
result routing_layers [expr {[llength $layer_faults] == 0}] \
    "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER); faults [lrange $layer_faults 0 4]"

# VERDICT
if {$failures > 0} {
    puts "check_floorplan: FAIL ($failures failed)"
    exit 1
}
puts "check_floorplan: PASS"
