source flow/read_libraries.tcl
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

# SWAP
# Each functional flop is rebuilt as its scan twin under the same name and
# nets. The twins have the same QN output, so the logic is unchanged with
# scan_en low.
set scan_enable [[$block findBTerm scan_en] getNet]
set twin_of [dict create]
foreach pair $::env(SCAN_SWAP) {
    lassign [split $pair :] plain scan
    dict set twin_of $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twin_of $master_name]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twin_of $master_name] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}

set left_plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left_plain
    }
}
puts "scan swap: $swapped flops swapped, $left_plain plain flops left"
if {$left_plain > 0} {
    error "flops without a scan twin remain"
}
global_connect

# FIRST PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -skip_io

# STITCH
source flow/scan_stitch.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(STAGE_DIR)/$::env(DESIGN_NAME).v
