source flow/read_corners.tcl
read_db $::env(UNIT_GATES_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# EXTRACTED WIRES
set report_dir $::env(UNIT_GATES_DIR)
file mkdir $report_dir
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/$::env(DESIGN_NAME).spef
read_spef $report_dir/$::env(DESIGN_NAME).spef
source flow/sram_leads.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc lib_cell_of {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} {
        error "no timing view of [[$inst getMaster] getName] ([$inst getName])"
    }
    return $cell
}

proc output_of {inst} {
    set outputs [lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
        error "[$inst getName] has no single driven output"
    }
    return [lindex $outputs 0]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc describe {inst} {
    return "[$inst getName] ([[$inst getMaster] getName])"
}

proc slack_at {pin side corner} {
    set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
    if {[llength $paths] != 1} {
        error "[llength $paths] $side paths to [get_full_name $pin] at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no $side slack at [get_full_name $pin] at $corner ($slack)"
    }
    return $slack
}

# Register clock pins below a gate's output, through buffers, inverters and
# the bank-level gates of the branch. SRAM clock pins are counted apart.
proc gated_branch {net} {
    set registers {}
    set macros 0
    set gates 0
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [lib_cell_of $inst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend pending [[output_of $inst] getNet]
            } elseif {[get_property $cell is_clock_gate] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr gates
                lappend pending [[output_of $inst] getNet]
            } elseif {[[$inst getMaster] isBlock]} {
                incr macros
            } elseif {[get_property $pin is_register_clock]} {
                lappend registers $pin
            } else {
                error "gated clock reaches [get_full_name $pin] ([[$inst getMaster] getName]), which is no register"
            }
        }
    }
    return [list $registers $macros $gates]
}

# ROOT BUFFER
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no clk port net"
}
set roots {}
foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal] && [get_property [lib_cell_of [$iterm getInst]] is_buffer]} {
        lappend roots [$iterm getInst]
    }
}
if {[llength $roots] != 1} {
    error "the clk port's net reaches [llength $roots] buffers"
}
set root [lindex $roots 0]
lassign [pin_centre [output_of $root]] root_x root_y

# FIGURES BY GATE
set gates $::env(CLOCK_GATES_UNIT)
if {[llength $gates] == 0} {
    error "no unit gates listed"
}
set corners {slow fast}
set placement {}
set arrivals {}
foreach gate $gates {
    set inst [$block findInst $gate/u_icg]
    if {$inst eq "NULL"} {
        error "no instance $gate/u_icg"
    }
    set clock ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock $iterm
        }
    }
    if {$clock eq "" || [$clock getNet] eq "NULL"} {
        error "$gate/u_icg has no connected clock pin"
    }
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [describe [$iterm getInst]]
        }
    }
    if {$driver eq ""} {
        error "$gate/u_icg clock pin has no driving cell"
    }
    lassign [pin_centre $clock] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]

    set clock_pin [get_pins $gate/u_icg/[[$clock getMTerm] getName]]
    set enable [get_pins -quiet $gate/u_icg/ENA]
    if {$enable eq ""} {
        error "$gate/u_icg has no enable pin ENA"
    }
    lassign [gated_branch [[output_of $inst] getNet]] registers macros bank_gates
    if {[llength $registers] == 0} {
        error "no registers behind $gate"
    }
    dict set placement $gate [list $driver $distance [slack_at $enable max slow] [slack_at $enable min fast] \
        [llength $registers] $bank_gates $macros]

    foreach corner $corners {
        set values [lmap pin $registers {clock_arrival $pin $corner}]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest [tcl::mathfunc::max {*}$values]
        dict set arrivals $gate $corner [list [clock_arrival $clock_pin $corner] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $earliest $latest [expr {$latest - $earliest}]]
    }
}

# REPORT
set lines {}
lappend lines "database $::env(UNIT_GATES_DB), wires extracted with [file tail $::env(RCX_RULES)]"
lappend lines "root buffer [describe $root] at [format {%.2f %.2f} [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]] um"
lappend lines ""
lappend lines [format "%-16s %-44s %9s %10s %10s %9s %6s %6s" gate "clock driver" distance \
    "setup slow" "hold fast" registers "banks" srams]
lappend lines [format "%-16s %-44s %9s %10s %10s %9s %6s %6s" "" "" um "ENA ps" "ENA ps" "" gates ""]
dict for {gate figures} $placement {
    lassign $figures driver distance setup hold count banks macros
    lappend lines [format "%-16s %-44s %9.2f %10.1f %10.1f %9d %6d %6d" $gate $driver $distance $setup $hold \
        $count $banks $macros]
}
lappend lines ""
lappend lines "Clock arrivals are midway between early and late arrival of the rising clock. Mean, earliest,"
lappend lines "latest and skew are taken over the registers behind the gate."
lappend lines [format "%-16s %-6s %10s %10s %10s %10s %10s" gate corner "gate CLK" mean earliest latest skew]
lappend lines [format "%-16s %-6s %10s %10s %10s %10s %10s" "" "" ps ps ps ps ps]
dict for {gate by_corner} $arrivals {
    foreach corner $corners {
        lappend lines [format "%-16s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $gate $corner \
            {*}[dict get $by_corner $corner]]
    }
}
set output [open $report_dir/unit_gates.txt w]
puts $output [join $lines \n]
close $output
puts [join $lines \n]
