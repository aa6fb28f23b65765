# Slew miss at a readout RAM input, or with DRIVER and MISS set, at another driver's pins

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set block [ord::get_db_block]
set name [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : "u_merge/u_readout1/place5344"}]
set miss [expr {[info exists ::env(MISS)] ? $::env(MISS) : "slew_miss"}]
set driver [$block findInst $name]
if {$driver eq "NULL"} {
  utl::error FLW 93 "no instance $name"
}

# Guide every net, as the ECO does before its edits
set_flow_routing
remove_fillers
global_route -start_incremental
global_route -end_incremental
global_route -start_incremental

# Swap the driver for the slowest hold delay cell. Its family has one size, so no size of it mends a pin: ahead
# of the readout RAM's A_DIN[8], 600 um away, the ECO can only buffer that pin, and on its own output it must stop.
puts "trial: $name [[$driver getMaster] getName] to sg13g2_dlygate4sd3_1"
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
set violations [route_in_detail $report_dir/${miss}_drc.rpt 64 3]
puts "trial: detailed route violations $violations"
if {$violations > 0} {
  utl::error FLW 91 "the trial's detailed route left $violations violations"
}

write_db $build_dir/$miss.odb
puts "trial: wrote $build_dir/$miss.odb"
