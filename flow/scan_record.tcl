set block [ord::get_db_block]

# Repair can put buffers and inverter pairs between a flop's QN and the next
# SI, so each hop is traced again here and its inversions are counted. The
# scan-shift simulation reads this record.
proc single_sink_stage {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs $iterm
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock]} {
        return ""
    }
    return [lindex $outputs 0]
}

proc next_scan_stop {net} {
    set inversions 0
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set out [single_sink_stage $inst]
            if {$out ne "" && [$out getNet] ne "NULL" && ![string match SDF* $master]} {
                set cell [lindex [get_lib_cells -quiet */$master] 0]
                set step [expr {$cell ne "" && [get_property $cell is_inverter] ? 1 : 0}]
                lappend pending [list [$out getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

set record [open $::env(STAGE_DIR)/chains.txt w]
puts $record "# chain position instance inversions"
puts $record "# Each flop stores its SI and drives the next stage from QN. The last"
puts $record "# column counts the inverting cells between that QN (or scan_in) and this SI."
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm [format "scan_in\[%d\]" $chain]] getNet]
    set position 0
    while {1} {
        set stops [next_scan_stop $net]
        if {[llength $stops] != 1} {
            error "scan chain $chain: [llength $stops] next stages after $position flops"
        }
        lassign [lindex $stops 0] kind item inversions
        if {$kind eq "port"} {
            puts $record "$chain end $item $inversions"
            break
        }
        puts $record "$chain $position [string map {\\ {}} [$item getName]] $inversions"
        set net [[$item findITerm QN] getNet]
        incr position
    }
}
close $record
