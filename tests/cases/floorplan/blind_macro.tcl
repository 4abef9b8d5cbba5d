# Way 1's footprint macro turned to MY, so that its pins face the back of way 2's.
set macro [[ord::get_db_block] findInst u_way1_footprint/u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setLocation $x $y
