source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Die grown by one row and one site
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [expr {[$die yMax] + 270}]]

write_db $build_dir/2_floorplan_damaged.odb
