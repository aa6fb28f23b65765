# Block abstract

source flow/scripts/load.tcl
set corner $::env(TKX_CORNER)

# Load one corner only. With several loaded, every view took the slow corner's clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/place.odb

# Leave the drivers out, because write_timing_model counts the clock port's driver into every arc
proc set_driving_cell {args} {}
read_flow_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF with the slow session
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
puts "abstract: wrote $build_dir/abstract/${level}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
  puts "abstract: wrote $build_dir/abstract/$level.lef"
}
