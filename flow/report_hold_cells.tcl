source flow/read_corners.tcl
read_db $::env(HOLD_CELLS_DB)
foreach corner {slow fast} {
    set spef $::env(HOLD_CELLS_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    if {![file exists $spef]} {
        error "no $corner parasitics $spef"
    }
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set corner $::env(HOLD_CELLS_CORNER)
if {[lsearch {slow fast} $corner] < 0} {
    error "no corner $corner"
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc median {values} {
    if {[llength $values] == 0} {
        return ""
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Early arrival of the rising clock at a register's clock pin.
proc early_clock_arrival {cell corner} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            return $early
        }
    }
    error "no clock arrival at [get_full_name $cell]"
}

# PORT INTERFACES
# Longest prefix first, so that l1i_fill is not taken for l1i.
set interfaces {fetch_req l1i_fill l1i_access l1i_pf_credit be rst_n scan_en scan_in}

proc interface_of {port} {
    foreach name $::interfaces {
        if {[string match ${name}* $port]} {
            return $name
        }
    }
    return other
}

# HOLD CELLS
# Hold repair names every cell it adds hold<N>.
set hold_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend hold_cells [$inst getName]
    }
}
if {[llength $hold_cells] == 0} {
    error "no hold<N> cells in $::env(HOLD_CELLS_DB)"
}

# WORST PATH THROUGH EACH CELL
# Path points give times in the library unit (ps), path ends in seconds.
# Each hold cell is charged to the worst hold path through its input at the
# corner: the class of its start and end, the clock arrivals at both, the
# hold requirement (library hold, uncertainty and reconvergence credit) and
# the data delay with and without the hold cells on that path.
set classes {}
set unclassified {}
foreach name $hold_cells {
    set input [lindex [get_pins -quiet $name/A] 0]
    if {$input eq ""} {
        error "$name has no input A"
    }
    set paths [find_timing_paths -path_delay min -through $input -scenes $corner]
    if {[llength $paths] == 0} {
        lappend unclassified $name
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]

    # launch: the early clock at the start register, or the port's own
    # arrival, which is the input delay from the reference register
    if {[get_property $start is_port]} {
        set launch [get_property [lindex $points 0] arrival]
    } else {
        set launch [early_clock_arrival [get_cells -of_objects $start] $corner]
    }
    set capture [ps [$path target_clk_arrival]]
    set arrival [ps [$path data_arrival_time]]
    set required [ps [$path data_required_time]]
    set hold [ps [$path margin]]
    set requirement [expr {$required - $capture}]

    set padding 0.0
    set previous $launch
    foreach point $points {
        set time [get_property $point arrival]
        set pin_name [plain_name [get_full_name [get_property $point pin]]]
        if {[regexp {^hold[0-9]+/Y$} $pin_name]} {
            set padding [expr {$padding + $time - $previous}]
        }
        set previous $time
    }

    set start_name [plain_name [get_full_name $start]]
    set end_name [plain_name [get_full_name $end]]
    if {[get_property $start is_port]} {
        set class "port [interface_of $start_name]"
    } elseif {[get_property $end is_port]} {
        set class "output port"
    } else {
        set end_cell [[ord::get_db_block] findInst [plain_name [get_full_name [get_cells -of_objects $end]]]]
        set end_pin [get_property $end lib_pin_name]
        if {$end_cell ne "NULL" && [[$end_cell getMaster] isBlock]} {
            set class "sram [plain_name [$end_cell getName]]"
        } elseif {$end_pin eq "SI"} {
            set class "scan shift"
        } elseif {$end_pin eq "SE"} {
            set class "scan enable"
        } elseif {$end_pin eq "ENA"} {
            set class "clock gate enable"
        } else {
            set class "register to register"
        }
    }
    dict lappend classes $class [list $name $end_name [expr {$capture - $launch}] $requirement $hold \
        [expr {$arrival - $launch - $padding}] $padding [expr {$arrival - $required}]]
}

# REPORT
set output [open $::env(HOLD_CELLS_REPORT) w]
puts $output "database $::env(HOLD_CELLS_DB), parasitics $::env(HOLD_CELLS_SPEF_DIR), constraints $::env(SDC_FILE)"
puts $output [format "%d hold cells, corner %s, times in ps" [llength $hold_cells] $corner]
puts $output ""
puts $output "HOLD CELLS BY CLASS (medians over the cells of each class)"
puts $output "clock: capture minus launch arrival; need: hold requirement plus clock; own: data delay without hold cells"
puts $output [format "%-26s %6s %9s %7s %7s %7s %7s %7s %7s %7s" class cells endpoints clock library need own padding slack "slack>pad"]
set total 0
foreach class [lsort [dict keys $classes]] {
    set rows [dict get $classes $class]
    set endpoints [llength [lsort -unique [lmap row $rows {lindex $row 1}]]]
    set clock [median [lmap row $rows {lindex $row 2}]]
    set requirement [median [lmap row $rows {lindex $row 3}]]
    set hold [median [lmap row $rows {lindex $row 4}]]
    set own [median [lmap row $rows {lindex $row 5}]]
    set padding [median [lmap row $rows {lindex $row 6}]]
    set slack [median [lmap row $rows {lindex $row 7}]]
    set need [median [lmap row $rows {expr {[lindex $row 3] + [lindex $row 2]}}]]
    # cells whose path has more slack than all of its padding
    set spare 0
    foreach row $rows {
        if {[lindex $row 7] > [lindex $row 6]} {
            incr spare
        }
    }
    incr total [llength $rows]
    puts $output [format "%-26s %6d %9d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d" \
        $class [llength $rows] $endpoints $clock $hold $need $own $padding $slack $spare]
}
puts $output [format "%-26s %6d" "no hold path at $corner" [llength $unclassified]]
puts $output [format "%-26s %6d" total [expr {$total + [llength $unclassified]}]]

puts $output ""
puts $output "GROUPS (cells by class group)"
foreach group {sram port "register to register" "scan shift" other} {
    set count 0
    dict for {class rows} $classes {
        set head [lindex [split $class] 0]
        if {$class eq $group || $head eq $group
            || ($group eq "other" && [lsearch {sram port} $head] < 0 && [lsearch {"register to register" "scan shift"} $class] < 0)} {
            incr count [llength $rows]
        }
    }
    if {$group eq "other"} {
        incr count [llength $unclassified]
    }
    puts $output [format "%-26s %6d" $group $count]
}
close $output
