read_db $env(IN)
set block [ord::get_db_block]

# DIE ONE SITE WIDER
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "die grown to [expr {([$die xMax] + 54) / 1000.0}] um"
write_db $env(OUT)
