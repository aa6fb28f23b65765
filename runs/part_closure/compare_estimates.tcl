# Clock arrivals and slacks of one level under one wire model
# Read-only. TKX_MODEL picks the model: placement or global_route on build/LEVEL/cts.odb, at sign-off's
# capacitance scale as the tree stage times them, or routed on build/LEVEL/route.odb with the extraction at
# sign-off's scale read from TKX_SPEF_slow.spef and TKX_SPEF_fast.spef, which TKX_MODEL=extract writes in a
# session of its own, as the ECO's first extraction does. The other models write TKX_OUT.arrival (late
# arrival at each register and macro clock pin, ns) and TKX_OUT.slack (setup and hold slack of each register
# data pin and clock gate enable, ns), for runs/part_closure/compare_estimates.py.
# Run from the checkout: TKX_LEVEL=tkx_part TKX_MODEL=placement TKX_OUT=build/estimates/tkx_part_placement \
#   openroad -threads 2 -no_init -exit runs/part_closure/compare_estimates.tcl
source flow/scripts/load.tcl
set ::clock_tree_built 1
set model $::env(TKX_MODEL)

# Extract the routed wires at sign-off's scale
if {$model eq "extract"} {
  read_db $build_dir/route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_scaled_spefs $::env(TKX_SPEF)
  exit
}

# Load the stage and time its wires
if {$model eq "routed"} {
  load_stage $build_dir/route.odb
  read_spef -corner slow $::env(TKX_SPEF)_slow.spef
  read_spef -corner fast $::env(TKX_SPEF)_fast.spef
  read_flow_sdc
} elseif {$model in {placement global_route}} {
  load_stage $build_dir/cts.odb
  set_wire_rc -clock -layer Metal4
  scale_wire_estimates
  if {$model eq "placement"} {
    estimate_parasitics -placement
  } else {
    set_flow_routing
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
  }
} else {
  utl::error FLW 90 "unknown wire model $model"
}
set_propagated_clock [all_clocks]

# Write the arrivals and slacks
file mkdir [file dirname $::env(TKX_OUT)]
set channel [open $::env(TKX_OUT).arrival w]
foreach pin [all_registers -clock_pins] {
  puts $channel "[get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $channel
set channel [open $::env(TKX_OUT).slack w]
foreach pin [concat [all_registers -data_pins] [get_pins -hierarchical */GATE]] {
  puts $channel "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $channel
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "estimates: %s %s, setup %.3f ns (tns %.3f ns, %d endpoints failing), hold %.3f ns (tns %.3f ns, %d failing)" \
  $level $model [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] [sta::endpoint_violation_count min]]
