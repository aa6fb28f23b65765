# Final database, parasitics and hand-off views

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/eco.odb
set block [ord::get_db_block]
set report $report_dir/final.rpt
file delete $report

# Connect the fill and diode cells to the grid, and check it
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/final_$net.err]} {
    utl::error FLW 70 "$net has unconnected shapes or pins, see $report_dir/final_$net.err"
  }
}

# Write the hand-off views ahead of extraction, which drops the router's patches from the wires
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
puts "final: wrote $build_dir/6_final.odb"

# Extract the routed wires with the platform rules, for the hand-off views. The reports below time each
# corner as sign-off does, at the capacitance scale of flow/scripts/load.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/6_final.spef
write_scaled_spefs $build_dir/6_final
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
# Read the SDC again on the extracted wires. Its port budgets count from the register whose clock arrival is
# nearest the mean, and sign-off picks that register on its extraction: read before it, the partition's output
# budget counted from a register 44 ps later than sign-off's (part_final_8's final report +0.072 ns, sign-off
# run part_signoff_11 +0.028 ns on north_row_out[41]; read after it, +0.028 ns here too).
read_flow_sdc

# Report
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_section $report "Design area" {
  report_design_area
  utl::report "instances: [llength [$block getInsts]]"
}
report_section $report "Setup, slow corner, extracted" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end
  report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded -digits 3
}
report_section $report "Hold, fast corner, extracted" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end
}
report_section $report "Electrical" {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_section $report "Antennas" {
  check_antennas -report_file $report_dir/final_antenna.rpt
}

save_image -width 3000 $report_dir/final.png
