source flow/read_corners.tcl
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# NETLIST CHANGE
source flow/eco_edits.tcl
source flow/metal_edits.tcl
foreach change $::env(ECO_CHANGES) {
    source eco/${change}_metal.tcl
    puts "metal: $change mapped"
}

# Every cell keeps its master and place.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        error "metal: cell $name was added"
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "metal: cell $name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    error "metal: cells were removed"
}

# TOUCHED NETS
# Their wires go, and the route step draws them again. A net left with no
# pin goes too. The touched list holds both, the drawn list those to draw.
set drawn {}
dict for {name net} $eco_touched_nets {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        lappend metal_removed_nets [string map {\\ {}} $name]
        odb::dbNet_destroy $net
        continue
    }
    lappend drawn [string map {\\ {}} $name]
}
set drawn_file [open $::env(STAGE_DIR)/drawn_nets.txt w]
puts $drawn_file "# nets that the metal-only change draws again"
puts $drawn_file [join $drawn \n]
close $drawn_file
set touched_file [open $::env(STAGE_DIR)/touched_nets.txt w]
puts $touched_file "# nets whose pins the metal-only change alters: [llength $drawn] drawn again, [llength $metal_removed_nets] removed"
puts $touched_file [join [concat $drawn $metal_removed_nets] \n]
close $touched_file
puts "metal: [llength $drawn] nets to draw again, [llength $metal_removed_nets] removed"

# SPARES USED
# Each used spare with the farthest pin of its nets, in um.
set dbu [$block getDefUnits]
set used_file [open $reports/spares_used.txt w]
puts $used_file [format "%-28s %-6s %-20s %8s %8s %8s" function kind spare x y reach]
foreach item $metal_record {
    lassign $item function kind inst
    lassign [spare_position $inst] x y
    set reach 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getName] eq "SI"} {
                continue
            }
            lassign [spare_position [$other getInst]] ox oy
            set reach [expr {max($reach, abs($ox - $x) + abs($oy - $y))}]
        }
    }
    puts $used_file [format "%-28s %-6s %-20s %8.2f %8.2f %8.2f" $function $kind [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($reach) / $dbu}]]
}
close $used_file

# SPARES LEFT
# Unused spares by kind in each of twelve regions, four columns of the core
# by three rows, and the groups left whole there.
set core [$block getCoreArea]
set left_file [open $reports/spares_left.txt w]
set unused [dict create]
set whole [dict create]
set kinds {}
set group_region [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_sdfh_0$} [$inst getName] -> group]} {
        lassign [spare_position $inst] x y
        dict set group_region $group [format "%d,%d" [expr {min(3, 4 * ($x - [$core xMin]) / [$core dx])}] \
            [expr {min(2, 3 * ($y - [$core yMin]) / [$core dy])}]]
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind in {tiehi tielo}} {
        continue
    }
    set region [dict get $group_region $group]
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    if {![dict exists $whole $region $group]} {
        dict set whole $region $group 1
    }
    if {[dict exists $metal_used [$inst getName]]} {
        dict set whole $region $group 0
    } else {
        dict incr unused "$region $kind"
    }
}
set kinds [lsort $kinds]
puts $left_file [format "%-8s %6s %s" region groups [join [lmap kind $kinds {format %6s $kind}] ""]]
foreach region [lsort [dict keys $whole]] {
    set free_groups [tcl::mathop::+ {*}[dict values [dict get $whole $region]]]
    set counts [lmap kind $kinds {expr {[dict exists $unused "$region $kind"] ? [dict get $unused "$region $kind"] : 0}}]
    puts $left_file [format "%-8s %6d %s" $region $free_groups [join [lmap count $counts {format %6d $count}] ""]]
}
close $left_file

# SAVE
set stage $::env(STAGE_DIR)/edited
write_def $stage.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
