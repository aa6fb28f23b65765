# Clock insertion of the routed top at one corner

# Usage: TKX_BUILD=build TKX_CORNER=slow|typ|fast [TKX_IDEAL_EDGE=1] \
#   openroad -no_init -exit -threads 2 scripts/clock_insertion.tcl
# Arrivals are midway between early and late, as sign-off takes them. TKX_IDEAL_EDGE=1 leaves the SDC's driving
# cell off the clock ports.

set build $::env(TKX_BUILD)
set corner $::env(TKX_CORNER)
set platform build/platform/ihp-sg13g2/lib
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 6_final_slow.spef} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 6_final.spef} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 6_final_fast.spef}]
lassign [dict get $names $corner] cells sram_corner spef
puts "clock_insertion: $build, $corner corner"

# Load the corner's views and the routed top
read_liberty $platform/$cells.lib
read_liberty $platform/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib
read_liberty $build/tkx_part/abstract/tkx_part_$corner.lib
read_db $build/tkx_top/6_final.odb
read_spef $build/tkx_top/$spef

# Read the SDC with the tree built, so that its budgets count from the registers' mean
if {[info exists ::env(TKX_IDEAL_EDGE)] && $::env(TKX_IDEAL_EDGE)} {
  rename set_driving_cell real_set_driving_cell
  proc set_driving_cell {args} {
    uplevel 1 [list real_set_driving_cell {*}[lrange $args 0 end-1] [all_inputs -no_clocks]]
  }
  puts "clock_insertion: no driving cell on the clock ports"
}
set ::clock_tree_built 1
read_sdc constraints/tkx_top.func.sdc

# Arrival midway between early and late at a pin
proc midway {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# Top's own registers, as sign-off counts them
foreach clock {clk hclk} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] eq "tkx_part"} continue
    if {[string match RM_IHPSG13* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    lappend arrivals [midway $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_insertion: %s %s registers %d, mean %.3f ns, earliest %.3f ns, latest %.3f ns, mean_clock_arrival %.3f ns" \
    $corner $clock [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [mean_clock_arrival $clock]]
}

# Partitions: the pin, and the registers behind it by the partition's own insertion
source $build/tkx_part/abstract/tkx_part_${corner}_insertion.tcl
foreach part {u_part0 u_part1 u_part2 u_part3} {
  set pin_arrival [midway [get_pins $part/clk]]
  puts [format "clock_insertion: %s %s/clk %.3f ns, its registers %.3f ns (insertion %.3f ns)" \
    $corner $part $pin_arrival [expr {$pin_arrival + $part_insertion_ns}] $part_insertion_ns]
}

# Readout buffers
foreach macro {u_merge/u_readout0/u_macro u_merge/u_readout1/u_macro} {
  puts [format "clock_insertion: %s %s/A_CLK %.3f ns" $corner $macro [midway [get_pins $macro/A_CLK]]]
}

# The west_ready path from its two inputs
report_checks -from [get_ports {west_data[0] west_last}] -to [get_ports west_ready] -path_delay max \
  -format full_clock_expanded -digits 3
report_checks -from [get_ports {west_data[0] west_last}] -to [get_ports west_ready] -path_delay min -digits 3

# Load that each clock port drives
report_net -digits 4 clk
report_net -digits 4 hclk
