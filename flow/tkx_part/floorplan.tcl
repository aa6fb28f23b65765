# tkx_part floorplan

# Stripe and margins. The width follows from the top's 3:2 outline (see the specification's floorplan).
set die_width 3360.0
set margin_x 7.68
# One row between the core and the north and south edges keeps the cells off the die's edge. The grid has no
# ring, so the second row that this margin once held only took area from the core.
set margin_y 3.78
set row_height 3.78
set logic_width 480.0
set halo 20.0

# Derive the stripe's height for 52% utilization at the end. Scan, the clock tree, repair and the closure's
# buffers added 44.8% to the synthesized cell area by the routed database of run part_final_7 (578,442 against
# 399,567 um2), which came out at 52.8% with a growth of 1.40 (part_cts_1) and two rows of margin.
set utilization 0.52
set growth 1.44
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {($cell_area * $growth + $macro_area) / ($utilization * $core_width)}]
set tallest 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tallest [expr {max($tallest, [ord::dbu_to_microns [[$inst getMaster] getHeight]])}]
  }
}
set core_height [expr {max($core_height, $tallest + 2 * $halo)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
if {[info exists ::env(TKX_PART_HEIGHT)]} {
  puts [format "floorplan: derived core height %.2f um, held at a die height of %s um" $core_height $::env(TKX_PART_HEIGHT)]
  set core_height [expr {floor(($::env(TKX_PART_HEIGHT) - 2 * $margin_y) / $row_height) * $row_height}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_flow_tracks

# Find the banks by master: A, B, then the two halves of C
set banks {}
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
        expected {1 1 2} {
  set found [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  if {[llength $found] != $expected} {
    utl::error FLW 10 "expected $expected $master, found [llength $found]"
  }
  lappend banks {*}$found
}

# Place the banks in one row on the south edge, mirrored so that their pins face north.
# The two halves of bank C abut.
set x [expr {$margin_x + $logic_width + $halo}]
set y $margin_y
set site_width 0.48
set previous ""
foreach name $banks {
  set master [[$block findInst $name] getMaster]
  if {$previous ne "" && [[$block findInst $previous] getMaster] ne $master} {
    set x [expr {$x + $halo}]
  }
  set x [expr {ceil($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation MX
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  set previous $name
}
if {$x + $halo > $die_width - $margin_x} {
  utl::error FLW 11 [format "the bank row ends at %.2f um, past the core less its halo" $x]
}

# Keep cells out of the halos. Rows shorter than the strap pitch could miss every strap, so drop them.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80.0

# Pins: lane, control, drain, status, clock, reset and scan inputs on the west edge
set west_pins [concat \
  test_mode scan_en [ports_in_order scan_in*] \
  ctl_drain_ready drain_valid [ports_in_order drain_data*] \
  stat_sweep stat_slot_free [ports_in_order stat_middle_count*] stat_heap_op \
  rst_n clk \
  in_valid in_last in_close [ports_in_order in_data*]]
place_edge_pins west $west_pins $margin_y [expr {$die_height - $margin_y}] Metal3

# Survivors, the aligner's returns and scan outputs on the east edge, above the banks. The aligner answers the
# survivors' valid in the same cycle, so its returns enter beside them (run top_place_8).
set bank_top [expr {$margin_y + $tallest + $halo}]
set east_pins [concat ctl_advance ctl_column_done surv_valid surv_final surv_more [ports_in_order surv_data*] \
  [ports_in_order scan_out*]]
place_edge_pins east $east_pins $bank_top [expr {$die_height - $margin_y}] Metal3

# Edge rows in the west logic region. An output on one edge sits at the x of the matching input
# on the other, so that neighbouring stripes face each other across the channel.
set north_pins {}
set south_pins {}
foreach out [ports_in_order north_row_out*] in [ports_in_order north_row_in*] {
  lappend north_pins $out $in
}
foreach in [ports_in_order south_row_in*] out [ports_in_order south_row_out*] {
  lappend south_pins $in $out
}
place_edge_pins north $north_pins $margin_x [expr {$margin_x + $logic_width}] Metal2
place_edge_pins south $south_pins $margin_x [expr {$margin_x + $logic_width}] Metal2

# Check that every port is placed
set loose [lmap bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE" && [$bterm getFirstPinPlacementStatus] ne "UNPLACED"} continue
  $bterm getName
}]
if {[llength $loose] > 0} {
  utl::error FLW 12 "ports without a place: [lrange $loose 0 9]"
}
