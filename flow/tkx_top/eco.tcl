# tkx_top ECO settings

# The stock repair is left out. Its fresh global route misplaces the clock tree's arrivals, read -0.86 ns
# where the tree stage read -0.25 ns, and its setup repair then crashed (signal 11 after GRT-0304, run
# top_eco_5). The last misses are mended one at a time (flow/scripts/eco_mend.tcl), timed on the routed wires.
set eco_repair 0
set eco_setup_target 0.02
set eco_hold_target 0.02
set eco_hold_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Give the registers that a long tree wire reaches slowly a clock buffer. Useful skew hangs a few registers
# high on the tree, up to 400 um from its buffer (175 ps of slew at the typical corner against sign-off's
# 150 ps, run top_signoff_6).
set eco_clock_slew_limit 0.15
source flow/scripts/eco_mend.tcl

# Liberty's fanout limit of 8 binds the tree's buffers too. The tree builder hung all 16 leaf buffers of hclk on
# its root in top_final_9 (top_signoff_9: clkbuf_0_hclk/X fanout 16), so a tree buffer with more loads gives
# the far half of them to a new buffer beside them, fed from the net one level up, which keeps their depth.
# Diodes count as load, not as fanout. This runs after the mend above, as a round of its own.
set eco_clock_fanout_limit 8
set overloaded {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {[$box xMin] + [$box yMin]}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads] > $eco_clock_fanout_limit} {
    set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
    lappend overloaded [list [$net getName] [lmap load $far {lindex $load 1}]]
    utl::report "eco: clock net [$net getName] drives [llength $loads] loads, [llength $far] of them move to a new buffer"
  }
}
if {[llength $overloaded] > 0} {
  set_flow_routing
  remove_fillers
  global_route -start_incremental
  global_route -end_incremental
  global_route -start_incremental
  set before [record_cells]
  set fanout_buffers 0
  foreach entry $overloaded {
    lassign $entry net_name pins
    set x 0.0
    set y 0.0
    set arrival 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
      set x [expr {$x + [ord::dbu_to_microns [$box xMin]] / [llength $pins]}]
      set y [expr {$y + [ord::dbu_to_microns [$box yMin]] / [llength $pins]}]
      set arrival [expr {$arrival + [get_property [get_pins $pin] arrival_max_rise] / [llength $pins]}]
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] \
      -filter "direction == output"]]]
    set parent [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name eco_fanout_$fanout_buffers -net_name eco_fanout_net_$fanout_buffers
    set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    set after 0.0
    foreach pin $pins {
      set after [expr {$after + [get_property [get_pins $pin] arrival_max_rise] / [llength $pins]}]
    }
    utl::report [format "eco: clock buffer for %d loads of %s, fed from %s, arrival %.3f ns, was %.3f ns" \
      [llength $pins] $net_name [$parent getName] $after $arrival]
    incr fanout_buffers
  }
  utl::report [format "eco: %d fanout buffers, setup %.3f ns, hold %.3f ns" $fanout_buffers [worst_setup] [worst_hold]]

  # Legalize the new buffers alone and route again every net that they touch
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists [lindex $before 0] [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [unroute_touched_nets $before]
  utl::report "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set violations [route_in_detail $report_dir/eco_fanout_drc.rpt 64 3]
  if {$violations > 0} {
    utl::error FLW 91 "the fanout round's detailed route left $violations violations, see $report_dir/eco_fanout_drc.rpt"
  }
}
