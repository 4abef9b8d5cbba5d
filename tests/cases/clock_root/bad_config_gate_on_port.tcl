# The configuration gate takes its clock straight from the clk port, beside
# the root buffer.
set block [ord::get_db_block]
set clock [[$block findInst u_cg_config/u_icg] findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm clk] getNet]
