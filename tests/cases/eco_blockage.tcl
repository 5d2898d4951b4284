# Routed layout with a routing blockage over its wires

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set layer [[$block getTech] findLayer M3]

# Block M3 in a square of 4 um at the middle of the core, where the logic is routed
set core [$block getCoreArea]
set half [expr {2 * [$block getDbUnitsPerMicron]}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbObstruction_create $block $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
puts "eco_blockage: M3 blocked in a 4 um square at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
write_db $::env(CASE_ODB)
