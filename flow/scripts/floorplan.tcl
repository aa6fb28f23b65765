# Floorplan

source flow/scripts/load.tcl
load_stage $build_dir/1_synth.odb
suppress_message PPL 70
set block [ord::get_db_block]
set report $report_dir/floorplan.rpt
file delete $report

# Strip the buffers that ABC left, before the area is counted
remove_buffers

# Count standard cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.0f um2 of cells, %.0f um2 of macros" $cell_area $macro_area]

# Put signal tracks on the cells' grid, which the platform's own tracks miss
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Place pins evenly along one edge, in the order given. The placer moves each onto its track.
proc place_edge_pins {edge names low high layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {($high - $low) / $count}]
  set position [expr {$low + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# Size the die, place macros and pins
source flow/$level/floorplan.tcl

# Give every tie load a cell of its own, placed beside it
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set lib_cell [lindex [get_lib_cells */[file dirname $tie]] 0]
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation 0 $library/$tie
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "floorplan: $name is not placed"
    incr faults
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "floorplan: $name lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "floorplan: $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    if {$other == $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "floorplan: $name overlaps [$other getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 2 "$faults macro placement fault(s)"
}

# Report the plan
report_section $report "Die and core" {
  utl::report [format "die  %.2f x %.2f um" [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
  utl::report [format "core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  utl::report [format "cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
}
report_section $report "Macros" {
  foreach inst $macros {
    set box [$inst getBBox]
    utl::report [format "%-60s %-34s %-3s %9.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}
report_section $report "Design area" {
  report_design_area
}

write_db $build_dir/floorplan.odb
puts "floorplan: wrote $build_dir/floorplan.odb"
