# tkx_top routing settings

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

# Put a diode beside each input pin of the readout buffers that a logic cell drives. Their LEF carries no
# antenna area either, so the router passed u_merge/net7024 into A_DIN[28] of u_merge/u_readout0/u_macro,
# where the strict antenna deck read a ratio of 202.3 on top_final_12. Pins held by a tie cell keep no
# diode, since the tie's own diffusion sits within 55 um of the pin and protects the gate.
set macro_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "tkx_part"} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[[$pin getInst] getMaster] getName]
      }
    }
    if {[string match sg13g2_tie* $driver]} continue

    # Step out of the macro and its 20 um halo, which has no rows, on the side of the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step [ord::microns_to_dbu 21.0]
    set sides [list \
      [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $step}] $y] \
      [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $step}] $y] \
      [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $step}]] \
      [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $step}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    set cell [odb::dbInst_create $block $diode macro_antenna_$macro_diodes]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr macro_diodes
  }
}
if {$macro_diodes == 0} {
  utl::error FLW 61 "no logic cell drives a macro input pin, so no diode was placed"
}
puts "route: $macro_diodes diodes beside the macros' input pins"
global_connect
detailed_placement -max_displacement {800 400}
