read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
if {$::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# COUNT BY FLAVOUR
# Taps, fill and decap cells carry no logic and are not counted.
set count [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set name [$master getName]
    if {[string match DECAP* $name]} {
        continue
    }
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr count SLVT }
        *_ASAP7_75t_L  { dict incr count LVT }
        *_ASAP7_75t_R  { dict incr count RVT }
        default        { dict incr count other }
    }
}
set total [tcl::mathop::+ {*}[dict values $count]]
if {$total == 0} {
    puts "FAIL check-vt - no standard cells in $::env(CHECK_DEF)"
    exit 1
}

# VERDICT
set share [expr {100.0 * [dict get $count SLVT] / $total}]
set limit $::env(SLVT_MAX_PERCENT)
set figure [format "%.1f%% SLVT (limit %s%%; SLVT %d, LVT %d, RVT %d, other %d of %d cells)" \
    $share $limit [dict get $count SLVT] [dict get $count LVT] [dict get $count RVT] [dict get $count other] $total]
if {$share <= $limit && [dict get $count other] == 0} {
    puts "PASS check-vt $figure"
} else {
    puts "FAIL check-vt $figure"
    exit 1
}
