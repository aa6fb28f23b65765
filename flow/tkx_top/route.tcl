# tkx_top routing settings

# Leave more of Metal2 and Metal3 to the global route. With the partition's adjustments the north strip
# overflowed by 2 between the readout buffers, and antenna repair then stopped on the congestion
# (GRT-0232, run top_route_7).
set ::routing_adjustments {Metal2 0.5 Metal3 0.3}

# Put a diode beside each partition input and beside each top-level gate that a partition drives.
# The partition's abstract carries no antenna areas, so the router's check passes nets whose gates or
# drivers lie inside the partition, which the GDS then breaks.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tkx_part"} continue
  set part_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set gates [list $iterm]
    } else {
      set gates {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend gates $load
        }
      }
    }
    foreach gate $gates {
      set box [$gate getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]

      # Step out of the partition into the strip beside its pin. Pins on the north and south edges join the
      # next partition across a channel of 37.8 um, which has no rows, and keep no diode here; the partition
      # puts its own beside each gate of its input ports.
      if {[$gate getInst] eq $inst} {
        if {$x - [$part_box xMin] < [ord::microns_to_dbu 1.0]} {
          set x [expr {[$part_box xMin] - [ord::microns_to_dbu 25.0]}]
        } elseif {[$part_box xMax] - $x < [ord::microns_to_dbu 1.0]} {
          set x [expr {[$part_box xMax] + [ord::microns_to_dbu 25.0]}]
        } else {
          continue
        }
      }
      set cell [odb::dbInst_create $block $diode antenna_part_$diodes]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr diodes
    }
  }
}
puts "route: $diodes diodes beside the partitions' pins and the gates they drive"
global_connect
detailed_placement -max_displacement {800 400}
