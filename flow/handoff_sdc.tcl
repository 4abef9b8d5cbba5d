set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set standalone $::env(HANDOFF_SDC)
set mode $::env(HANDOFF_MODE)
set record $::env(HANDOFF_RECORD)

# LIBRARIES
# The session loads its own corner alone, as a timing run of that corner at
# the chip will. With both corners loaded, write_sdc names the slow library
# in every set_driving_cell, and a fast-only session cannot read the file.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
define_corners $corner
foreach lib $::env(HANDOFF_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(FINAL_DB)

# PARASITICS
# Read ahead of the constraints, as sign-off does, so that the reference
# register of the port delays is chosen on extracted wires. A SPEF of
# another database reads with warnings and leaves nets unextracted, and both
# sessions would then agree on wrong numbers, so that stops the step.
set spef $::env(SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
with_output_to_variable messages [list read_spef -corner $corner $spef]
set warnings [regexp -all -line {^.*(WARNING|ERROR).*$} $messages]
if {$warnings} {
    regexp -line {^.*(WARNING|ERROR).*$} $messages line
    puts "handoff_sdc: FAIL, $spef does not match $::env(FINAL_DB), $warnings warnings, first: $line"
    exit 1
}

proc clock_arrival {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    return [list $early $late]
}

# Clock path of a pin back to the clock port, as {name pin} pairs.
proc clock_path {pin} {
    set path [list [get_full_name $pin] $pin]
    while 1 {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            return $path
        }
        set driver [lindex $driver 0]
        lappend path [get_full_name $driver] $driver
        set pin ""
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                set pin $input
                break
            }
        }
        if {$pin eq ""} {
            return $path
        }
        lappend path [get_full_name $pin] $pin
    }
}

proc worst_from_report {args} {
    with_output_to_variable text [list report_checks {*}$args -format end -group_path_count 1 -digits 3]
    set worst ""
    foreach {line slack} [regexp -all -inline -line {(-?[\d.]+)\s+\((?:MET|VIOLATED)\)$} $text] {
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
    return $worst
}

# Worst setup and hold slack, over all paths and over the port paths alone.
proc slacks {corner} {
    set found {}
    foreach side {max min} check {setup hold} {
        dict set found ${check}_$corner [worst_from_report -path_delay $side -scenes $corner]
        dict set found ${check}_inputs_$corner \
            [worst_from_report -path_delay $side -scenes $corner -from [all_inputs -no_clocks]]
        dict set found ${check}_outputs_$corner \
            [worst_from_report -path_delay $side -scenes $corner -to [all_outputs]]
    }
    return $found
}

if {$step eq "write"} {
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SOURCE_SDC)
    source $::env(SET_RC_TCL)

    # REFERENCE REGISTERS
    # With one corner loaded, at_mean_arrival names the register nearest
    # the mean arrival at this corner, so each corner can have its own.
    set latency {}
    set credits {}
    set header {}
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} {
            error "$clock has no built tree in $::env(FINAL_DB)"
        }
        set pin [lindex $words $at+1]
        set name [get_full_name $pin]
        lassign [clock_arrival $clock $pin $corner] early late
        dict set latency $name [list $early $late]
        lappend header "Clock $clock, reference register clock pin $name:"
        lappend header [format "  %-8s %12s %12s %12s" corner "mean (ps)" "early (ps)" "late (ps)"]
        lappend header [format "  %-8s %12.2f %12.2f %12.2f" $corner [mean_clock_arrival $clock] $early $late]
        puts "handoff_sdc: $clock reference $name, $corner early/late $early $late"

        # The timer credits an output path with the pessimism of the clock
        # path that its launching register shares with the reference
        # register. Each output port keeps the smallest credit of its
        # launching registers, and none where an input port reaches it.
        set shared [clock_path $pin]
        foreach port [get_ports -quiet [all_outputs]] {
            set port_name [get_full_name $port]
            set credit ""
            foreach start [get_fanin -to $port -startpoints_only] {
                if {![get_property $start is_register_clock]} {
                    set credit 0.0
                    break
                }
                set pessimism 0.0
                foreach {key object} [clock_path $start] {
                    if {[dict exists $shared $key]} {
                        lassign [clock_arrival $clock $object $corner] early late
                        set pessimism [expr {$late - $early}]
                        break
                    }
                }
                if {$credit eq "" || $pessimism < $credit} {
                    set credit $pessimism
                }
            }
            if {$credit ne ""} {
                dict set credits $name $port_name $credit
            }
        }
        set values [dict values [dict get $credits $name]]
        lappend header "Output delays also take back the reconvergence credit that each port's"
        lappend header [format "paths get against that register, %.2f to %.2f ps." \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }

    set original [slacks $corner]

    # REWRITE
    # Each delay with a reference pin becomes a plain number against the
    # clock edge. The launch side takes the arrival that the timer uses there
    # (late for -max inputs, early for -min), and outputs the capture side's
    # (early for -max, late for -min).
    set raw [file rootname $standalone].raw.sdc
    write_sdc -digits 4 $raw
    set lines {}
    set reference {-reference_pin \[get_pins \{([^\}]*)\}\] }
    set input [open $raw]
    foreach line [split [read $input] \n] {
        if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
            continue
        }
        if {[regexp {^set_(input|output)_delay (-?[\d.]+) } $line -> direction value]
            && [regexp -- $reference $line -> escaped]} {
            set name [string map {\\/ /} $escaped]
            if {![dict exists $latency $name]} {
                error "delay against an unmeasured register $name: $line"
            }
            lassign [dict get $latency $name] early late
            set credit 0.0
            if {$direction eq "output"} {
                if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> port_name]} {
                    error "output delay on no single port: $line"
                }
                set port_name [string map {\\ {}} $port_name]
                if {[dict exists $credits $name $port_name]} {
                    set credit [dict get $credits $name $port_name]
                }
            }
            if {[string match "* -max *" $line]} {
                set shift [expr {$direction eq "input" ? $late : -$early - $credit}]
            } elseif {[string match "* -min *" $line]} {
                set shift [expr {$direction eq "input" ? $early : -$late + $credit}]
            } else {
                error "delay without -min or -max: $line"
            }
            regsub -- $reference $line {} line
            regsub {^(set_\w+_delay) (-?[\d.]+) } $line "\\1 [format %.4f [expr {$value + $shift}]] " line
        }
        lappend lines $line
    }
    close $input

    set output [open $standalone w]
    puts $output "# Owasco-BTB constraints, $mode mode, $corner corner, standalone"
    puts $output "#"
    puts $output "# Generated by flow/handoff_sdc.tcl from $::env(HANDOFF_SOURCE_SDC) on the"
    puts $output "# final database $::env(FINAL_DB) with its $corner parasitics,"
    puts $output "# in a session that loaded the $corner corner alone."
    puts $output "#"
    puts $output "# Port delays are plain numbers against the clock edge at the clock pin. The"
    puts $output "# project constraints count them from the mean clock arrival at the block's"
    puts $output "# registers, measured on the built tree through one reference register. The"
    puts $output "# numbers below include that register's arrival at the $corner corner: -max"
    puts $output "# input delays its late arrival, -min input delays its early arrival, -max"
    puts $output "# output delays less its early arrival, -min output delays less its late one."
    puts $output "#"
    foreach line $header {
        puts $output "# $line"
    }
    puts $output "#"
    puts $output "# The numbers hold at the $corner corner only. Time the other corner with"
    puts $output "# the file of that corner."
    puts $output "#"
    puts $output [join $lines \n]
    close $output

    set file [open $record w]
    dict for {key value} $original {
        puts $file [list $key $value]
    }
    close $file
    puts "handoff_sdc: wrote $standalone"
    exit 0
}

# CHECK
# A fresh session of the same corner reads the written file alone, without
# sign-off's arrival procedures and the built-tree flag, and must time that
# corner as the project constraints did.
set input [open $standalone]
set text [read $input]
close $input
foreach pattern {{^\s*source\s} {^\s*proc\s} {reference_pin} {at_mean_arrival} {mean_clock_arrival} \
        {clock_arrival} {clock_tree_built}} {
    if {[regexp -line -- $pattern $text]} {
        puts "handoff_sdc: FAIL, $standalone matches '$pattern'"
        exit 1
    }
}

if {[catch {with_output_to_variable messages [list read_sdc $standalone]} error]} {
    puts "handoff_sdc: FAIL, $standalone does not read: $error"
    exit 1
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    puts "handoff_sdc: FAIL, $standalone reads with: $line"
    exit 1
}
source $::env(SET_RC_TCL)

set original {}
set file [open $record]
foreach line [split [string trim [read $file]] \n] {
    dict set original {*}$line
}
close $file

set now [slacks $corner]

# The record must hold every figure of this corner. A figure that only one
# side has fails like a difference, and so does a corner without any path.
set failed 0
puts "check at the $corner corner"
puts [format "%-22s %12s %12s %10s" check project standalone diff]
dict for {key value} $now {
    if {![dict exists $original $key]} {
        puts [format "%-22s %12s %12s %10s  not in %s" $key - $value - $record]
        set failed 1
        continue
    }
    set project [dict get $original $key]
    if {$project eq "" || $value eq ""} {
        if {$project ne $value || $key in [list setup_$corner hold_$corner]} {
            set failed 1
        }
        puts [format "%-22s %12s %12s %10s" $key $project $value -]
        continue
    }
    set difference [expr {$value - $project}]
    set verdict ""
    if {abs($difference) > 1.0} {
        set verdict "  over 1 ps"
        set failed 1
    }
    puts [format "%-22s %12.3f %12.3f %10.3f%s" $key $project $value $difference $verdict]
}

if {$failed} {
    puts "handoff_sdc: FAIL, $standalone times the $corner corner differently from the project constraints"
    exit 1
}
puts "handoff_sdc: PASS, $standalone"
