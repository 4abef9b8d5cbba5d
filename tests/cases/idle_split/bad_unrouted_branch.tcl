# The update gate's output net loses its routing, as on a layout that was
# saved before the router had finished.
set net [[[ord::get_db_block] findInst u_cg_update/u_icg] findITerm GCLK]
odb::dbWire_destroy [[$net getNet] getWire]
