source flow/read_libraries.tcl
read_db $::env(SCAN_DB)
set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# CONSTRAINTS
# Every name in the SDC must match something, and every endpoint must be
# timed; both are read from the timer's own warnings.
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [sta::redirect_string_end]
set misses [regexp -all -inline {\[WARNING STA-0(?:349|35[0-9]|36[0-9]|473)\][^\n]*} $sdc_text]
result sdc_matches [expr {[llength $misses] == 0}] "[llength $misses] names or lists that match nothing [lrange $misses 0 2]"

source $::env(SET_RC_TCL)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> unconstrained
result constrained_endpoints [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"
set other [lsearch -all -inline -not [regexp -all -inline {Warning: [^\n]*} $setup_text] {*unconstrained endpoint*}]
result clocks_and_loops [expr {[llength $other] == 0}] "[llength $other] warnings [lrange $other 0 2]"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid < 1} {
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "[$inst getName] in [$inst getOrient]"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "[$inst getName] off the grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
result macros_legal [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros, faults: [lrange $faults 0 3]"

sta::redirect_string_begin
set placement_ok [expr {![catch {check_placement} message]}]
set placement_text [sta::redirect_string_end]
result placement_legal $placement_ok "check_placement [expr {$placement_ok ? {clean} : $message}]"

# SUPPLIES
set open_supplies 0
set example ""
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            set example "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {$open_supplies == 0}] "$open_supplies supply pins on no net $example"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result grid_$net $ok [expr {$ok ? "connected" : $message}]
}

if {$failures > 0} {
    exit 1
}
