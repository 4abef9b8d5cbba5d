# Every third logic cell that has an SLVT twin takes it, far past the limit.
set block [ord::get_db_block]
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr index] % 3 != 0} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
