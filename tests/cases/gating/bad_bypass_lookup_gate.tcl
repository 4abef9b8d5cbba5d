# Every load of the lookup gate's output moves to the gate's own clock
# input, as if the gate had been left out.
set block [ord::get_db_block]
set gate [$block findInst u_cg_lookup/u_icg]
set gated [[$gate findITerm GCLK] getNet]
set source [[$gate findITerm CLK] getNet]
foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $gate} {
        $iterm disconnect
        $iterm connect $source
    }
}
