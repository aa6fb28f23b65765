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

# Global route
set_flow_routing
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

# Detailed route, with the antenna rounds
set violations [route_in_detail $report_dir/route_drc.rpt $route_iterations $antenna_rounds]

# Save the routed database ahead of extraction, which drops the router's patches from the wires
write_db $build_dir/route.odb
puts "route: wrote $build_dir/route.odb"

# Extract the routed wires for the report and the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
# Read the SDC again on the extracted wires, since its port budgets count from the register whose clock
# arrival is nearest the mean there, as sign-off's do (flow/scripts/final.tcl)
read_flow_sdc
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
