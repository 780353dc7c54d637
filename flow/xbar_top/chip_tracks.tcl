# CHIP M7 TRACKS
# The chip routes over the whole die on every third M7 track, so the top
# blocks a 32 nm strip over each of them. The blocks are made after the
# power grid: with them in place the grid builder dropped the ground straps
# beside them on M7, although the straps sit on the free tracks.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set strip [expr {round(0.016 * $dbu)}]
for {set x [expr {round(0.016 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round(0.192 * $dbu)}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $strip}] [$die yMin] [expr {$x + $strip}] [$die yMax]
}
