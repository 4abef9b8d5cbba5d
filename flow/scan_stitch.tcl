set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] == 0} {
    error "no scan flops to stitch"
}

# The die is cut into as many vertical stripes as there are chains, of
# equal flop count but for a shorter last one, or of counts within one flop
# of each other when the place stage stitches again with the spare flops.
# Each chain climbs the west half of its stripe and comes back down the east
# half, so both ends stay near the south edge where the scan ports are.
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set balanced [expr {[info exists ::scan_stripes] && $::scan_stripes eq "balanced"}]

proc net_of_output {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# CLOCK GROUPS
# A chain step from a register under one unit or port gate to one under
# another, or to an ungated register, crosses 20 to 35 ps of clock skew at
# the fast corner, and hold repair padded 361 to 540 such scan inputs in
# each design (runs/hold_cells.rst). Within a stripe the registers are
# therefore taken group by group, under the topmost clock gate above each.
proc clock_group {inst} {
    set group root
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input ne "NULL"} {
            set group [$driver getName]
        } else {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $group
}

set record [open $::env(STAGE_DIR)/chains.txt w]
puts $record "# chain position instance, as stitched before placement"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$balanced} {
        set stripe [lrange $flops [expr {$chain * [llength $flops] / $chain_count}] \
            [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]]
    } else {
        set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    }
    set xs [lsort -integer [lmap flop $stripe {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set groups [dict create]
    foreach flop $stripe {
        dict lappend groups [clock_group [lindex $flop 0]] $flop
    }
    set order {}
    foreach group [lsort [dict keys $groups]] {
        set up {}
        set down {}
        foreach flop [dict get $groups $group] {
            if {[lindex $flop 1] < $middle} {
                lappend up $flop
            } else {
                lappend down $flop
            }
        }
        lappend order {*}[lsort -integer -increasing -index 2 $up] {*}[lsort -integer -decreasing -index 2 $down]
    }

    # Chain input
    set scan_in [$block findBTerm [format "scan_in\[%d\]" $chain]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [format "scan_in\[%d\]" $chain]]
        $scan_in connect $previous
    }

    set position 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [net_of_output $block $inst QN]
        puts $record "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # Chain output: the RTL ties scan_out low, so the tie cell goes.
    set scan_out [$block findBTerm [format "scan_out\[%d\]" $chain]]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set loads 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous
    puts "scan chain $chain: $position flops in [dict size $groups] clock groups"
}
close $record
