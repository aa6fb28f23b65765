# Deliberately bad copy of a placed partition, for the floorplan check's own test

read_db $::env(TKX_CHECK_ODB)
set block [ord::get_db_block]

# Turn the first macro to R0, so that its pins face away from the logic
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "spoil_floorplan: [$inst getName] turned to R0"
    break
  }
}
write_db $::env(TKX_SPOILED_ODB)
