set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# GROUP
# The cells of a group stand in two rows, the first row's list before the
# slash and the second's after it.
set group_rows [list {}]
foreach master $::env(SPARE_GROUP) {
    if {$master eq "/"} {
        lappend group_rows {}
        continue
    }
    if {[$db findMaster $master] eq "NULL"} {
        error "spare group: no master $master"
    }
    lset group_rows end [concat [lindex $group_rows end] [list $master]]
}
if {[llength $group_rows] != 2} {
    error "spare group: two rows expected, [llength $group_rows] given"
}
set row_widths [lmap masters $group_rows {
    tcl::mathop::+ {*}[lmap master $masters {[$db findMaster $master] getWidth}]
}]
set group_width [lindex [lsort -integer $row_widths] end]

# OBSTACLES
# Free row space is each row segment less the fixed cells in it (taps),
# the macros with their halos and the root cluster above the clk pin.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepout [expr {round($::env(SPARE_ROOT_KEEPOUT) * $dbu)}]
set clk_box [[$block findBTerm clk] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
set obstacles [list [list [expr {$clk_x - $keepout}] [$core yMin] [expr {$clk_x + $keepout}] [expr {[$core yMin] + $keepout}]]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments by their lower edge: {xMin xMax orient}
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Free intervals of the rows at y, less every obstacle that overlaps the row.
proc free_intervals {y} {
    set free {}
    if {![dict exists $::rows_at $y]} {
        return $free
    }
    set top [expr {$y + $::row_height}]
    foreach segment [dict get $::rows_at $y] {
        lassign $segment low high
        set pieces [list [list $low $high]]
        foreach box $::obstacles {
            lassign $box x0 y0 x1 y1
            if {$y1 <= $y || $y0 >= $top || $x1 <= $low || $x0 >= $high} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece a b
                if {$x0 > $a} {
                    lappend cut [list $a [expr {min($b, $x0)}]]
                }
                if {$x1 < $b} {
                    lappend cut [list [expr {max($a, $x1)}] $b]
                }
            }
            set pieces [lmap piece $cut {expr {[lindex $piece 1] > [lindex $piece 0] ? $piece : [continue]}}]
        }
        lappend free {*}$pieces
    }
    return $free
}

proc row_orient {y} {
    return [lindex [dict get $::rows_at $y] 0 2]
}

# Nearest place for a group's lower left corner to (x, y) within reach,
# on the site grid, with both rows free over the group's width.
proc find_slot {x y reach} {
    set best ""
    set best_distance [expr {2 * $reach + 1}]
    set first [expr {[$::core yMin] + $::row_height * (($y - $reach - [$::core yMin]) / $::row_height)}]
    for {set low $first} {$low <= $y + $reach} {incr low $::row_height} {
        set dy [expr {abs($low + $::row_height - $y)}]
        if {$dy > $reach} {
            continue
        }
        set upper [free_intervals [expr {$low + $::row_height}]]
        foreach lower [free_intervals $low] {
            lassign $lower a b
            foreach piece $upper {
                lassign $piece c d
                set left [expr {max($a, $c)}]
                set right [expr {min($b, $d)}]
                set left [expr {$left + ($::site_width - ($left - [$::core xMin]) % $::site_width) % $::site_width}]
                if {$right - $left < $::group_width} {
                    continue
                }
                set column [expr {max($left, min($right - $::group_width, $x - $::group_width / 2))}]
                set column [expr {$left + $::site_width * (($column - $left) / $::site_width)}]
                set dx [expr {abs($column + $::group_width / 2 - $x)}]
                if {$dx <= $reach && $dx + $dy < $best_distance} {
                    set best_distance [expr {$dx + $dy}]
                    set best [list $column $low]
                }
            }
        }
    }
    return $best
}

# FLOP CLOCKS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [[$inst findITerm CLK] getNet]]
    }
}

# The clock net that most of the nearest registers take.
proc neighbour_clock {x y} {
    set near [lsort -real -index 0 [lmap flop $::flops {
        list [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}] [lindex $flop 2]
    }]]
    set votes [dict create]
    foreach item [lrange $near 0 $::env(SPARE_CLOCK_NEIGHBOURS)-1] {
        dict incr votes [lindex $item 1]
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

# GROUPS
set scan_enable [[$block findBTerm scan_en] getNet]
set group_number 0
set group_centres {}
set record [open $::env(STAGE_DIR)/spares.txt w]
puts $record "# group instance master x y orient (um), as placed"

proc add_group {column low clock why} {
    global block db dbu record group_rows scan_enable obstacles
    set name [format "spare_g%02d" $::group_number]
    incr ::group_number
    set one [odb::dbNet_create $block ${name}_one]
    set zero [odb::dbNet_create $block ${name}_zero]
    set members {}
    foreach masters $group_rows y [list $low [expr {$low + $::row_height}]] {
        set x $column
        set orient [row_orient $y]
        foreach master_name $masters {
            set master [$db findMaster $master_name]
            set kind [string tolower [regsub {x[0-9p]+(f)?_ASAP7.*$} $master_name {}]]
            set index 0
            while {[$block findInst ${name}_${kind}_$index] ne "NULL"} {
                incr index
            }
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend members $inst
            puts $record [format "%s %s %s %.3f %.3f %s" $name [$inst getName] $master_name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
            incr x [$master getWidth]
        }
    }
    lappend obstacles [list $column $low [expr {$column + $::group_width}] [expr {$low + 2 * $::row_height}]]
    lappend ::group_centres [list [expr {$column + $::group_width / 2}] [expr {$low + $::row_height}]]

    # Every input is tied, the flop's D low, its clock on the neighbours' net
    # and its scan pins on the chain. Outputs stay open.
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        if {[string match TIEHI* $master_name]} {
            [$inst findITerm H] connect $one
            $inst setDoNotTouch 1
            continue
        }
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $zero
            $inst setDoNotTouch 1
            continue
        }
        if {[string match SDFH* $master_name]} {
            [$inst findITerm D] connect $zero
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect $clock
            continue
        }
        set tie [expr {[string match NAND* $master_name] || [string match AND* $master_name] ? $one : $zero}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie
            }
        }
        $inst setDoNotTouch 1
    }
    puts [format "spare group %s at %.2f %.2f: %s, clock %s" $name [expr {double($column) / $dbu}] \
        [expr {double($low) / $dbu}] $why [$clock getName]]
}

# Extra groups beside the registers or gates that a late change will reach,
# where the cones finally sit after timing-driven placement. A group beside
# a register takes that register's clock.
foreach anchor $::env(SPARE_ANCHORS) {
    lassign [split $anchor :] name count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare anchor: no cell $name"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_pin [$inst findITerm CLK]
    for {set copy 0} {$copy < $count} {incr copy} {
        set slot [find_slot $x $y [expr {5 * $dbu}]]
        if {$slot eq ""} {
            error "spare anchor: no room within 5 um of $name"
        }
        set clock [expr {$clock_pin ne "NULL" ? [$clock_pin getNet] : [neighbour_clock $x $y]}]
        add_group {*}$slot $clock "beside $name"
    }
}

# The grid spreads its points evenly over the core. A point over a macro
# takes the nearest free rows within half a step, or else within a step, so
# narrow channels get groups too.
lassign $::env(SPARE_GRID) columns grid_rows
set step_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
set anchored $group_number
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
        set y [expr {[$core yMin] + $step_y * $row + $step_y / 2}]
        set slot [find_slot $x $y [expr {min($step_x, $step_y) / 2}]]
        if {$slot eq ""} {
            set slot [find_slot $x $y [expr {min($step_x, $step_y)}]]
        }
        if {$slot eq ""} {
            puts [format "spare grid point %.2f %.2f: no free rows within a step" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        lassign $slot left low
        add_group $left $low [neighbour_clock [expr {$left + $group_width / 2}] [expr {$low + $row_height}]] "grid"
    }
}
# FILL-IN
# Where the grid points over macros leave row sites farther than
# SPARE_REACH from every group, a group goes at the farthest one.
proc farthest_site {} {
    set worst 0
    set where {}
    set sample [expr {$::dbu}]
    dict for {y segments} $::rows_at {
        if {(($y - [$::core yMin]) / $::row_height) % 4 != 0} {
            continue
        }
        foreach segment $segments {
            lassign $segment low high
            for {set x [expr {$low + $sample / 2}]} {$x < $high} {incr x $sample} {
                set nearest 1e18
                foreach centre $::group_centres {
                    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                    if {$distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest > $worst} {
                    set worst $nearest
                    set where [list $x $y]
                }
            }
        }
    }
    return [list $worst {*}$where]
}

set reach [expr {$::env(SPARE_REACH) * $dbu}]
set gridded $group_number
for {set round 0} {$round < 10} {incr round} {
    lassign [farthest_site] distance x y
    if {$distance <= $reach} {
        break
    }
    set slot [find_slot $x $y [expr {min($step_x, $step_y) / 2}]]
    if {$slot eq ""} {
        error [format "spare fill-in: no free rows near %.2f %.2f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    lassign $slot left low
    add_group $left $low [neighbour_clock [expr {$left + $group_width / 2}] [expr {$low + $row_height}]] \
        [format "fill-in, %.1f um from the nearest group" [expr {$distance / $dbu}]]
}
puts [format "spares: farthest sampled site %.1f um from a group" [expr {[lindex [farthest_site] 0] / $dbu}]]
close $record
global_connect
puts "spares: $anchored groups beside the late changes' cones, [expr {$gridded - $anchored}] on the grid, [expr {$group_number - $gridded}] filled in"

# CHAINS AGAIN
# The chains are stitched anew with the spare flops, from the placement that
# the timing-driven global placement left, in stripes of equal length to
# within one flop.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    [$block findBTerm [format "scan_out\[%d\]" $chain]] disconnect
}
foreach net [$block getNets] {
    if {[string match *_scan_out [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set ::scan_stripes balanced
source flow/scan_stitch.tcl
