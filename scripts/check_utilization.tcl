read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {$::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]

# AREA BY KIND
# Fill and decap cells are left out, as in sign-off's utilization.
set area [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set used [tcl::mathop::+ {*}[dict values $area]]
set utilization [expr {100.0 * $used / $core_area}]

# VERDICT
# The 46% target sizes the floorplan. A placed or routed design holds the
# band below, which leaves room for the tree, hold repair and the late changes.
set low $::env(UTILIZATION_MIN)
set high $::env(UTILIZATION_MAX)
set figure [format "%.1f%% (floorplan target %s%%, held %s..%s%%; cells %.0f, taps %.0f, macros %.0f of %.0f um2 core)" \
    $utilization $::env(CORE_UTILIZATION) $low $high \
    [dict get $area cells] [dict get $area taps] [dict get $area macros] $core_area]
if {$utilization >= $low && $utilization <= $high} {
    puts "PASS check-utilization $figure"
} else {
    puts "FAIL check-utilization $figure outside the band"
    exit 1
}
