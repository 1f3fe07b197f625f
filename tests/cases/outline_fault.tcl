# The core is cut back to its west half: the aspect ratio drops to about
# 1.7 and the utilization rises far over 45%.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] $middle [$core yMax]]
