# Scan replacement

source flow/scripts/load.tcl
load_stage $build_dir/floorplan.odb
set block [ord::get_db_block]
set report $report_dir/scan.rpt
file delete $report

# Count flops before and after the swap
proc count_masters {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}
set before [count_masters]

# Swap every flop for its scan twin. On this kit scan_replace crashes once the grid is built.
scan_replace

set after [count_masters]
report_section $report "Flops by master" {
  foreach master [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $master] ? [dict get $before $master] : 0}]
    set new [expr {[dict exists $after $master] ? [dict get $after $master] : 0}]
    if {$old != $new} {
      utl::report [format "%-20s %6d -> %6d" $master $old $new]
    }
  }
}
report_section $report "Design area" {
  report_design_area
}

write_db $build_dir/scan.odb
puts "scan: wrote $build_dir/scan.odb"
