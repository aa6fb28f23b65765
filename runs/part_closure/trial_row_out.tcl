# Trial fixes for the row output paths

# Load the routed partition with sign-off's extraction and port reference
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
read_flow_sdc
set block [ord::get_db_block]
set report $report_dir/trial_row_out.rpt
file delete $report
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set reference [lindex [at_mean_arrival clk] end]
puts "trial: loaded, reference [get_full_name $reference]"

# Worst slack of a group of ports at slow, with the port
proc worst_port {ports} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports $ports] -group_path_count 1] 0]
  return [format "%.3f (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc figures {title} {
  set bit [lindex [find_timing_paths -path_delay max -scenes slow -to [get_ports {north_row_out[41]}]] 0]
  set bit_slack [format %.3f [get_property $bit slack]]
  set bit_start [get_full_name [get_property $bit startpoint]]
  utl::report [format "%-34s setup %.3f ns, hold %.3f ns; north_row_out\[41\] %s from %s" $title \
    [sta::time_sta_ui [sta::worst_slack_scene $::slow max]] [sta::time_sta_ui [sta::worst_slack_scene $::fast min]] \
    $bit_slack $bit_start]
  utl::report "    north rows [worst_port {north_row_out[*]}], south rows [worst_port {south_row_out[*]}]"
  set setup [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  utl::report "    worst setup [get_full_name [get_property $setup startpoint]] to [get_full_name [get_property $setup endpoint]]"
  set hold [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
  utl::report "    worst hold [get_full_name [get_property $hold startpoint]] to [get_full_name [get_property $hold endpoint]]"
}

report_section $report "Routed partition as signed off" {
  figures "as routed"
}

# Clock the column selects at the reference register's arrival, as an advance of 0 below the mean would.
# The timer's wire from each leaf buffer to the register's clock pin takes the difference, at each corner,
# early and late alike; the wire's own delay (2 ps) is taken from the late path at slow and the early at fast.
set selects [lsort [lmap inst [$block getInsts] {
  if {![string match {u_tile_store/[mn]_column*} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
  $inst getName
}]]
set reference_slow [get_property $reference arrival_max_rise]
set reference_fast [get_property $reference arrival_min_rise]
proc advance_selects {selects target_slow target_fast} {
  foreach name $selects {
    set inst [[ord::get_db_block] findInst $name]
    set clock_pin [sta::find_pin "[string map {\\[ [ \\] ]} $name]/CLK"]
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    set wire_late [expr {$late - [get_property $driver arrival_max_rise]}]
    set wire_early [expr {$early - [get_property $driver arrival_min_rise]}]
    foreach side {-min -max} {
      set_assigned_delay -net -scene slow -from $driver -to $clock_pin $side [expr {$wire_late - ($late - $target_slow)}]
      set_assigned_delay -net -scene fast -from $driver -to $clock_pin $side [expr {$wire_early - ($early - $target_fast)}]
    }
    utl::report [format "    %-40s late %.3f to %.3f, early %.3f to %.3f ns" $name $late \
      [get_property $clock_pin arrival_max_rise] $early [get_property $clock_pin arrival_min_rise]]
  }
}

report_section $report "Column selects clocked at the reference ([get_full_name $reference])" {
  utl::report [format "    reference late %.3f ns at slow, early %.3f ns at fast" $reference_slow $reference_fast]
  advance_selects $selects $reference_slow $reference_fast
  figures "selects at the reference"
}

# The ECO's clock buffer for u_judgement/n_suppressed[2], fed from clknet_5_0_0_clk_regs, reached
# 1.801 ns at slow; a select moved up the same branch may land that early
report_section $report "Column selects at 1.801 ns" {
  advance_selects $selects 1.801 [expr {$reference_fast - (2.007 - 1.801) * $reference_fast / $reference_slow}]
  figures "selects at 1.801 ns"
}

# Give bit 41 the output buffer that its neighbours have, with the selects back at the reference
report_section $report "Bit 41 with an sg13g2_buf_8 output buffer" {
  advance_selects $selects $reference_slow $reference_fast
  replace_cell output2201 sg13g2_buf_8
  figures "selects at the reference, buf_8"
}
puts "trial: done, see $report"
