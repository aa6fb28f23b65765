# Block abstract

source flow/scripts/load.tcl
set corner $::env(TKX_CORNER)

# Load one corner only. With several loaded, every view took the slow corner's clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# Take the final database, or with TKX_ABSTRACT_STAGE=cts an early view from the clock tree, for trial runs of the top
set stage [expr {[info exists ::env(TKX_ABSTRACT_STAGE)] ? $::env(TKX_ABSTRACT_STAGE) : "final"}]
if {$stage eq "cts"} {
  read_db $build_dir/cts.odb
} else {
  read_db $build_dir/6_final.odb
}

# Leave the drivers out, because write_timing_model counts the clock port's driver into every arc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_flow_sdc
if {$stage eq "cts"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $build_dir/6_final.spef
}

# Write the timing view, and the LEF with the slow session
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
puts "abstract: wrote $build_dir/abstract/${level}_$corner.lib"
# Record the registers' mean clock insertion from the clock pin, which the top's tree allows for
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set insertion [expr {$total / $count}]
set file [open $build_dir/abstract/${level}_${corner}_insertion.tcl w]
puts $file [format "set part_insertion_ns %.3f" $insertion]
close $file
puts [format "abstract: registers' mean clock insertion %.3f ns" $insertion]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
  puts "abstract: wrote $build_dir/abstract/$level.lef"
}
