source flow/lib/setup.tcl

read_database $out/3_place.odb

# Before routing only the rails, straps and pins occupy metal. Block every
# signal layer over the core, so that the abstract keeps the level above off
# all of them, as the routed block will need.
set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set top [[$tech findLayer $max_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= 1 && $routing_level <= $top} {
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
}
write_abstract_lef $out/$design.lef
