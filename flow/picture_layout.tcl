# The GUI stays open after an error, so every error ends the run here.
if {[catch {

source flow/read_libraries.tcl
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $dbu}]
set die_y0 [expr {[$die yMin] / $dbu}]
set die_x1 [expr {[$die xMax] / $dbu}]
set die_y1 [expr {[$die yMax] / $dbu}]

# VIEW AREA
# The margins hold the pin group labels outside the die.
set margin_x 28.0
set margin_y 10.0
set view_x0 [expr {$die_x0 - $margin_x}]
set view_y0 [expr {$die_y0 - $margin_y}]
set view_x1 [expr {$die_x1 + $margin_x}]
set view_y1 [expr {$die_y1 + $margin_y}]
set view [list $view_x0 $view_y0 $view_x1 $view_y1]
set width $::env(PICTURE_PANEL_WIDTH)
set microns_per_pixel [expr {($view_x1 - $view_x0) / $width}]
set out $::env(PICTURE_DIR)

proc short_name {name} {
    regsub {^u_} [string map {\\ ""} $name] "" name
    regsub {/u_(macro|icg)$} $name "" name
    return $name
}

# MACROS
# Instance names lose the macro's own level so that the drawn name is the
# unit's (u_way0_entry).
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set boxes [open $out/macros.txt w]
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    regsub {/u_macro$} $name "" name
    $inst rename $name
    set box [$inst getBBox]
    puts $boxes [format "%s %d %d %d %d" $name \
        [expr {round(([$box xMin] / $dbu - $view_x0) / $microns_per_pixel)}] \
        [expr {round(($view_y1 - [$box yMax] / $dbu) / $microns_per_pixel)}] \
        [expr {round(([$box xMax] / $dbu - $view_x0) / $microns_per_pixel)}] \
        [expr {round(($view_y1 - [$box yMin] / $dbu) / $microns_per_pixel)}]]
}
close $boxes

# CLOCK SPINE
# Walk from the clock port through buffers down to the clock gates. Nets and
# buffers on the way form the spine, and the first buffer after each gate is
# the root of its gated clock.
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc walk_spine {net} {
    global spine_nets spine_buffers clock_gates
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            lappend clock_gates $inst
            set found 1
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set next [output_net $inst]
            if {$next ne "" && [walk_spine $next]} {
                lappend spine_buffers $inst
                set found 1
            }
        }
    }
    if {$found} {
        lappend spine_nets $net
    }
    return $found
}

set spine_nets {}
set spine_buffers {}
set clock_gates {}
walk_spine [[$block findBTerm $::env(PICTURE_CLOCK)] getNet]
set root [lindex $spine_buffers end]
set clock_gates [lsort -unique $clock_gates]
foreach gate $clock_gates {
    set gated [output_net $gate]
    lappend spine_nets $gated
    foreach iterm [$gated getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend spine_buffers $inst
        }
    }
}
puts "spine: [llength $clock_gates] clock gates, [llength $spine_buffers] buffers, [llength $spine_nets] nets"

# Before the tree a gated net reaches every flop of its unit, which would
# cover the picture, so a placement shows the gates alone.
if {$root ne ""} {
    foreach net $spine_nets {
        gui::highlight_net [$net getName] 2
    }
}
foreach inst $spine_buffers {
    gui::highlight_inst [$inst getName] 3
}
# A placement has no tree yet, so no root to label.
if {$root ne ""} {
    set box [$root getBBox]
    gui::add_label [expr {[$box xMax] / $dbu + 0.8}] [expr {[$box yMax] / $dbu + 1.0}] "clock root" "left center" "#ffff40" 13
}
foreach gate $clock_gates {
    gui::highlight_inst [$gate getName] 0
    set box [$gate getBBox]
    set x [expr {[$box xMax] / $dbu + 0.8}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    regsub {^cg_} [short_name [$gate getName]] "" label
    gui::add_label $x $y $label "left center" "#ffff40" 13
}

# SPARE GROUPS
# A group is a few microns wide, so each is marked at its flop.
set spares 0
set spare_groups 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        incr spares
    }
    if {[string match spare_g*_sdfh_0 [$inst getName]]} {
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / $dbu}] \
            "\u25a0" "center" "#ff40ff" 15
        incr spare_groups
    }
}
if {$spares > 0} {
    set box [$block getDieArea]
    gui::add_label [expr {[$box xMax] / $dbu + 4.0}] [expr {[$box yMin] / $dbu + 12.0}] \
        "\u25a0 spares" "left center" "#ff40ff" 14
    gui::add_label [expr {[$box xMax] / $dbu + 4.0}] [expr {[$box yMin] / $dbu + 7.0}] \
        "$spare_groups groups" "left center" "#ff40ff" 12
}

# PIN GROUPS
# Each group is labelled beside the middle of its span on the edge that holds it.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distances [list [expr {$x - $die_x0}] [expr {$die_y1 - $y}] [expr {$die_x1 - $x}] [expr {$y - $die_y0}]]
    set edge [lindex {west north east south} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    regsub {_.*$} [$bterm getName] "_*" group
    lappend span($edge,$group) [expr {$edge in {west east} ? $y : $x}]
    set pin_name($edge,$group) [$bterm getName]
}
foreach key [lsort [array names span]] {
    lassign [split $key ,] edge group
    set count [llength $span($key)]
    if {$count == 1} {
        set group $pin_name($key)
    }
    lappend edge_groups($edge) $group
    lappend edge_pins($edge) {*}$span($key)
}
foreach edge [array names edge_groups] {
    set middle [expr {([tcl::mathfunc::min {*}$edge_pins($edge)] + [tcl::mathfunc::max {*}$edge_pins($edge)]) / 2.0}]
    set text [join [lsort $edge_groups($edge)] ", "]
    set count "[llength $edge_pins($edge)] pins"
    switch $edge {
        west {
            gui::add_label [expr {$die_x0 - 4.0}] [expr {$middle + 2.0}] $text "right center" white 14
            gui::add_label [expr {$die_x0 - 4.0}] [expr {$middle - 2.0}] $count "right center" white 12
        }
        east {
            gui::add_label [expr {$die_x1 + 4.0}] [expr {$middle + 2.0}] $text "left center" white 14
            gui::add_label [expr {$die_x1 + 4.0}] [expr {$middle - 2.0}] $count "left center" white 12
        }
        north {
            gui::add_label $middle [expr {$die_y1 + 4.5}] "$text ($count)" "bottom center" white 14
        }
        south {
            gui::add_label $middle [expr {$die_y0 - 4.5}] "$text ($count)" "top center" white 14
        }
    }
}

# COMMON SETTINGS
# Pin shapes stay visible with their layers, while wires and vias are drawn
# only on the routing panel.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer $::env(PICTURE_PIN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $::env(PICTURE_PIN_COLOR)
}

# MACRO PANEL
save_image -area $view -width $width $out/macros.png

# DENSITY PANEL
# The heat map counts macros as full bins, so the macros are removed from the
# in-memory block before it is built. Their pixels are pasted back from the
# macro panel.
foreach inst $macros {
    odb::dbInst_destroy $inst
}
gui::set_heatmap Placement GridX $::env(PICTURE_DENSITY_BIN)
gui::set_heatmap Placement GridY $::env(PICTURE_DENSITY_BIN)
gui::set_heatmap Placement Alpha 200
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $view -width $width $out/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

} error]} {
    puts "ERROR: $error"
    exit 1
}
exit
