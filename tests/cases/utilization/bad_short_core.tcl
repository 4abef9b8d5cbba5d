# The core loses its top quarter, as if the outline had been drawn a quarter
# too short for the logic and macros it holds.
set block [ord::get_db_block]
set core [$block getCoreArea]
set cut [expr {[$core yMin] + 3 * ([$core yMax] - [$core yMin]) / 4}]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
    }
}
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
