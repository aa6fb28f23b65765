# Row paths between partitions in flat timing

# Run as FLAT_HOOK of scripts/flat_timing.tcl, which defines say and report_append; the session ends here
set outputs [get_pins -quiet {u_part*/north_row_out[*] u_part*/south_row_out[*]}]
say "row outputs: [llength $outputs] pins"

# List the worst path to each endpoint that a row output reaches
set ends [find_timing_paths -path_delay max -through $outputs -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set rows [lmap end $ends {
  list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}]
say "row paths: [llength $rows] endpoints"
foreach row $rows {
  say "row path: [join $row {  }]"
}

# Expand the paths through north_row_out[41] of each partition that has a neighbour to the north
foreach part {u_part0 u_part1 u_part2} {
  report_append "north_row_out\[41\] of $part" {
    report_checks -path_delay max -through [get_pins $part/north_row_out\[41\]] -format full_clock_expanded -digits 3
  }
}
report_append "worst row path" {
  report_checks -path_delay max -through $outputs -format full_clock_expanded -digits 3
}
say "row paths done"
exit 0
