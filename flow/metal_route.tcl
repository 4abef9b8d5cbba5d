read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(EDITED_DEF)

set block [ord::get_db_block]
set touched [dict create]
set list_file [open $::env(TOUCHED_NETS)]
foreach line [split [read $list_file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        dict set touched $line 1
    }
}
close $list_file

# HELD NETS
# The router moves neighbours and clock trunks even when their wires are
# fixed, so every net but the touched ones becomes a special net whose
# shapes are its drawn wires and vias. The router then treats them as
# obstructions and draws only the touched nets.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [string map {\\ {}} [$net getName]]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held with $shapes shapes, [dict size $touched] to draw"

foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL" && [$block findNet [regsub -all {([][])} $name {\\\1}]] eq "NULL"} {
        error "metal route: touched net $name is not in the layout"
    }
}

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $::env(STAGE_DIR)/reports/metal_route_drc.rpt -verbose 1
set drc_file [open $::env(STAGE_DIR)/reports/metal_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "metal route: detailed route violations $violations"
write_def $::env(ROUTED_DEF)
if {$violations > 0} {
    error "metal route: $violations violations, see $::env(STAGE_DIR)/reports/metal_route_drc.rpt"
}
