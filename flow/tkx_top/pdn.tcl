# tkx_top power grid

# Put a strap over the middle of the rows in the west and east strips, and keep the pitch near the kit's 75.6 um
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows_west [$core xMax]
set rows_east [$core xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_west [expr {min($rows_west, [$box xMax])}]
  set rows_east [expr {max($rows_east, [$box xMin])}]
}
set west_center [expr {([$core xMin] + $rows_west) / 2.0}]
set east_center [expr {($rows_east + [$core xMax]) / 2.0}]
set spans [expr {round(($east_center - $west_center) / [ord::microns_to_dbu 75.6])}]
set strap_pitch [ord::dbu_to_microns [expr {int(round(($east_center - $west_center) / $spans / 10.0)) * 10}]]
set strap_offset [expr {[ord::dbu_to_microns [expr {int($west_center) - [$core xMin]}]] - 1.1}]
puts [format "pdn: TopMetal1 straps at a pitch of %.2f um from %.2f um" $strap_pitch $strap_offset]

# Standard cell rails, TopMetal1 straps in the strips and TopMetal2 straps across the die, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the readout buffers' Metal4 supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary -halo 2.0 \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells tkx_part -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
