# Expect: utilization. The core is drawn a tenth taller than the 46% outline.
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set taller [expr {[$core dy] / 10}]
set die_box [odb::Rect]
$die_box init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $taller}]
$block setDieArea $die_box
set core_box [odb::Rect]
$core_box init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $taller}]
$block setCoreArea $core_box
