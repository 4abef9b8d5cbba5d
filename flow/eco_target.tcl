source flow/read_libraries.tcl
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set db [ord::get_db]

# The changed netlist is brought into the frozen layout register by register,
# so it must carry the base's scan flops, sizes and chain order. Otherwise
# every register would differ from its placed twin and be rebuilt.

# BASE REGISTERS
set base_master [dict create]
set netlist [open $::env(BASE_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(SDFH\w+)\s+(\S+)\s+\(} $line -> master name]} {
        dict set base_master [string map {\\ {}} $name] $master
    }
}
close $netlist
puts "eco target: [dict size $base_master] scan flops in the base netlist"

set chain_of [dict create]
set base_order [dict create]
set chains_file [open $::env(BASE_CHAINS)]
while {[gets $chains_file line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign $line chain position name
    if {$position ne "end"} {
        dict lappend base_order $chain $name
        dict set chain_of $name $chain
    }
}
close $chains_file

# SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
set twin_of [dict create]
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set twin_of $plain $scan
}

set new_registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin_of $master_name]} {
        continue
    }
    set name [$inst getName]
    set plain_name [string map {\\ {}} $name]
    if {[dict exists $base_master $plain_name]} {
        set twin [dict get $base_master $plain_name]
    } else {
        set twin [dict get $twin_of $master_name]
        lappend new_registers $plain_name
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "eco target: [$inst getName] has no scan twin"
    }
}

# CHAIN ORDER
# A new register goes behind the base register of the same unit whose name
# shares the longest start with its own, so its scan hop stays inside that
# unit. Registers that the change removed drop out of their chain.
proc shared_start {a b} {
    set length [expr {min([string length $a], [string length $b])}]
    set i 0
    while {$i < $length && [string index $a $i] eq [string index $b $i]} {
        incr i
    }
    return $i
}

set behind [dict create]
foreach name $new_registers {
    set best ""
    set best_length -1
    dict for {base_name chain} $chain_of {
        set length [shared_start $name $base_name]
        if {$length > $best_length} {
            set best $base_name
            set best_length $length
        }
    }
    dict lappend behind $best $name
    puts "eco target: new register $name goes behind $best"
}

proc find_register {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# STITCH
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

set record [open $::env(ECO_CHAINS) w]
puts $record "# chain position instance, in the frozen order with the change's registers"
set dropped 0
dict for {chain names} $base_order {
    set order {}
    foreach name $names {
        if {[find_register $block $name] eq "NULL"} {
            incr dropped
            puts "eco target: base register $name is gone from chain $chain"
        } else {
            lappend order $name
        }
        if {[dict exists $behind $name]} {
            lappend order {*}[dict get $behind $name]
        }
    }

    set scan_in [$block findBTerm [format "scan_in\[%d\]" $chain]]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [format "scan_in\[%d\]" $chain]]
        $scan_in connect $previous
    }
    set position 0
    foreach name $order {
        set inst [find_register $block $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
        puts $record "$chain $position $name"
        incr position
    }

    # The RTL ties scan_out low, so its tie cell goes.
    set scan_out [$block findBTerm [format "scan_out\[%d\]" $chain]]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set loads [llength [$tie_net getBTerms]]
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $previous
    puts "eco target: chain $chain has $position flops"
}
close $record

puts "eco target: [llength $new_registers] new registers, $dropped base registers gone"

write_verilog $::env(ECO_TARGET)
