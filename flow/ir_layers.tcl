read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(IR_NET)]
if {$net eq "NULL"} { error "no net $::env(IR_NET) in $::env(IR_DB)" }
set supply [expr {[$net getSigType] eq "POWER" ? $::env(IR_SUPPLY) : 0}]

# LAYER RESISTANCE
# The platform gives no sheet resistance for M8 and M9, which the analysis
# would take as ideal. They take M7's, as the sign-off's drop does.
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
    if {[[$tech findLayer $layer] getResistance] == 0} { [$tech findLayer $layer] setResistance $m7_ohms }
}

# SUPPLIES
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_SUPPLY) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# INSTANCE POWERS
set count 0
set watts_total 0
set powers [open $::env(IR_POWER)]
while {[gets $powers line] >= 0} {
    lassign $line name watts
    if {[$block findInst $name] eq "NULL"} { error "$::env(IR_POWER) names $name, which $::env(IR_DB) lacks" }
    set_pdnsim_inst_power -inst $name -power $watts
    incr count
    set watts_total [expr {$watts_total + $watts}]
}
close $powers
if {$count == 0} { error "no instance power in $::env(IR_POWER)" }
puts [format "ir_layers: %d instance powers, %.3f mW" $count [expr {$watts_total * 1e3}]]

# SOURCES
# The sign-off feeds each net over the whole of its M9 pins. The analysis
# takes square sources, so each pin is tiled with squares of its own width.
set sources_file $::env(IR_DIR)/$::env(IR_NET).vsrc
set sources [open $sources_file w]
set source_count 0
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} { continue }
            set width [expr {min([$box getDX], [$box getDY])}]
            set along_x [expr {[$box getDX] > [$box getDY]}]
            for {set step [expr {$width / 2}]} {$step < max([$box getDX], [$box getDY])} {incr step $width} {
                set x [expr {$along_x ? [$box xMin] + $step : ([$box xMin] + [$box xMax]) / 2}]
                set y [expr {$along_x ? ([$box yMin] + [$box yMax]) / 2 : [$box yMin] + $step}]
                puts $sources [format "%.4f, %.4f, %.4f, %s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    [expr {double($width) / $dbu}] $supply]
                incr source_count
            }
        }
    }
}
close $sources
if {$source_count == 0} { error "net $::env(IR_NET) has no pin on M9" }
puts "ir_layers: $source_count sources on M9"

# ANALYSIS
set stem $::env(IR_DIR)/$::env(IR_NET)
analyze_power_grid -net $::env(IR_NET) -vsrc $sources_file -voltage_file $stem.voltage.csv
write_pg_spice -net $::env(IR_NET) -vsrc $sources_file $stem.sp
