# The fill port gate takes its clock from its own enable net, so no path of
# buffers leads to it from clk.
set gate [[ord::get_db_block] findInst u_cg_fill_port/u_icg]
set clock [$gate findITerm CLK]
$clock disconnect
$clock connect [[$gate findITerm ENA] getNet]
