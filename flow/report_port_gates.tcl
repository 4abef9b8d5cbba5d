source flow/read_corners.tcl
read_db $::env(PORT_GATES_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PORT_GATES_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source flow/sram_leads.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc inset_from {edge x y} {
    set die $::die
    return [dict get [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]] $edge]
}

proc lib_cell_of {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        error "no timing view of [[$inst getMaster] getName] ([$inst getName])"
    }
    return $cell
}

proc passes_clock {inst} {
    set cell [lib_cell_of $inst]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no clock input"
}

proc slack_at {pin side corner} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    if {[llength $paths] != 1} {
        error "[llength $paths] $side paths to [get_full_name $pin] at $corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no $side slack at [get_full_name $pin] at $corner ($slack)"
    }
    return [list $slack [get_full_name [get_property $path startpoint]]]
}

# Register clock pins behind a gate, through buffers, inverters and further gates.
proc gated_registers {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[passes_clock $inst] || [get_property [lib_cell_of $inst] is_clock_gate]} {
                lappend pending [output_net $inst]
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers $iterm
            } else {
                error "gated clock reaches [get_full_name $pin], which is no register"
            }
        }
    }
    return $registers
}

# Nets and buffers from the clk pin down to a clock pin, nearest first.
proc trunk_to {iterm} {
    set net [$iterm getNet]
    set nets {}
    set cells {}
    while {1} {
        set nets [linsert $nets 0 $net]
        if {[$net getBTerms] ne ""} {
            return [list $nets $cells]
        }
        set drivers [lsearch -all -inline -not [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] {}]
        if {[llength $drivers] != 1 || ![passes_clock [[lindex $drivers 0] getInst]]} {
            error "the clock net [$net getName] is not driven from clk through buffers"
        }
        set driver [[lindex $drivers 0] getInst]
        set cells [linsert $cells 0 [$driver getName]]
        set inputs [lsearch -all -inline -not [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : ""}}] {}]
        set net [[lindex $inputs 0] getNet]
    }
}

# IDLE POWER OF THE TRUNK CELLS
# Each cell's total power in the idle run of check-idle-split, switching
# power of its output net included.
set idle_power {}
foreach part {trunk_shared trunk_unit trunk_port} {
    set file [open $::env(PORT_GATES_SPLIT)/idle/$part.json]
    set text [read $file]
    close $file
    foreach {match name total} [regexp -all -inline {"name":\s*"([^"]+)"[^\}]*?"total":\s*([-+.eE\d]+)} $text] {
        dict set idle_power $name $total
    }
}

# PORT GATES
# A clock gate whose enable has an input port in its fan-in captures that
# port in the same cycle. Every one found is reported, listed or not.
set found {}
foreach cell [get_cells *] {
    if {![get_property $cell is_clock_gate]} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set enable [get_pins -quiet [$inst getName]/ENA]
    if {$enable eq ""} {
        error "clock gate [$inst getName] has no enable pin ENA"
    }
    set ports {}
    foreach start [get_fanin -to $enable -startpoints_only] {
        if {[get_property $start is_port]} {
            lappend ports [get_full_name $start]
        }
    }
    if {[llength $ports] > 0} {
        dict set found [get_full_name $cell] [list $inst $enable [lsort $ports]]
    }
}
foreach gate $::env(CLOCK_GATES_PORT) {
    if {![dict exists $found $gate/u_icg]} {
        error "listed port gate $gate/u_icg has no port in its enable's fan-in"
    }
}
set extra [lsearch -all -inline -not -regexp [dict keys $found] \
    [join [lmap gate $::env(CLOCK_GATES_PORT) {string cat ^ $gate /u_icg$}] |]]

# FIGURES BY GATE
set place_lines {}
set timing_lines {}
set trunks {}
dict for {name entry} $found {
    lassign $entry inst enable ports
    set valid [lsearch -inline -glob $ports *_valid]
    if {$valid eq ""} {
        set valid [lindex $ports 0]
    }
    lassign [centre [[$block findBTerm $valid] getBBox]] pin_x pin_y
    set edges [dict create west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
        south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]

    set clock [clock_iterm $inst]
    lassign [centre [$clock getBBox]] x y
    set registers [gated_registers [output_net $inst]]
    if {[llength $registers] == 0} {
        error "no registers behind $name"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $registers {
        lassign [centre [[$iterm getInst] getBBox]] register_x register_y
        set sum_x [expr {$sum_x + $register_x}]
        set sum_y [expr {$sum_y + $register_y}]
    }
    set mean_x [expr {$sum_x / [llength $registers]}]
    set mean_y [expr {$sum_y / [llength $registers]}]
    lappend place_lines [format "%-24s %-20s %-18s %-5s %7.2f %7.2f %7.2f %7.2f %7.2f %8.2f %7.2f %7.2f %8.2f %8.2f %5d" \
        $name [[$inst getMaster] getName] $valid $edge [um $pin_x] [um $pin_y] [um $x] [um $y] \
        [um [inset_from $edge $x $y]] [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] [um $mean_x] [um $mean_y] \
        [um [expr {abs($x - $mean_x) + abs($y - $mean_y)}]] [um [inset_from $edge $mean_x $mean_y]] [llength $registers]]

    set clock_pin [get_pins $name/[[$clock getMTerm] getName]]
    set register_pins [lmap iterm $registers {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [slack_at $enable max slow] setup setup_from
    lassign [slack_at $enable min fast] hold hold_from
    lappend timing_lines [format "%-24s %8.1f %8.1f %8.1f %9.1f %-20s %8.1f %-20s" $name [clock_arrival $clock_pin slow] \
        [mean_arrival $register_pins slow] [clock_arrival $clock_pin fast] $setup $setup_from $hold $hold_from]

    lassign [trunk_to $clock] nets cells
    set wire 0
    foreach net $nets {
        set routed [$net getWire]
        if {$routed eq "NULL"} {
            error "trunk net [$net getName] to $name is not routed"
        }
        incr wire [$routed getLength]
    }
    foreach cell $cells {
        if {![dict exists $idle_power $cell]} {
            error "trunk cell $cell to $name has no idle power in the split"
        }
    }
    dict set trunks $name [list $cells [um $wire]]
}

# A trunk cell is the gate's own when it leads to no other port gate.
set trunk_lines {}
dict for {name trunk} $trunks {
    lassign $trunk cells wire
    set path 0.0
    set own 0.0
    foreach cell $cells {
        set power [dict get $idle_power $cell]
        set path [expr {$path + $power}]
        set shared 0
        dict for {other other_trunk} $trunks {
            if {$other ne $name && $cell in [lindex $other_trunk 0]} {
                set shared 1
            }
        }
        if {!$shared} {
            set own [expr {$own + $power}]
        }
    }
    lappend trunk_lines [format "%-24s %-24s %6d %9.1f %9.2f %9.2f" $name [lindex $cells end] [llength $cells] $wire \
        [expr {$path * 1e6}] [expr {$own * 1e6}]]
}

# REPORT
set lines [list "database $::env(PORT_GATES_DB), parasitics $::env(PORT_GATES_SPEF_DIR), idle power $::env(PORT_GATES_SPLIT)" \
    "port gates found [dict size $found], listed [llength $::env(CLOCK_GATES_PORT)], not listed: [expr {$extra eq "" ? "none" : $extra}]" ""]
lappend lines "PLACE (um; distances to the edge square to it, the others Manhattan; registers at their mean)"
lappend lines [format "%-24s %-20s %-18s %-5s %15s %15s %7s %8s %15s %8s %8s %5s" gate cell "enable port" edge \
    "port x y" "gate CLK x y" "to edge" "to port" "registers x y" "to them" "to edge" count]
lappend lines {*}$place_lines ""
lappend lines "TIMING (ps; clock arrivals midway between early and late, ENA setup at SS, hold at FF)"
lappend lines [format "%-24s %8s %8s %8s %9s %-20s %8s %-20s" gate "CLK SS" "regs SS" "CLK FF" "ENA setup" \
    from "ENA hold" from]
lappend lines {*}$timing_lines ""
lappend lines "UNGATED TRUNK (clk pin to the gate's clock pin; idle power of its cells at the typical corner)"
lappend lines [format "%-24s %-24s %6s %9s %9s %9s" gate driver cells "wire um" "path uW" "own uW"]
lappend lines {*}$trunk_lines

set output [open $::env(PORT_GATES_REPORT) w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
