# Slew buffer on a driver's own pin

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
read_flow_sdc

# Buffer an output pin with the branch's own commands, in memory only
set name u_merge/_09032_/Y
set pin [sta::find_pin $name]
set loads [lmap load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {get_full_name $load}]
puts "trial: $name drives [join $loads {, }]"
set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin -location $location \
  -buffer_name eco_slew_0 -net_name eco_slew_net_0
puts [format "trial: buffer beside %s, slew %.3f ns" $name [get_property $pin slew_max]]

# Report the nets that the driver and its old loads are on now
set net [get_nets -of_objects $pin]
puts "trial: $name is on [get_full_name $net] with [join [lmap p [get_pins -of_objects $net] {
  format "%s (%s)" [get_full_name $p] [get_property $p direction]}] {, }]"
foreach load $loads {
  set net [get_nets -of_objects [get_pins $load]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  puts "trial: $load is on [get_full_name $net], drivers: [llength $drivers]"
}
