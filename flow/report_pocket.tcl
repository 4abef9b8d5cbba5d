source flow/read_corners.tcl
read_def $::env(POCKET_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set routed $::env(POCKET_ROUTED)
set work [file dirname $::env(POCKET_REPORT)]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# Row area under a box, in DBU squared.
proc row_area {box} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        set area [expr {$area + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
    }
    return $area
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# C-BTB PAIR
set pair {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_cbtb_slot* [plain_name [$inst getName]]]} {
        lappend pair $inst
    }
}
if {[llength $pair] != 2} {
    error "[llength $pair] C-BTB macros in $::env(POCKET_DEF), not 2"
}

# The edge nearest the centroid of a macro's signal pins.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [centre [$iterm getBBox]] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {$count == 0} {
        error "[plain_name [$inst getName]] has no signal pins"
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    return [lindex {west east south north} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
}

set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pair]
lassign $pair west_macro east_macro
set west_box [$west_macro getBBox]
set east_box [$east_macro getBBox]
set west_edge [pin_edge $west_macro]
set east_edge [pin_edge $east_macro]
if {$west_edge ne "east" || $east_edge ne "west"} {
    error "C-BTB pin edges do not face each other: [plain_name [$west_macro getName]] $west_edge,\
        [plain_name [$east_macro getName]] $east_edge"
}
set pocket [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
lassign $pocket pocket_x0 pocket_y0 pocket_x1 pocket_y1
if {$pocket_x1 <= $pocket_x0 || $pocket_y1 <= $pocket_y0} {
    error "the C-BTB macros leave no gap between their pin edges"
}
set pocket_rows [row_area $pocket]
if {$pocket_rows <= 0} {
    error "the pocket holds no rows"
}
set total_rows [row_area [list -1e12 -1e12 1e12 1e12]]

set output [open $::env(POCKET_REPORT) w]
puts $output [format "pocket %s east edge x %.2f to %s west edge x %.2f, y %.2f to %.2f um, %.1f um2 of rows" \
    [plain_name [$west_macro getName]] [um $pocket_x0] [plain_name [$east_macro getName]] [um $pocket_x1] \
    [um $pocket_y0] [um $pocket_y1] [expr {$pocket_rows / $dbu / $dbu}]]
puts $output "layout $::env(POCKET_DEF) ([expr {$routed ? "routed" : "placed, global route for wire lengths"}])"

# DENSITY
# The layout picture's heat map: bins from the core's lower left corner,
# clipped at the core, each holding the standard-cell area over it (taps in,
# fillers and macros out) as a share of the bin. Only bins wholly on rows
# are compared, since a bin that reaches into a halo or macro reads low
# however full its rows are.
set bin [expr {round($::env(POCKET_BIN) * $dbu)}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set bin_rows [expr {int(ceil(double([$core dy]) / $bin))}]
proc bin_box {column row} {
    global core bin
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    return [list $x0 $y0 [expr {min($x0 + $bin, [$core xMax])}] [expr {min($y0 + $bin, [$core yMax])}]]
}

array set filled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set first_column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set last_column [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set first_row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set last_row [expr {min($bin_rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set column $first_column} {$column <= $last_column} {incr column} {
        for {set row $first_row} {$row <= $last_row} {incr row} {
            lassign [bin_box $column $row] x0 y0 x1 y1
            set area [expr {[overlap $x0 $x1 [$box xMin] [$box xMax]] * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
            set key $column,$row
            set filled($key) [expr {[info exists filled($key)] ? $filled($key) + $area : $area}]
        }
    }
}

set pocket_bins {}
set rest_bins {}
set design_bins {}
set peak_pocket_key ""
set peak_design_key ""
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $bin_rows} {incr row} {
        set box [bin_box $column $row]
        lassign $box x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {[row_area $box] < 0.999 * $area} {
            continue
        }
        set key $column,$row
        set density($key) [expr {100.0 * ([info exists filled($key)] ? $filled($key) : 0.0) / $area}]
        lappend design_bins $density($key)
        if {$peak_design_key eq "" || $density($key) > $density($peak_design_key)} {
            set peak_design_key $key
        }
        if {[inside [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] $pocket]} {
            lappend pocket_bins $density($key)
            if {$peak_pocket_key eq "" || $density($key) > $density($peak_pocket_key)} {
                set peak_pocket_key $key
            }
        } else {
            lappend rest_bins $density($key)
        }
    }
}
if {[llength $pocket_bins] == 0} {
    error "no bin of $::env(POCKET_BIN) um lies wholly on the pocket's rows"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc count_at_least {values limit} {
    return [llength [lmap value $values {if {$value >= $limit} {set value} else continue}]]
}

proc bin_name {key} {
    lassign [split $key ,] column row
    lassign [bin_box $column $row] x0 y0
    return [format "bin at x %.2f y %.2f" [um $x0] [um $y0]]
}

puts $output ""
puts $output "DENSITY ($::env(POCKET_BIN) um bins wholly on rows, standard cells over bin area)"
puts $output [format "pocket  %4d bins  peak %5.1f%%  mean %5.1f%%  %d bins at 95%% or more  peak %s" \
    [llength $pocket_bins] $density($peak_pocket_key) [mean $pocket_bins] \
    [count_at_least $pocket_bins 95.0] \
    [bin_name $peak_pocket_key]]
puts $output [format "rest    %4d bins                mean %5.1f%%  %d bins at 95%% or more" \
    [llength $rest_bins] [mean $rest_bins] \
    [count_at_least $rest_bins 95.0]]
puts $output [format "design  %4d bins  peak %5.1f%%  mean %5.1f%%  peak %s" \
    [llength $design_bins] $density($peak_design_key) [mean $design_bins] [bin_name $peak_design_key]]

# HOLD BUFFERS
# Hold repair names every cell it adds hold<N>, whichever buffer or delay
# cell it picks, so the name finds them.
proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# A hold cell pads a port input when only buffers stand between it and the port.
proc on_port_input {inst} {
    while {1} {
        set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {$iterm getInst} else continue}]
        if {[llength $drivers] != 1 || ![is_buffer [lindex $drivers 0]]} {
            return 0
        }
        set inst [lindex $drivers 0]
    }
}

foreach part {pocket rest} {
    set hold_count($part) 0
    set hold_ports($part) 0
    set hold_area($part) 0.0
}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    set part [expr {[inside [centre [$inst getBBox]] $pocket] ? "pocket" : "rest"}]
    incr hold_count($part)
    incr hold_ports($part) [on_port_input $inst]
    set hold_area($part) [expr {$hold_area($part) + double([$master getWidth]) * [$master getHeight]}]
}
if {$routed && $hold_count(pocket) + $hold_count(rest) == 0} {
    error "no hold<N> cells in a routed layout, so hold repair names its cells otherwise"
}
set rows_um2(pocket) [expr {$pocket_rows / $dbu / $dbu}]
set rows_um2(rest) [expr {($total_rows - $pocket_rows) / $dbu / $dbu}]

puts $output ""
puts $output "HOLD BUFFERS (cells named hold<N> by hold repair, by centre)"
if {!$routed && $hold_count(pocket) + $hold_count(rest) == 0} {
    puts $output "none yet: hold repair runs with the clock tree"
}
foreach part {pocket rest} {
    puts $output [format "%-6s  %5d cells  %7.1f um2 of rows  %6.2f cells per 100 um2  %5.1f%% of row area  %5d on port inputs" \
        $part $hold_count($part) $rows_um2($part) [expr {100.0 * $hold_count($part) / $rows_um2($part)}] \
        [expr {100.0 * $hold_area($part) / $dbu / $dbu / $rows_um2($part)}] $hold_ports($part)]
}

# WIRE LENGTHS
if {$routed} {
    report_wire_length -net [get_nets *] -detailed_route -file $work/pocket_wires.txt
    set tool drt
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach pair $::env(ROUTE_ADJUSTMENT) {
        lassign [split $pair :] layer share
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion
    report_wire_length -net [get_nets *] -global_route -file $work/pocket_wires.txt
    set tool grt
}
set wires [dict create]
set input [open $work/pocket_wires.txt]
gets $input header
while {[gets $input line] >= 0} {
    if {[llength $line] != 4 || [lindex $line 0] ne "$tool:" || ![string is double [lindex $line 2]]} {
        error "$work/pocket_wires.txt: unread line '$line'"
    }
    dict set wires [lindex $line 1] [lindex $line 2]
}
close $input

# DETOUR
# Wire length over the half-perimeter of every pin, for signal nets of two
# pins or more. A net belongs to the pocket when any of its cell pins is in it.
foreach part {pocket rest} {
    set nets($part) 0
    set wire_sum($part) 0.0
    set hpwl_sum($part) 0.0
    set ratios($part) {}
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    set points {}
    set in_pocket 0
    foreach iterm [$net getITerms] {
        set point [centre [$iterm getBBox]]
        lappend points $point
        if {[inside $point $pocket]} {
            set in_pocket 1
        }
    }
    foreach bterm [$net getBTerms] {
        lappend points [centre [$bterm getBBox]]
    }
    if {[llength $points] < 2} {
        continue
    }
    set name [plain_name [$net getName]]
    if {![dict exists $wires $name]} {
        incr unrouted
        continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set wire [dict get $wires $name]
    set part [expr {$in_pocket ? "pocket" : "rest"}]
    incr nets($part)
    set wire_sum($part) [expr {$wire_sum($part) + $wire}]
    set hpwl_sum($part) [expr {$hpwl_sum($part) + $hpwl}]
    if {$hpwl >= 1.0} {
        lappend ratios($part) [expr {$wire / $hpwl}]
    }
}
if {$unrouted > 0} {
    error "$unrouted signal nets of two pins or more have no $tool wire length"
}
if {$nets(pocket) == 0} {
    error "no signal net has a pin in the pocket"
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

puts $output ""
puts $output "DETOUR ([expr {$routed ? "routed" : "global-route"}] wire over half-perimeter, signal nets of two pins or more)"
set nets(design) [expr {$nets(pocket) + $nets(rest)}]
set wire_sum(design) [expr {$wire_sum(pocket) + $wire_sum(rest)}]
set hpwl_sum(design) [expr {$hpwl_sum(pocket) + $hpwl_sum(rest)}]
set ratios(design) [concat $ratios(pocket) $ratios(rest)]
foreach part {pocket rest design} {
    puts $output [format "%-6s  %5d nets  wire %9.1f um  half-perimeter %9.1f um  ratio %.3f  median ratio %.3f (nets of 1 um or more)" \
        $part $nets($part) $wire_sum($part) $hpwl_sum($part) [expr {$wire_sum($part) / $hpwl_sum($part)}] \
        [median $ratios($part)]]
}

# TIMING
# Routed layouts are timed on extracted wires with the built tree, placed
# ones on placement estimates with an ideal clock.
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$routed} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $work/pocket.spef
    read_spef $work/pocket.spef
} else {
    estimate_parasitics -placement
}

# FILL PREDECODE SUM
# The worst path from the fill register to each endpoint. Endpoints that the
# path classes give to another cause (ports, clock-gate enables, SRAM pins)
# are left out, as scripts/path_causes.py does.
set fill_registers [get_cells u_refill/fill_predecode*]
if {[llength $fill_registers] == 0} {
    error "no fill predecode registers (u_refill/fill_predecode*)"
}
set paths [find_timing_paths -from $fill_registers -path_delay max -scenes slow \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]

proc pin_point {pin} {
    return [centre [[sta::sta_to_db_pin $pin] getBBox]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each path keeps its slack, its cells, the delay of its nets (driver pin
# to load pin), the distance from start to end, the sum of its pin-to-pin
# steps, and the wire of the nets it crosses.
set class {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![string match */* $end] || [regexp {u_cg_\w+/u_icg/} $end] || [string match */u_macro/* $end]} {
        continue
    }
    set cells 0
    set net_delay 0.0
    set travel 0.0
    set wire 0.0
    set previous ""
    set driver_arrival ""
    set seen_nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set here [pin_point $pin]
        if {$previous ne ""} {
            set travel [expr {$travel + [distance $previous $here]}]
        }
        set previous $here
        set object [sta::sta_to_db_pin $pin]
        if {![string match *dbITerm $object]} {
            error "[get_full_name $pin] on a fill predecode path is no cell pin"
        }
        if {[$object isOutputSignal]} {
            incr cells
            set driver_arrival [get_property $point arrival]
            set net [plain_name [[$object getNet] getName]]
            if {$net ni $seen_nets && [dict exists $wires $net]} {
                lappend seen_nets $net
                set wire [expr {$wire + [dict get $wires $net]}]
            }
        } elseif {$driver_arrival ne ""} {
            set net_delay [expr {$net_delay + [get_property $point arrival] - $driver_arrival}]
            set driver_arrival ""
        }
    }
    set start_point [pin_point [get_property $path startpoint]]
    set end_point [pin_point [get_property $path endpoint]]
    lappend class [list [get_property $path slack] $cells $net_delay [um [distance $start_point $end_point]] \
        [um $travel] $wire [inside $start_point $pocket] [inside $end_point $pocket] \
        [get_full_name [get_property $path startpoint]] $end]
}
if {[llength $class] == 0} {
    error "no timed path from the fill predecode registers"
}
set class [lsort -real -index 0 $class]

puts $output ""
puts $output "FILL PREDECODE SUM ([expr {$routed ? "extracted wires, built tree" : "placement estimates, ideal clock"}], slow corner setup)"
puts $output [format "design worst setup %.1f ps" [sta::worst_slack -max]]
puts $output [format "endpoints %d  below 0 ps %d  starting in the pocket %d  ending in the pocket %d" \
    [llength $class] [expr {[llength $class] - [count_at_least [lmap item $class {lindex $item 0}] 0.0]}] \
    [tcl::mathop::+ {*}[lmap item $class {lindex $item 6}]] [tcl::mathop::+ {*}[lmap item $class {lindex $item 7}]]]
puts $output "worst path [lindex $class 0 8] -> [lindex $class 0 9]"
puts $output [format "%-10s %10s %6s %14s %18s %16s %16s" "means of" "slack (ps)" cells "net delay (ps)" \
    "start to end (um)" "pin to pin (um)" "net wire (um)"]
foreach {label items} [list worst [lrange $class 0 0] "worst ten" [lrange $class 0 9] all $class] {
    puts $output [format "%-10s %10.1f %6.1f %14.1f %18.1f %16.1f %16.1f" $label \
        {*}[lmap column {0 1 2 3 4 5} {mean [lmap item $items {lindex $item $column}]}]]
}
close $output
puts "report_pocket: wrote $::env(POCKET_REPORT)"
