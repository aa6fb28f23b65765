# SDC view of one mode: the mode's constraints as read on the final layout, written out flat

source flow/scripts/load.tcl
set mode $::env(TKX_MODE)

# One corner, the slow one, with its extraction at sign-off's scale, as the abstract's slow session reads it
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

file mkdir $build_dir/abstract
write_sdc -no_timestamp $build_dir/abstract/$level.$mode.sdc
puts "views_sdc: wrote $build_dir/abstract/$level.$mode.sdc"
