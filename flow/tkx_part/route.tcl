# tkx_part routing settings

# Put a diode beside each gate that an input port drives. In the top, a neighbour's wire joins each input,
# and its driver may join that wire only through a higher metal, so that the gate alone takes the charge of
# the lower layers. The strict antenna deck found this on top_final_8 twice: the input buffers of
# south_row_in[92] of u_part1 to u_part3 at a ratio of 281.5, where the partition below reaches its long
# Metal3 to north_row_out[92] only through Metal4, and the clock input's buffer of u_part2 at 241.7 on Metal4.
# The partition alone shows neither, since its abstract carries its own areas only.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  foreach gate [$net getITerms] {
    if {![$gate isInputSignal] || [[[$gate getInst] getMaster] isBlock]} continue
    set box [[$gate getInst] getBBox]
    set cell [odb::dbInst_create $block $diode input_antenna_$diodes]
    $cell setLocation [$box xMax] [$box yMin]
    $cell setOrient [[$gate getInst] getOrient]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
  }
}
if {$diodes == 0} {
  utl::error FLW 60 "no input port drives a gate, so no diode was placed"
}
puts "route: $diodes diodes beside the gates of the input ports"
global_connect
detailed_placement -max_displacement {400 200}
