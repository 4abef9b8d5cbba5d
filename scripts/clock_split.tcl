source scripts/check_power.tcl
if {$::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set split_dir $::env(SPLIT_DIR)
file mkdir $split_dir
set topology [open $split_dir/topology.txt w]
puts $topology "dbu $dbu"
set problems {}

proc problem {text} {
    lappend ::problems $text
}

proc output_net {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $pin] != 1} {
        return ""
    }
    return [get_nets -quiet -of_objects $pin]
}

proc input_net {cell} {
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    return [get_nets -quiet -of_objects $pin]
}

proc loads_of {net} {
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc passes_clock {cell} {
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc middle {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES
set gate_of_cell {}
foreach {kind variable} {unit CLOCK_GATES_UNIT port CLOCK_GATES_PORT} {
    foreach gate $::env($variable) {
        set cell [get_cells -quiet $gate/u_icg]
        if {$cell eq ""} {
            problem "no instance $gate/u_icg of $variable in the layout"
        } elseif {![get_property $cell is_clock_gate]} {
            problem "$gate/u_icg is a [get_property $cell ref_name], not a clock gate"
        } else {
            dict set gate_of_cell [get_full_name $cell] [list $gate $kind $cell]
        }
    }
}

proc gate_kind {gate} {
    foreach entry [dict values $::gate_of_cell] {
        if {[lindex $entry 0] eq $gate} {
            return [lindex $entry 1]
        }
    }
}

# Clock pins of registers and macros, each marked 1 for a macro.
set register_clock {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    dict set register_clock [get_full_name $pin] [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

# Each register or macro is owned by "free" or by the gate that clocks it.
set owner_of_cell {}
set sinks_reached {}
proc take_sink {pin owner} {
    set name [get_full_name $pin]
    if {[dict exists $::sinks_reached $name]} {
        problem "$name is reached from two parts"
    }
    dict set ::sinks_reached $name 1
    dict set ::owner_of_cell [get_full_name [get_cells -of_objects $pin]] $owner
    return [dict get $::register_clock $name]
}

# UNGATED SIDE
# Every net from the clk port through buffers and inverters, down to the
# listed gates and to the registers and macros that no gate drives.
set port_net ""
if {[get_ports -quiet clk] ne ""} {
    set port_net [get_nets -quiet -of_objects [get_ports clk]]
}
if {$port_net eq ""} {
    puts "problem: no net on port clk"
    exit 1
}
puts $topology "port [get_full_name $port_net]"
set driver_of [dict create [get_full_name $port_net] ""]
set free_cells {}
set reached {}
set free_registers 0
set free_macros 0
set ungated_nets [list $port_net]
set queue [list $port_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [loads_of $net] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $gate_of_cell $name]} {
            if {![get_property $pin is_clock]} {
                problem "the clock reaches [get_full_name $pin], which is not the gate's clock input"
            } else {
                dict set reached $name $net
            }
        } elseif {[dict exists $register_clock [get_full_name $pin]]} {
            if {[take_sink $pin free]} {
                incr free_macros
            } else {
                incr free_registers
            }
        } elseif {[passes_clock $cell]} {
            if {[dict exists $free_cells $name]} {
                problem "$name is reached twice from clk"
                continue
            }
            dict set free_cells $name $cell
            set out [output_net $cell]
            if {$out eq "" || [llength [loads_of $out]] == 0} {
                puts $topology "dead $name"
            }
            if {$out ne ""} {
                dict set driver_of [get_full_name $out] $name
                lappend ungated_nets $out
                lappend queue $out
            }
        } elseif {[get_property $cell is_clock_gate]} {
            problem "clock gate $name hangs on the free clock and is in neither gate list"
        } else {
            problem "the clock reaches [get_full_name $pin] of $name ([get_property $cell ref_name])"
        }
    }
}
puts $topology "sinks free $free_registers $free_macros"

# TRUNK
# The nets and cells from the port to each gate's clock pin. A net or cell
# on the way to several gates leads to each of them.
lassign [middle [[$block findBTerm clk] getBBox]] clk_x clk_y
set leads_to {}
foreach {name entry} $gate_of_cell {
    lassign $entry gate kind cell
    if {![dict exists $reached $name]} {
        problem "gate $gate is not driven from clk through buffers"
        continue
    }
    set net [dict get $reached $name]
    set depth 0
    while {1} {
        dict lappend leads_to [get_full_name $net] $gate
        set driver [dict get $driver_of [get_full_name $net]]
        if {$driver eq ""} {
            break
        }
        dict lappend leads_to $driver $gate
        set net [input_net [dict get $free_cells $driver]]
        incr depth
    }
    set iterm [sta::sta_to_db_pin [get_pins -of_objects $cell -filter "is_clock"]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [middle [[$iterm getInst] getBBox]] x y
    }
    puts $topology [format "gate %s %s %.3f %.3f %.3f %d %s" $gate $kind [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {hypot($x - $clk_x, $y - $clk_y) / $dbu}] $depth \
        [get_full_name [dict get $reached $name]]]
}

# A trunk net or cell is shared when it leads to both kinds of gate.
proc ungated_part {name} {
    if {![dict exists $::leads_to $name]} {
        return free
    }
    set kinds [lsort -unique [lmap gate [dict get $::leads_to $name] {gate_kind $gate}]]
    return [expr {[llength $kinds] == 2 ? "trunk_shared" : "trunk_$kinds"}]
}

set part_cells [dict create trunk_shared {} trunk_unit {} trunk_port {} free {}]
foreach {name cell} $free_cells {
    dict lappend part_cells [ungated_part $name] $cell
}

# Loads and routed length in database units of a clock net, and the gates
# that it leads to.
proc net_line {net part} {
    set wire [[sta::sta_to_db_net $net] getWire]
    set length [expr {$wire eq "NULL" ? "unrouted" : [$wire getLength]}]
    set name [get_full_name $net]
    set gates [expr {[dict exists $::leads_to $name] ? [lsort -unique [dict get $::leads_to $name]] : {}}]
    return [string trim "net $name $part [llength [loads_of $net]] $length $gates"]
}

foreach net $ungated_nets {
    puts $topology [net_line $net [ungated_part [get_full_name $net]]]
}

# GATED BRANCHES
# Everything behind each gate's output, through buffers, inverters and any
# further gate that synthesis added, down to registers and macros.
set branch_cells {}
foreach {name entry} $gate_of_cell {
    lassign $entry gate kind cell
    dict set part_cells gate_$gate [list $cell]
    set out [output_net $cell]
    if {$out eq ""} {
        problem "gate $gate drives no net"
        continue
    }
    set cells {}
    set nets [list $out]
    set queue [list $out]
    set registers 0
    set macros 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [loads_of $net] {
            set load [get_cells -of_objects $pin]
            set load_name [get_full_name $load]
            if {[dict exists $register_clock [get_full_name $pin]]} {
                if {[take_sink $pin $gate]} {
                    incr macros
                } else {
                    incr registers
                }
            } elseif {[dict exists $gate_of_cell $load_name]} {
                problem "gate [lindex [dict get $gate_of_cell $load_name] 0] hangs behind gate $gate"
            } elseif {[passes_clock $load] || [get_property $load is_clock_gate]} {
                if {[dict exists $branch_cells $load_name] || [dict exists $free_cells $load_name]} {
                    problem "$load_name is reached from two parts"
                    continue
                }
                dict set branch_cells $load_name $gate
                lappend cells $load
                set next [output_net $load]
                if {$next ne ""} {
                    lappend nets $next
                    lappend queue $next
                }
            } else {
                problem "the clock behind $gate reaches [get_full_name $pin] of $load_name ([get_property $load ref_name])"
            }
        }
    }
    dict set part_cells branch_$gate $cells
    foreach net $nets {
        puts $topology [net_line $net branch_$gate]
    }
    puts $topology "sinks branch_$gate $registers $macros"
}

set missing [expr {[dict size $register_clock] - [dict size $sinks_reached]}]
if {$missing > 0} {
    problem "$missing of [dict size $register_clock] register and macro clock pins are not reached from clk"
}

# REST OF THE BLOCK
# Registers by their clock, the macros apart, other cells, and the fill,
# tap and decap cells, which have no signal pins.
set clock_cells {}
dict for {part cells} $part_cells {
    foreach cell $cells {
        dict set clock_cells [get_full_name $cell] 1
    }
}
foreach part {macros rest_free_registers rest_gated_registers rest_other rest_physical} {
    dict set part_cells $part {}
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $clock_cells $name]} {
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict lappend part_cells macros $cell
    } elseif {![dict exists $owner_of_cell $name]} {
        set part [expr {[get_pins -quiet -of_objects $cell] eq "" ? "rest_physical" : "rest_other"}]
        dict lappend part_cells $part $cell
    } elseif {[dict get $owner_of_cell $name] eq "free"} {
        dict lappend part_cells rest_free_registers $cell
    } else {
        dict lappend part_cells rest_gated_registers $cell
    }
}

# POWER BY PART
# An empty part gets an empty list, which the report judges.
dict for {part cells} $part_cells {
    puts $topology "cells $part [llength $cells]"
    if {[llength $cells] == 0} {
        set empty [open $split_dir/$part.json w]
        puts $empty {[]}
        close $empty
        continue
    }
    report_power -instances $cells -format json -digits 8 > $split_dir/$part.json
}
report_power -format json -digits 8 > $split_dir/groups.json

foreach line $problems {
    puts "problem: $line"
}
close $topology
if {[llength $problems]} {
    exit 1
}
puts "clock split written to $split_dir"
