# Routing

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set block [ord::get_db_block]
set report $report_dir/route.rpt
file delete $report

# Antenna repair rounds, which a level may change in its routing settings
set antenna_iterations 5
set antenna_rounds 3
set route_iterations 64
if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# Global route. Metal2 is kept light, since crowding it slowed detailed routing most.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file delete $report_dir/route_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion

# The router writes its congestion report only where edges overflow
set overflow 0
if {[file exists $report_dir/route_congestion.rpt]} {
  set overflow [regexp -all -line {^\s*violation} [read [open $report_dir/route_congestion.rpt]]]
  if {$overflow == 0} {
    set overflow "some (see route_congestion.rpt)"
  }
}
puts "route: global route overflow $overflow"

# Repair antennas, with a margin on the ratio, since the abstracts of macros and blocks carry no antenna area
if {$antenna_iterations > 0} {
  repair_antennas sg13g2_antennanp -iterations $antenna_iterations -ratio_margin 30
}
detailed_placement
check_placement

# Fill the rows before detailed routing. Decap cells are left out, since they break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt \
  -droute_end_iter $route_iterations -or_seed 1 -verbose 1
set violations [detailed_route_num_drvs]

# Repair the antennas that the routed wires still break, and route again
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  detailed_placement
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
  set violations [detailed_route_num_drvs]
}

# Save the routed database ahead of extraction, which drops the router's patches from the wires
write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"

# Extract the routed wires for the report and the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/route.spef
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_section $report "Routing" {
  utl::report "global route overflow: $overflow"
  utl::report "detailed route violations: $violations"
  check_antennas -report_file $report_dir/route_antenna.rpt
}
report_section $report "Setup, slow corner, extracted" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
}
report_section $report "Hold, fast corner, extracted" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
}
save_image -width 3000 $report_dir/route.png
