# Trace of the partition's worst port path

# Load the routed partition with sign-off's extraction and port reference
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
read_spef -corner slow $build_dir/6_final_slow.spef
read_spef -corner fast $build_dir/6_final_fast.spef
read_flow_sdc
set block [ord::get_db_block]
set report $report_dir/trace_row_out.rpt
file delete $report
set port {north_row_out[41]}
puts "trace: loaded, tracing $port"

proc ns {value} {
  return [format %.3f $value]
}

# The database's instance of a timer's name; the database keeps the escapes of bus brackets
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 90 "no instance $name"
  }
  return $inst
}

# Centre of a pin's instance, or of a port's pin, in um
proc pin_xy {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[db_inst [string range $name 0 [expr {[string last / $name] - 1}]]] getBBox]
  }
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc cell_of {name} {
  if {[string first / $name] < 0} { return port }
  set inst [db_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
  return [[$inst getMaster] getName]
}

# Late arrival of the clock at a register's clock pin, slow corner
proc clock_arrival {register} {
  return [get_property [sta::find_pin $register/CLK] arrival_max_rise]
}

# Copy found paths into plain records at once. A later search frees the timer's path objects.
proc records {paths} {
  return [lmap path $paths {
    dict create slack [get_property $path slack] \
      startpoint [get_full_name [get_property $path startpoint]] endpoint [get_full_name [get_property $path endpoint]] \
      points [lmap point [get_property $path points] {
        list [get_full_name [get_property $point pin]] [get_property $point arrival]
      }]
  }]
}

# Worst slow-corner setup path to each of the given ports
proc port_paths {ports} {
  return [records [find_timing_paths -path_delay max -scenes slow -to $ports -group_path_count 1000 \
    -endpoint_path_count 1 -sort_by_slack]]
}

# Slack and endpoint of the first path found, or a dash
proc path_slack {paths} {
  if {[llength $paths] == 0} { return - }
  set path [lindex $paths 0]
  return "[ns [dict get $path slack]] ([dict get $path endpoint])"
}

# Registers' mean clock arrival at slow, as sign-off and the tree stage count it
set late_total 0.0
set late_count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set late_total [expr {$late_total + [get_property $pin arrival_max_rise]}]
  incr late_count
}
set late_mean [expr {$late_total / $late_count}]
set signoff_mean [mean_clock_arrival clk slow]
set outside [at_mean_arrival clk]
set reference [get_full_name [lindex $outside end]]
set reference_late [get_property [lindex $outside end] arrival_max_rise]

# Expand the worst path
report_section $report "Worst path to $port, slow corner" {
  report_checks -path_delay max -scenes slow -to [get_ports $port] -format full_clock_expanded \
    -fields {cap slew fanout input_pin} -digits 3
}

# Break the path down, cell by cell and wire by wire
set end [lindex [port_paths [get_ports $port]] 0]
set points [dict get $end points]
set start_pin [lindex $points 0 0]
set launch [string range $start_pin 0 [expr {[string last / $start_pin] - 1}]]
set launch_clock [clock_arrival $launch]
set port_xy [pin_xy $port]
report_section $report "Breakdown of $port" {
  utl::report [format "slack %s ns, launch register %s (%s)" [ns [dict get $end slack]] $launch [cell_of $start_pin]]
  utl::report [format "launch clock %s ns; registers' late mean %s ns (%+.3f); sign-off's mean %s ns (%+.3f)" \
    [ns $launch_clock] [ns $late_mean] [expr {$launch_clock - $late_mean}] \
    [ns $signoff_mean] [expr {$launch_clock - $signoff_mean}]]
  utl::report [format "reference register %s, late clock %s ns (launch %+.3f)" $reference [ns $reference_late] \
    [expr {$launch_clock - $reference_late}]]
  utl::report [format "%-48s %-20s %-5s %7s %8s %8s %8s %7s %7s" pin cell kind delay arrival x y step to_port]
  set previous_xy [pin_xy $launch/CLK]
  set previous_time $launch_clock
  set previous_instance $launch
  set travelled 0.0
  utl::report [format "%-48s %-20s %-5s %7s %8s %8.1f %8.1f %7s %7.1f" $launch/CLK [cell_of $start_pin] clock "" \
    [ns $launch_clock] {*}$previous_xy "" [manhattan $previous_xy $port_xy]]
  foreach point $points {
    lassign $point pin time
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set kind [expr {$instance eq $previous_instance ? "cell" : "wire"}]
    set xy [pin_xy $pin]
    set step [expr {$kind eq "wire" ? [manhattan $previous_xy $xy] : 0.0}]
    set travelled [expr {$travelled + $step}]
    utl::report [format "%-48s %-20s %-5s %7s %8s %8.1f %8.1f %7.1f %7.1f" $pin [cell_of $pin] $kind \
      [ns [expr {$time - $previous_time}]] [ns $time] {*}$xy $step [manhattan $xy $port_xy]]
    set previous_xy $xy
    set previous_time $time
    set previous_instance $instance
  }
  utl::report [format "register to pin: %.1f um Manhattan straight, %.1f um along the path's cells" \
    [manhattan [pin_xy $launch/CLK] $port_xy] $travelled]
  set required [expr {[lindex $points end 1] + [dict get $end slack]}]
  utl::report [format "required %s ns = reference %s + period 8.474 - uncertainty 0.250 - output delay 5.520" \
    [ns $required] [ns $reference_late]]
  utl::report [format "sender's share from the reference: %s ns; used: launch clock past the reference %+.3f, data from the clock pin %s" \
    [ns [expr {$required - $reference_late}]] [expr {$launch_clock - $reference_late}] \
    [ns [expr {[lindex $points end 1] - $launch_clock}]]]
}
puts "trace: breakdown written"

# Name the launch register's clock branch
report_section $report "Clock branch of $launch" {
  set net [[[db_inst $launch] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set far 0.0
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        set far [expr {max($far, [manhattan [pin_xy $name] [pin_xy "[[$iterm getInst] getName]/x"]])}]
      }
    }
    utl::report [format "%-34s %-16s %7s ns  at %7.1f %7.1f  net %-26s %2d sinks up to %6.1f um" $name \
      [[[$driver getInst] getMaster] getName] [ns [get_property [sta::find_pin $name] arrival_max_rise]] {*}[pin_xy $name] \
      [$net getName] $sinks $far]
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
  }
}

# Every startpoint that reaches the port, worst first
report_section $report "Startpoints of $port" {
  set seen {}
  foreach path [records [find_timing_paths -path_delay max -scenes slow -to [get_ports $port] -group_path_count 200 \
                  -endpoint_path_count 200 -unique_paths_to_endpoint -sort_by_slack]] {
    set start [dict get $path startpoint]
    if {$start in $seen} continue
    lappend seen $start
    set register [string range $start 0 [expr {[string last / $start] - 1}]]
    utl::report [format "%8s ns  %-56s clock %s ns  %6.1f um to the pin" [ns [dict get $path slack]] $start \
      [ns [clock_arrival $register]] [manhattan [pin_xy $start] $port_xy]]
  }
}

# The eleven worst output ports, expanded
set worst [lrange [port_paths [all_outputs]] 0 10]
report_section $report "Eleven worst output ports, slow corner" {
  foreach path $worst {
    report_checks -path_delay max -scenes slow -to [get_ports [dict get $path endpoint]] -format full_clock_expanded -digits 3
  }
}

# One line for every row output: launch, clock, distances
set survey [port_paths [get_ports {north_row_out[*] south_row_out[*]}]]
report_section $report "Row outputs, slow corner" {
  utl::report [format "%-18s %7s  %-44s %6s %6s %6s %7s %7s %7s %7s %-24s %7s %7s" port slack launch clock clk2q \
    arrive pin_x reg_x reg_y reg_pin last_gate gate_x gate_y]
  foreach path $survey {
    set name [dict get $path endpoint]
    set pins [lmap point [dict get $path points] {lindex $point 0}]
    set times [lmap point [dict get $path points] {lindex $point 1}]
    set start [lindex $pins 0]
    set register [string range $start 0 [expr {[string last / $start] - 1}]]
    set clock [clock_arrival $register]
    set gate [lindex $pins end-3]
    set gate [string range $gate 0 [expr {[string last / $gate] - 1}]]
    set register_xy [pin_xy $start]
    utl::report [format "%-18s %7s  %-44s %6s %6s %6s %7.1f %7.1f %7.1f %7.1f %-24s %7.1f %7.1f" $name \
      [ns [dict get $path slack]] $register [ns $clock] [ns [expr {[lindex $times 0] - $clock}]] \
      [ns [lindex $times end]] [lindex [pin_xy $name] 0] {*}$register_xy [manhattan $register_xy [pin_xy $name]] \
      $gate {*}[pin_xy $gate/x]]
  }
}

# Spread of each row group
report_section $report "Row output spread" {
  foreach pattern {north_row_out south_row_out} {
    set slacks {}
    foreach path $survey {
      if {[string match $pattern* [dict get $path endpoint]]} {
        lappend slacks [dict get $path slack]
      }
    }
    set slacks [lsort -real $slacks]
    set count [llength $slacks]
    utl::report [format "%s: %d ports, slack min %.3f, second %.3f, median %.3f, max %.3f ns" $pattern $count \
      [lindex $slacks 0] [lindex $slacks 1] [lindex $slacks [expr {$count / 2}]] [lindex $slacks end]]
  }
}

# Paths that an earlier clock at the launch register's group would shift
set group [lsort -unique [lmap path $survey {
  set start [dict get $path startpoint]
  string range $start 0 [expr {[string last / $start] - 1}]
}]]
report_section $report "Launch registers of the row outputs" {
  foreach register $group {
    set into [records [find_timing_paths -path_delay max -scenes slow -to [sta::find_pin $register/D] -group_path_count 1]]
    set from [records [find_timing_paths -path_delay max -scenes slow -from [sta::find_pin $register/CLK] -group_path_count 1]]
    set hold_from [records [find_timing_paths -path_delay min -scenes fast -from [sta::find_pin $register/CLK] -group_path_count 1]]
    set hold_into [records [find_timing_paths -path_delay min -scenes fast -to [sta::find_pin $register/D] -group_path_count 1]]
    utl::report [format "%-44s clock %s slow %s fast  setup into %s, out %s; hold out %s, into %s" $register \
      [ns [clock_arrival $register]] [ns [get_property [sta::find_pin $register/CLK] arrival_min_rise]] \
      [path_slack $into] [path_slack $from] [path_slack $hold_from] [path_slack $hold_into]]
  }
}
# The receiving side of the same budget: paths from the row inputs
report_section $report "Row inputs, slow corner" {
  foreach pattern {north_row_in south_row_in} {
    set paths [records [find_timing_paths -path_delay max -scenes slow -from [get_ports $pattern\[*\]] -group_path_count 1]]
    utl::report "$pattern: worst [path_slack $paths] from [dict get [lindex $paths 0] startpoint]"
  }
}
puts "trace: done, see $report"
