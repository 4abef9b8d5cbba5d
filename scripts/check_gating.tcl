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

# CLOCK SOURCE OF A PIN
# Walks back from a clock pin through buffers and inverters. The answer is
# the clock gate instance, "port NAME", or "logic CELL" for anything else.
proc clock_source {pin} {
    global source_of
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return "unconnected"
    }
    set key [get_full_name $net]
    if {[info exists source_of($key)]} {
        return $source_of($key)
    }
    set port [get_ports -quiet -of_objects $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$port ne "" && [get_property $port direction] eq "input"} {
        set answer "port [get_full_name $port]"
    } elseif {$driver eq ""} {
        set answer "undriven"
    } else {
        set cell [get_cells -of_objects [lindex $driver 0]]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_clock_gate]} {
            set answer [get_full_name $cell]
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set answer [clock_source [lindex $input 0]]
        } else {
            set answer "logic [get_name $lib_cell]"
        }
    }
    set source_of($key) $answer
    return $answer
}

# FLOPS BY CLOCK SOURCE
set gated 0
set ungated {}
set by_gate [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
        continue
    }
    set source [clock_source $pin]
    if {[string match "port *" $source] || [string match "logic *" $source] || $source in {unconnected undriven}} {
        lappend ungated [list [get_full_name $cell] $source]
    } else {
        incr gated
        dict incr by_gate $source
    }
}
set total [expr {$gated + [llength $ungated]}]
if {$total == 0} {
    puts "FAIL check-gating - no flops found in $::env(CHECK_DEF)"
    exit 1
}

# REPORT
dict for {gate count} $by_gate {
    puts [format "gate %-28s %5d flops" $gate $count]
}
set by_unit [dict create]
foreach entry $ungated {
    lassign $entry name source
    set unit [lindex [split [string map {\\/ /} $name] /] 0]
    dict lappend by_unit "$unit ($source)" $name
}
dict for {unit names} $by_unit {
    puts [format "ungated %-40s %5d flops, e.g. %s" $unit [llength $names] [lindex $names 0]]
}

# VERDICT
set share [expr {100.0 * $gated / $total}]
set limit $::env(GATED_MIN_PERCENT)
set units [lmap {unit names} $by_unit { format "%s %d" [lindex $unit 0] [llength $names] }]
set figure [format "%.1f%% gated (limit %s%%; %d of %d flops behind %d gates; ungated by unit: %s)" \
    $share $limit $gated $total [dict size $by_gate] [join $units ", "]]
if {$share >= $limit} {
    puts "PASS check-gating $figure"
} else {
    puts "FAIL check-gating $figure"
    exit 1
}
