set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set lead_window $::env(SRAM_CLOCK_WINDOW)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]

proc new_buffer {master name input output x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    [$inst findITerm A] connect $input
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Midway between early and late arrival of the rising clock at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Lead of each macro clock over the mean of the registers that drive its
# inputs, at each corner.
proc sram_leads {macros launch_of} {
    set leads {}
    foreach corner {slow fast} {
        foreach name $macros {
            set total 0.0
            foreach pin [dict get $launch_of $name] {
                set total [expr {$total + [clock_arrival $pin $corner]}]
            }
            set launch [expr {$total / [llength [dict get $launch_of $name]]}]
            dict set leads $corner $name [expr {$launch - [clock_arrival [get_pins $name/clk] $corner]}]
        }
    }
    return $leads
}

set macros {}
set launch_of {}
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    lappend macros $name
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend launch $pin
        }
    }
    dict set launch_of $name $launch
}

# SRAM GATE
# A copy of the lookup gate, on the same enable and test enable, clocks the
# macros alone. Below the lookup gate itself the macros came 40 to 120 ps
# after the registers that drive their inputs, because that gate sits as
# deep in the tree as the leaves of the free clock.
set lookup [$block findInst $::env(SRAM_CLOCK_GATE)/u_icg]
set sram_gate [odb::dbInst_create $block [$lookup getMaster] sram_clock_gate]
foreach pin {ENA SE} {
    [$sram_gate findITerm $pin] connect [[$lookup findITerm $pin] getNet]
}
set sram_gate_net [odb::dbNet_create $block sram_gate_clock]
$sram_gate_net setSigType CLOCK
[$sram_gate findITerm GCLK] connect $sram_gate_net
set lookup_box [$lookup getBBox]
$sram_gate setLocation [$lookup_box xMin] [expr {[$lookup_box yMin] + 2 * [$lookup_box dy]}]
$sram_gate setPlacementStatus PLACED

# SRAM TRUNK
# A macro clock pin loads as much as fifty flops, and the macros stand up to
# 150 um apart, so one trunk buffer at the centre of the macro clock pins
# feeds a buffer beside each pin.
set sum_x 0
set sum_y 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $sram_clock_pins]
set trunk [new_buffer [$db findMaster [lindex $::env(SRAM_TRUNK_BUFFERS) end]] sram_clock_trunk $sram_gate_net sram_trunk_clock \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set trunk_net [[$trunk findITerm Y] getNet]

set index 0
foreach iterm $sram_clock_pins {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set x [expr {$pin_x + $outward * ($::env(MACRO_HALO) + 0.5) * $dbu - ($outward < 0 ? [$buffer_master getWidth] : 0)}]
    set buffer [new_buffer $buffer_master sram_clock_buffer_$index $trunk_net sram_clock_$index $x $pin_y]
    $iterm connect [[$buffer findITerm Y] getNet]
    incr index
}
detailed_placement

# GATE CLOCK AND TRUNK SIZE
# The copy takes its clock from one of the nets between the clk port and the
# lookup gate, and the trunk size trims the lead within a tap. Each pair is
# timed, and the one that puts most macros in the lead window at both
# corners is kept.
set taps {}
set net [[$lookup findITerm CLK] getNet]
while {$net ne "NULL"} {
    set taps [linsert $taps 0 $net]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        break
    }
    set net [[$driver findITerm A] getNet]
}
set clock_pin [$sram_gate findITerm CLK]
set best ""
set best_score -1e9
foreach net $taps {
    $clock_pin connect $net
    foreach cell $::env(SRAM_TRUNK_BUFFERS) {
        $trunk swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set leads [sram_leads $macros $launch_of]
        set inside 0
        set miss 0.0
        foreach corner {slow fast} {
            foreach name $macros {
                set value [dict get $leads $corner $name]
                if {abs($value - $lead) <= $lead_window} {
                    incr inside
                }
                set miss [expr {$miss + abs($value - $lead)}]
            }
        }
        set score [expr {$inside - $miss / 1000.0}]
        puts [format "sram gate on %s, trunk %s: %d of %d leads in the window" [$net getName] $cell \
            $inside [expr {2 * [llength $macros]}]]
        if {$score > $best_score} {
            set best_score $score
            set best [list $net $cell]
        }
    }
    $clock_pin disconnect
}
lassign $best net cell
$trunk swapMaster [$db findMaster $cell]
$clock_pin connect $net
estimate_parasitics -placement
set leads [sram_leads $macros $launch_of]
foreach name $macros {
    puts [format "sram clock %s leads by %.1f ps (slow), %.1f ps (fast)" $name \
        [dict get $leads slow $name] [dict get $leads fast $name]]
}
