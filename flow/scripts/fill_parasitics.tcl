# Parasitics with the metal fill

source flow/scripts/load.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "fill_parasitics: read $build_dir/6_final.odb"

# List the fill boxes of the filled GDS, the level's own unless TKX_FILL_GDS names another
set gds [expr {[info exists ::env(TKX_FILL_GDS)] ? $::env(TKX_FILL_GDS) : "$build_dir/6_final.gds"}]
if {![file exists $gds]} {
  utl::error FLW 80 "missing filled GDS $gds"
}
set box_file $build_dir/fill_boxes.txt
file delete $box_file
exec klayout -zz -rd in_file=$gds -rd map_file=$::env(PLATFORM_DIR)/sg13g2.map -rd out_file=$box_file \
  -r flow/scripts/fill_boxes.py >@ stdout 2>@ stderr
if {![file exists $box_file]} {
  utl::error FLW 81 "flow/scripts/fill_boxes.py wrote no $box_file"
}

# Tie the fill to a ground net of its own. OpenRCX takes the special wires of a supply net as ground and
# drops dbFill shapes, which changed no figure of a trial extraction.
set fill_net [odb::dbNet_create $block fill_ground]
if {$fill_net eq "NULL"} {
  utl::error FLW 82 "the block already has a net fill_ground"
}
$fill_net setSpecial
$fill_net setSigType GROUND
set swire [odb::dbSWire_create $fill_net ROUTED]

# Find the blocks' outlines, over which the level's fill couples to nets that this extraction does not hold
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Add each box as a special wire of that net
set channel [open $box_file]
set counts [dict create]
set over_blocks [dict create]
set dbu ""
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[regexp {^dbu (\S+)$} $line -> dbu]} {
    if {abs($dbu * [$block getDefUnits] - 1.0) > 1e-9} {
      utl::error FLW 83 "$gds has a unit of $dbu um, the database [$block getDefUnits] units per um"
    }
    continue
  }
  if {$dbu eq "" || [llength $line] != 5} {
    utl::error FLW 84 "$box_file: unread line '$line'"
  }
  lassign $line layer_name x1 y1 x2 y2
  if {![dict exists $counts $layer_name]} {
    set layer($layer_name) [$tech findLayer $layer_name]
    if {$layer($layer_name) eq "NULL" || [$layer($layer_name) getType] ne "ROUTING"} {
      utl::error FLW 85 "$box_file: $layer_name is no routing layer of the database"
    }
  }
  odb::dbSBox_create $swire $layer($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
  dict incr counts $layer_name
  foreach outline $outlines {
    lassign $outline left bottom right top
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      dict incr over_blocks $layer_name
      break
    }
  }
}
close $channel
if {[dict size $counts] == 0} {
  utl::error FLW 86 "$gds holds no metal fill in its top cell"
}
dict for {layer_name count} $counts {
  set over [expr {[dict exists $over_blocks $layer_name] ? [dict get $over_blocks $layer_name] : 0}]
  puts "fill_parasitics: $layer_name $count fill boxes on net fill_ground, $over of them over [llength $outlines] blocks"
}

# The fill floats in the layout. Held at ground, a fill shape can only raise each net's total capacitance over
# the floating case, because a floating shape takes the potential of least field energy, so these files bound
# each net's capacitance with fill from above. That bounds no slack: hold can lose where a clock path gains most.

# Extract with the rules and scale of flow/scripts/final.tcl, leaving 6_final.odb as it is
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_fill.spef
write_scaled_spefs $build_dir/6_fill
puts "fill_parasitics: wrote $build_dir/6_fill.spef, 6_fill_slow.spef and 6_fill_fast.spef"
