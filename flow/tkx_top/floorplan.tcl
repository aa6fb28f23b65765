# tkx_top floorplan

# Strips, channels and margins
set margin 20.0
set west_strip 150.0
set minimum_east_strip 60.0
set north_strip 220.0
set channel 40.0
set merge_width 900.0
set halo 20.0
set row_height 3.78

# Find the partitions, u_part0 in the south to u_part3 in the north
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tkx_part"} continue
  $inst getName
}]]
if {[llength $partitions] != 4} {
  utl::error FLW 40 "expected 4 tkx_part instances, found [llength $partitions]"
}
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# Size the die around the stack, 3 wide to 2 tall. The height follows the partition's abstract, and the east
# strip takes the width left over. The margins round up and the channels down to the site grid, since the
# rows and the partitions snap to it.
set site_width 0.48
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set channel [expr {floor($channel / $row_height) * $row_height}]
# The stack starts a channel above the core's south edge, since u_part0's south row pins, tied off, need the
# same room as the others (the 20 um margin overflowed in global route, run top_route_1)
set stack_height [expr {4 * $part_height + 4 * $channel}]
set die_height [expr {2 * $margin_y + ceil(($stack_height + $north_strip) / $row_height) * $row_height}]
set die_width [expr {round(1.5 * $die_height / $site_width) * $site_width}]
if {[info exists ::env(TKX_TOP_DIE)]} {
  lassign $::env(TKX_TOP_DIE) die_width die_height
}
set east_strip [expr {$die_width - 2 * $margin_x - $west_strip - $part_width}]
puts [format "floorplan: partitions %.2f x %.2f um, die %.2f x %.2f um, east strip %.2f um" \
  $part_width $part_height $die_width $die_height $east_strip]
if {$die_height < 2 * $margin_y + $stack_height + $north_strip} {
  utl::error FLW 41 "the die is too short for four partitions and the north strip"
}
if {$east_strip < $minimum_east_strip} {
  utl::error FLW 44 [format "the east strip of %.2f um is narrower than %.2f um" $east_strip $minimum_east_strip]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_flow_tracks

# Stack the partitions in R0
set x [expr {$margin + $west_strip}]
set part_bottom {}
foreach name $partitions index {0 1 2 3} {
  set y [expr {$margin_y + $channel + $index * ($part_height + $channel)}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  lappend part_bottom [ord::dbu_to_microns [[[$block findInst $name] getBBox] yMin]]
}
set stack_top [ord::dbu_to_microns [[[$block findInst [lindex $partitions end]] getBBox] yMax]]

# Place the readout buffers along the south side of the north strip, east of the merge's region and mirrored
# so that their pins face north
set readouts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
  $inst getName
}]]
if {[llength $readouts] != 2} {
  utl::error FLW 42 "expected 2 readout buffers, found [llength $readouts]"
}
set x [expr {$margin + $west_strip + $merge_width + $halo}]
set y [expr {ceil(($stack_top + $halo - $margin_y) / $row_height) * $row_height + $margin_y}]
foreach name $readouts {
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  set x [expr {$x + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]] + 2 * $halo}]
}

# Keep cells out of the halos and the channels
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 30.0

# Keep the merge's logic together in the north-west corner, next to the strip that brings the drains up.
# Global placement honours the region, and placement releases it before repair.
# Spread along the strips, its head compare crossed 2 mm of repeated wire (runs top_place_6 and top_place_7).
set merge_region [odb::dbRegion_create $block merge_region]
odb::dbBox_create $merge_region [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $stack_top] \
  [ord::microns_to_dbu [expr {$margin + $west_strip + $merge_width}]] [ord::microns_to_dbu [expr {$die_height - $margin_y}]]
$merge_region setRegionType EXCLUSIVE
set merge_group [odb::dbGroup_create $merge_region u_merge]
set merge_cells 0
foreach inst [$block getInsts] {
  if {[string match u_merge/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $merge_group addInst $inst
    incr merge_cells
  }
}
puts "floorplan: $merge_cells merge cells in the north-west region"

# Keep the core registers' counters and their snapshot copies together east of the readout buffers. Left
# to the placer they ran 1.5 mm along the band above the readout buffers, where their routed wires carried
# 19% more capacitance than the placement estimate, and they crowded the band that the read data crosses.
# The read mux, the read_data registers and the rest of u_registers stay free.
set counters_west [expr {[tcl::mathfunc::max {*}[lmap name $readouts {
  ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]
}]] + $halo}]
set counters_east [expr {$counters_west + 380.0}]
set counters_region [odb::dbRegion_create $block counters_region]
odb::dbBox_create $counters_region [ord::microns_to_dbu $counters_west] [ord::microns_to_dbu [expr {$stack_top + $halo}]] \
  [ord::microns_to_dbu $counters_east] [ord::microns_to_dbu [expr {$die_height - $margin_y}]]
$counters_region setRegionType EXCLUSIVE
set counters_group [odb::dbGroup_create $counters_region u_registers_counters]
set counters_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_registers/(u_cycles|u_stalls|g_inserts|u_dropped_lanes|u_segments|u_drain_count|snap_|heap_op_q|stall_event_q|segment_end_q|drain_busy_q|merge_done_q|merge_done_late_q|drain_cycles_q)} $name]} {
    $counters_group addInst $inst
    incr counters_cells
  }
}
puts [format "floorplan: %d counter cells in the north-east region, x %.1f to %.1f um" $counters_cells \
  $counters_west $counters_east]

# West pins: each lane beside its partition, with clock, reset and scan inputs below it.
# west_ready sits between west_data[0] and west_last, the two inputs it depends on within the cycle.
set west_data [ports_in_order west_data*]
set scan_inputs [ports_in_order scan_in*]
set scan_outputs [ports_in_order scan_out*]
foreach name $partitions index {0 1 2 3} {
  set lane [lrange $west_data [expr {48 * $index}] [expr {48 * $index + 47}]]
  set scan [lrange $scan_inputs [expr {4 * $index}] [expr {4 * $index + 3}]]
  if {$index == 0} {
    set pins [concat clk rst_n test_mode scan_en $scan west_valid [lindex $lane 0] west_ready west_last [lrange $lane 1 end]]
  } else {
    set pins [concat $scan $lane]
  }
  set low [lindex $part_bottom $index]
  place_edge_pins west $pins $low [expr {$low + $part_height}] Metal3
}
place_edge_pins west [lindex $scan_inputs 16] $stack_top [expr {$die_height - $margin}] Metal3
place_edge_pins east [lindex $scan_outputs 16] $stack_top [expr {$die_height - $margin}] Metal3

# East pins: each lane beside its partition with the partition's scan outputs, the link's handshake below lane 0
set east_data [ports_in_order east_data*]
foreach name $partitions index {0 1 2 3} {
  set pins [concat [lrange $east_data [expr {48 * $index}] [expr {48 * $index + 47}]] \
    [lrange $scan_outputs [expr {4 * $index}] [expr {4 * $index + 3}]]]
  if {$index == 0} {
    set pins [concat east_valid east_last east_ready $pins]
  }
  set low [lindex $part_bottom $index]
  place_edge_pins east $pins $low [expr {$low + $part_height}] Metal3
}

# AHB, fabric clock and reset, and the fabric chain on the north edge
set north_pins [concat hclk hresetn ahb_hsel [ports_in_order ahb_htrans*] ahb_hwrite ahb_hready \
  [ports_in_order ahb_hsize*] [ports_in_order ahb_hburst*] [ports_in_order ahb_hprot*] \
  [ports_in_order ahb_haddr*] [ports_in_order ahb_hwdata*] \
  ahb_hreadyout ahb_hresp [ports_in_order ahb_hrdata*] ahb_irq \
  [lindex $scan_inputs 17] [lindex $scan_outputs 17]]
place_edge_pins north $north_pins [expr {$die_width / 2}] [expr {$die_width - $margin - $east_strip}] Metal2

# Check that every port is placed
set loose [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} continue
  $bterm getName
}]
if {[llength $loose] > 0} {
  utl::error FLW 43 "ports without a place: [lrange $loose 0 9]"
}

# Give west_ready its own copy of the gates that drive it, held beside its pin. It follows west_last and
# west_data[0] within the cycle, and the same gates feed the west stage's state, which the placer put 770 um
# from the pins; the path missed setup by 13 ps there (run top_final_6) and by 0.49 ns with the gates pulled
# to the pins and the state's nets stretched instead (run top_cts_17).
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_net [[$block findBTerm west_ready] getNet]
set root [[$port_net getFirstOutput] getInst]
set cone [list $root]
for {set index 0} {$index < [llength $cone]} {incr index} {
  foreach iterm [[lindex $cone $index] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[dict exists $registers [$driver getName]] || [[$driver getMaster] isBlock] || $driver in $cone} continue
    lappend cone $driver
  }
}
if {[llength $cone] > 8} {
  utl::error FLW 45 "west_ready is driven by [llength $cone] gates, more than the copy beside its pin should hold"
}

# Copy the gates, each input on the copy of its driver where the cone has one
set copies [dict create]
foreach inst $cone {
  set copy [odb::dbInst_create $block [$inst getMaster] "west_ready_copy_[dict size $copies]"]
  set output [odb::dbNet_create $block "[$copy getName]_out"]
  dict set copies [$inst getName] [list $copy $output]
}
foreach inst $cone {
  lassign [dict get $copies [$inst getName]] copy output
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set copy_iterm [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      $copy_iterm connect $output
    } elseif {[$net getFirstOutput] ne "NULL" && [dict exists $copies [[[$net getFirstOutput] getInst] getName]]} {
      $copy_iterm connect [lindex [dict get $copies [[[$net getFirstOutput] getInst] getName]] 1]
    } else {
      $copy_iterm connect $net
    }
  }
}

# Move the state's loads to a net of their own, and let the copy drive the port
set state_net [odb::dbNet_create $block "[$root getName]_state"]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $state_net
}
lassign [dict get $copies [$root getName]] root_copy root_output
foreach iterm [$root_output getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $root_output

# Hold the copies in a small region beside the pin through global placement
set pin_box [[lindex [[$block findBTerm west_ready] getBPins] 0] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set low [expr {$margin_y + (floor(($pin_y - $margin_y) / $row_height) - 3) * $row_height}]
set port_region [odb::dbRegion_create $block west_ready_region]
odb::dbBox_create $port_region [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $low] \
  [ord::microns_to_dbu [expr {$margin_x + 15.0}]] [ord::microns_to_dbu [expr {$low + 6 * $row_height}]]
$port_region setRegionType EXCLUSIVE
set port_group [odb::dbGroup_create $port_region west_ready_copy]
dict for {name pair} $copies {
  $port_group addInst [lindex $pair 0]
}
puts "floorplan: west_ready driven by a copy of [llength $cone] gates ([join [dict keys $copies] {, }]) beside its pin"
