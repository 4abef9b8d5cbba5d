# PORT GATES AHEAD OF THE MEAN
# Input delays count from the mean clock arrival of the registers with no
# delay outside (-min 0), so a port register clocked after that mean needs
# hold padding on every input bit. The tree builder hangs each port gate on
# a leaf buffer beside it, which put the port registers about 7 ps after the
# mean at the fast corner and padded all 441 fill inputs. Each port gate is
# moved up its trunk to the deepest tree net that still clocks its registers
# before the target, PORT_CLOCK_ADVANCE ahead of the mean at the slow corner,
# and the remaining delay is built behind the gate as a chain. Sign-off holds
# every register on a port path within 5% of the period of the mean at each
# corner, and a tree delay grows about 1.6 times from the fast corner to the
# slow one, so the slow corner sets how far the port registers can go. The
# target holds each gate's earliest register, since a gate's registers
# spread up to 13 ps below their mean.
set port_target {}
foreach pair $::env(PORT_CLOCK_ADVANCE) {
    lassign [split $pair :] corner advance
    dict set port_target $corner [expr {[dict get $target $corner] - $advance}]
}
set port_corner [lindex [dict keys $port_target] 0]
dict for {corner time} $port_target {
    puts [format "port register target %.1f ps (%s)" $time $corner]
}

foreach gate $::env(CLOCK_GATES_PORT) {
    set inst [$block findInst $gate/u_icg]
    set clock_pin [$inst findITerm CLK]
    set gate_net [[$inst findITerm GCLK] getNet]
    dict set branch_loads $gate [lsearch -all -inline -not \
        [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    set registers [gated_registers $gate_net]
    set sample [sample_pins $registers]

    # trunk from the gate's own net up to the root
    set leaf_net [$clock_pin getNet]
    set trunk [list $leaf_net]
    set net $leaf_net
    while {$net ne $root_net} {
        set driver [driver_of $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            error "$gate: no buffer drives [$net getName] on the way to the root"
        }
        set net [[$driver findITerm A] getNet]
        lappend trunk $net
    }

    # The earliest register is held to the target, so the gate's mean aims
    # later by the spread below the gate, which a new tap does not change.
    estimate_parasitics -placement
    set spread {}
    dict for {corner time} $port_target {
        set earliest [tcl::mathfunc::min {*}[lmap pin $registers {clock_arrival $pin $corner}]]
        dict set spread $corner [expr {[mean_arrival $sample $corner] - $earliest}]
    }
    set gate_target [dict map {corner time} $port_target {expr {$time + [dict get $spread $corner]}}]
    puts [format "%s: registers spread %.1f ps below their mean (%s)" $gate [dict get $spread $port_corner] $port_corner]

    # A tap above the leaf drives the gate through a buffer of its own beside
    # the tap's driver, so that the trunk's wire, out to the edge, loads no
    # tree net. Hung straight on the tree, it slowed every free register
    # below the tap, and those of the grade came 30 ps after the mean.
    set trunk_buffer [odb::dbInst_create $block [$db findMaster [lindex $::env(CTS_BUFFERS) end]] ${gate}_trunk_buffer]
    set trunk_net [odb::dbNet_create $block ${gate}_trunk_clock]
    $trunk_net setSigType CLOCK
    [$trunk_buffer findITerm Y] connect $trunk_net
    proc hang_port_gate {clock_pin net leaf_net trunk_buffer trunk_net} {
        $clock_pin disconnect
        [$trunk_buffer findITerm A] disconnect
        if {$net eq $leaf_net} {
            $clock_pin connect $net
            return
        }
        set box [[driver_of $net] getBBox]
        $trunk_buffer setLocation [$box xMax] [$box yMin]
        $trunk_buffer setPlacementStatus PLACED
        [$trunk_buffer findITerm A] connect $net
        $clock_pin connect $trunk_net
    }

    # The free tree's own chain is rebuilt after the port gates, so no gate
    # hangs on its nets.
    set trunk [lmap net $trunk {if {[string match clk_free_* [$net getName]]} continue; set net}]
    set chosen $root_net
    foreach net $trunk {
        hang_port_gate $clock_pin $net $leaf_net $trunk_buffer $trunk_net
        estimate_parasitics -placement
        set arrival [mean_arrival $sample $port_corner]
        puts [format "%s on %s: registers at %.1f ps (%s)" $gate [$net getName] $arrival $port_corner]
        if {$arrival <= [dict get $gate_target $port_corner]} {
            set chosen $net
            break
        }
    }
    hang_port_gate $clock_pin $chosen $leaf_net $trunk_buffer $trunk_net
    if {$chosen eq $leaf_net} {
        odb::dbInst_destroy $trunk_buffer
        odb::dbNet_destroy $trunk_net
    }

    # Tree buffers left driving nothing go.
    set net $leaf_net
    while {$net ne $chosen && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        set input [[$driver findITerm A] getNet]
        puts "removed [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }

    trim_gate_chain $gate $registers $gate_target [dict keys $gate_target]
}

# UNIT GATES AGAIN
# The unit gates' chains were trimmed to the mean of all registers while the
# port gates still hung on the free tree's leaves. Their registers are now
# trimmed again to the mean of the free registers, which the port gates no
# longer share, so that the tree's spread stays near its own target.
estimate_parasitics -placement
set free_sample [sample_pins [free_registers $root_net]]
set target {}
foreach corner {slow fast} {
    dict set target $corner [mean_arrival $free_sample $corner]
}
puts [format "free register target %.1f ps slow, %.1f ps fast" [dict get $target slow] [dict get $target fast]]
if {$::env(CLOCK_FREE_TREE_DELAY)} {
    set root_target [align_free_tree]
    if {$root_target ne ""} {
        set target $root_target
    }
}
foreach gate $chained_gates {
    trim_gate_chain $gate [gated_registers [[[$block findInst $gate/u_icg] findITerm GCLK] getNet]] $target
}
