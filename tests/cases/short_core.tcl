# Database with a short core for the outline check

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Cut the core and its rows by a quarter of the height
# The aspect then reaches about 2.1, and the same cells fill a smaller core.
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 4}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "short core: $removed rows removed"

write_db $::env(BAD_DB)
