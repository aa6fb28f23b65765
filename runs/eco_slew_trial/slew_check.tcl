# Slew and slack on a routed database

source flow/scripts/load.tcl
set ::clock_tree_built 1
set odb $::env(CHECK_ODB)
set pin $::env(CHECK_PIN)
load_stage $odb

# Extract at sign-off's scale and read the SDC again, as the ECO mend does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix [file rootname $odb]_check
write_scaled_spefs $prefix
read_spef -corner slow ${prefix}_slow.spef
read_spef -corner fast ${prefix}_fast.spef
read_flow_sdc
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Report the pin and its driver
set net [get_nets -of_objects [get_pins $pin]]
set driver [get_pins -of_objects $net -filter "direction == output"]
puts "check: $odb"
puts "check: $pin on [get_full_name $net], driven by [get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"

# Give the places of the driver and the pin, in microns
set driver_box [[sta::sta_to_db_pin $driver] getBBox]
set pin_box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
set driver_x [ord::dbu_to_microns [$driver_box xCenter]]
set driver_y [ord::dbu_to_microns [$driver_box yCenter]]
set pin_x [ord::dbu_to_microns [$pin_box xCenter]]
set pin_y [ord::dbu_to_microns [$pin_box yCenter]]
puts [format "check: driver pin at (%.1f, %.1f) um, load pin at (%.1f, %.1f) um, %.1f um apart" $driver_x $driver_y \
  $pin_x $pin_y [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]

# Report the pin's net and the worst pins at each corner
foreach scene {slow fast} {
  report_check_types -max_slew -net [get_full_name $net] -max_count 5 -digits 4 -scenes $scene
  report_check_types -max_slew -max_count 5 -digits 4 -scenes $scene
}
puts [format "check: %s slew %.4f ns, setup slack %.3f ns, hold slack %.3f ns" $pin \
  [get_property [get_pins $pin] slew_max] [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
puts [format "check: setup %.3f ns (tns %.3f ns), hold %.3f ns (tns %.3f ns)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
puts "check: slew violators [sta::max_slew_violation_count]"
