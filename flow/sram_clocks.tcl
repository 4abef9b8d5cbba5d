set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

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

# SRAM TRUNK
# A macro clock pin loads as much as fifty flops, and the macros stand up to
# 150 um apart, so they get a branch of their own under the lookup gate: one
# trunk buffer at the centre of the macro clock pins, and a buffer beside each
# pin. Hung on the register tree instead, they came 40 to 120 ps after the
# registers that drive their inputs.
set gate [$block findInst $::env(SRAM_CLOCK_GATE)/u_icg]
set gate_net [[$gate findITerm GCLK] getNet]
set sum_x 0
set sum_y 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $sram_clock_pins]
set trunk [new_buffer [$db findMaster $::env(SRAM_TRUNK_BUFFER)] sram_clock_trunk $gate_net sram_clock_trunk \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set trunk_net [[$trunk findITerm Y] getNet]

# MACRO BUFFERS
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
estimate_parasitics -placement

# LEAD
foreach iterm $sram_clock_pins {
    set name [[$iterm getInst] getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set launch {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend launch $pin
        }
    }
    set gap [expr {[mean_arrival $launch] - [get_property [get_pins $name/clk] arrival_max_rise]}]
    puts [format "sram clock %s %.1f ps before %d launching registers" $name $gap [llength $launch]]
}
