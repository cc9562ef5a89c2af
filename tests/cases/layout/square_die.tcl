set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
