# The core loses its north tenth, so the same cells and macros fill about 58% of it.
read_db $::env(CHE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
write_db $::env(CHE_SPOILED)
