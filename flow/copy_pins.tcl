# Every signal pin takes the layer, shape and place that it has in the
# layout named by PIN_LAYOUT_DEF, so that another implementation of the block
# drops into the same place in the core. Supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

set input [open $::env(PIN_LAYOUT_DEF)]
set text [read $input]
close $input
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "$::env(PIN_LAYOUT_DEF): no UNITS line"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pins]} {
    error "$::env(PIN_LAYOUT_DEF): no PINS section"
}
set scale [expr {double($dbu) / $def_units}]

set copied 0
foreach entry [lrange [split $pins ";"] 0 end-1] {
    set entry [string trim $entry]
    if {![regexp {^- (\S+) \+ NET (\S+)} $entry -> name net]} {
        error "unread pin entry: $entry"
    }
    if {[string match "*+ SPECIAL*" $entry]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
            $entry -> layer_name x1 y1 x2 y2 x y]} {
        error "pin $name: not one north-facing rectangle: $entry"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of $::env(PIN_LAYOUT_DEF) is not a port of this netlist"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set layer [$tech findLayer $layer_name]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    $bpin setPlacementStatus PLACED
    incr copied
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$copied != $signal_ports} {
    error "copied $copied pins for $signal_ports signal ports"
}
puts "pins copied from $::env(PIN_LAYOUT_DEF): $copied"
