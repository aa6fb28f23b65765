# Slew miss at a readout RAM input

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set block [ord::get_db_block]
set driver [$block findInst u_merge/u_readout1/place5344]
set pin u_merge/u_readout1/u_macro/A_DIN[8]

# Guide every net, as the ECO does before its edits
set_flow_routing
remove_fillers
global_route -start_incremental
global_route -end_incremental
global_route -start_incremental

# Swap the buffer ahead of the pin for the slowest hold delay cell. Its family has one size, so the ECO can
# only buffer the pin.
puts "trial: [$driver getName] [[$driver getMaster] getName] to sg13g2_dlygate4sd3_1, drives $pin over 600 um"
$driver swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Route the driver's nets again
set nets {}
foreach iterm [$driver getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend nets [$net getName]
}
puts "trial: routing again [join $nets {, }]"
global_route -end_incremental
set violations [route_in_detail $report_dir/slew_miss_drc.rpt 64 3]
puts "trial: detailed route violations $violations"
if {$violations > 0} {
  utl::error FLW 91 "the trial's detailed route left $violations violations"
}

write_db $build_dir/slew_miss.odb
puts "trial: wrote $build_dir/slew_miss.odb"
