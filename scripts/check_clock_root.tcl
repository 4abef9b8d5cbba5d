foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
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
set limit $::env(CLOCK_GATE_ROOT_DISTANCE)
set gates $::env(CLOCK_GATES_UNIT)
if {[llength $gates] == 0 || ![string is double -strict $limit]} {
    puts "FAIL check-clock-root - cannot run: unit gates '$gates', distance limit '$limit'"
    exit 1
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc describe {inst} {
    return "[$inst getName] ([[$inst getMaster] getName])"
}

# ROOT BUFFER
# The root is found by topology: the clk port's net must reach exactly one
# cell, and that cell must be a buffer.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL check-clock-root - cannot run: no clk port net in $::env(CHECK_DEF)"
    exit 1
}
set port_net [$port getNet]
set loads {}
set buffers {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend buffers $inst
    }
}
foreach other [$port_net getBTerms] {
    if {[$other getName] ne "clk"} {
        lappend loads "port [$other getName]"
    }
}
set faults {}
if {[llength $loads] != 1 || [llength $buffers] != 1} {
    lappend faults "clk net [$port_net getName] reaches [llength $loads] pins, [llength $buffers] of them buffer inputs: [join $loads {, }]"
}
if {[llength $buffers] != 1} {
    puts "FAIL check-clock-root - no single root buffer: [join $faults {; }]"
    exit 1
}
set root [lindex $buffers 0]
set root_outputs [lsearch -all -inline -not [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
if {[llength $root_outputs] != 1 || [[lindex $root_outputs 0] getNet] eq "NULL"} {
    puts "FAIL check-clock-root - root buffer [describe $root] has no single driven output"
    exit 1
}
set root_pin [lindex $root_outputs 0]
set root_net [$root_pin getNet]
lassign [pin_centre $root_pin] root_x root_y
puts [format "root buffer %s, output net %s at %.2f %.2f um" [describe $root] [$root_net getName] \
    [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]]

# UNIT GATES
puts [format "%-16s %-48s %12s  %s" gate driver distance_um result]
set failed 0
foreach gate $gates {
    set inst [$block findInst $gate/u_icg]
    if {$inst eq "NULL"} {
        puts "FAIL check-clock-root - cannot run: no instance $gate/u_icg in $::env(CHECK_DEF)"
        exit 1
    }
    set clocks [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
        {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : ""}}] {}]
    if {[llength $clocks] != 1} {
        puts "FAIL check-clock-root - cannot run: $gate/u_icg has [llength $clocks] clock pins"
        exit 1
    }
    set clock [lindex $clocks 0]
    set net [$clock getNet]
    set driver "none"
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [describe [$iterm getInst]]
            }
        }
        foreach other [$net getBTerms] {
            if {[$other getIoType] eq "INPUT"} {
                set driver "port [$other getName]"
            }
        }
    }
    lassign [pin_centre $clock] x y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
    set reasons {}
    if {$net ne $root_net} {
        lappend reasons "not on the root net"
    }
    if {$distance > $limit} {
        lappend reasons "farther than $limit um"
    }
    if {[llength $reasons] == 0} {
        set result PASS
    } else {
        set result "FAIL ([join $reasons {, }])"
        incr failed
    }
    puts [format "%-16s %-48s %12.2f  %s" $gate $driver $distance $result]
}

# VERDICT
if {$failed > 0} {
    lappend faults "$failed of [llength $gates] unit gates not on the root net within $limit um"
}
set figure "root [describe $root], [llength $gates] unit gates, limit $limit um"
if {[llength $faults] == 0} {
    puts "PASS check-clock-root $figure"
} else {
    puts "FAIL check-clock-root $figure: [join $faults {; }]"
    exit 1
}
