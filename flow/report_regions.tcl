read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(REGIONS_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# REGIONS
set regions {}
set input [open $::env(REGIONS_FILE)]
foreach line [split [string trim [read $input]] \n] {
    if {[llength $line] != 5} {
        error "$::env(REGIONS_FILE): unread line '$line'"
    }
    lappend regions $line
}
close $input
if {[llength $regions] == 0} {
    error "$::env(REGIONS_FILE): no regions"
}

# ROW AREA
# Rows already stop a halo short of every macro, so their area is what
# each region can hold.
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set row_area($name) 0.0
    set cell_area($name) 0.0
    set cells($name) 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [overlap $x0 $x1 [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        set height [overlap $y0 $y1 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        set row_area($name) [expr {$row_area($name) + $width * $height}]
    }
}

# PLACED CELLS
# A cell counts in the region that holds its centre. Fillers are left out.
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set found 0
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set cell_area($name) [expr {$cell_area($name) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr cells($name)
            set found 1
            break
        }
    }
    if {!$found} {
        incr outside
    }
}

# TABLE
set output [open $::env(REGIONS_REPORT) w]
puts $output [format "%-12s %9s %9s %7s %8s" region rows_um2 cells_um2 cells density]
set total_rows 0.0
set total_cells 0.0
foreach region $regions {
    set name [lindex $region 0]
    set density [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0.0}]
    puts $output [format "%-12s %9.1f %9.1f %7d %7.1f%%" $name $row_area($name) $cell_area($name) $cells($name) $density]
    set total_rows [expr {$total_rows + $row_area($name)}]
    set total_cells [expr {$total_cells + $cell_area($name)}]
}
puts $output [format "%-12s %9.1f %9.1f %7s %7.1f%%" total $total_rows $total_cells "" [expr {100.0 * $total_cells / $total_rows}]]
close $output
if {$outside > 0} {
    error "$outside placed cells lie outside every region"
}
puts "report_regions: wrote $::env(REGIONS_REPORT)"
