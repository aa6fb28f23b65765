# Clock tree and timing repair

source flow/scripts/load.tcl
load_stage $build_dir/place.odb
set block [ord::get_db_block]
set report $report_dir/cts.rpt
file delete $report

# Clock wires run on Metal4 and Metal5
set_wire_rc -clock -layer Metal4

# Build the tree. Liberty's fanout limit of 8 binds clock nets too, so leaves take 8 sinks at most.
# With buffers 200 um apart on the trunk in place of 100 um, the registers' mean arrival fell from 2.51 to
# 2.07 ns (runs part_cts_2 and part_cts_3).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -distance_between_buffers 200 -repair_clock_nets \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean late arrival at the registers' clock pins of a clock
proc register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Late arrival at the output of a net's driver, or at the net's port
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

# The net that drives the input of a net's driver, or NULL at the root
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

# Clock the macros ahead of their registers. Each macro clock pin moves up the tree to the first
# branch that arrives at least its advance before the registers' mean. SRAMs take the plan's 0.5 ns;
# a level may set other advances by master in its clock script.
set advance_by_master [dict create]
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
}
set clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
}
set wanted [dict create]
set register_mean [register_arrival clk]
puts [format "cts: registers' mean clock arrival %.3f ns, %d macro clock pins" $register_mean [llength $clock_pins]]
foreach iterm $clock_pins {
  set net [$iterm getNet]
  set master [[[$iterm getInst] getMaster] getName]
  set advance [expr {[dict exists $advance_by_master $master] ? [dict get $advance_by_master $master] : 0.5}]
  while {[net_arrival $net] > $register_mean - $advance} {
    set parent [parent_net $net]
    if {$parent eq "NULL"} break
    set net $parent
  }
  if {$net ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $net
  }
  dict set wanted $iterm $advance
}
estimate_parasitics -placement

# Where a macro's pin reached the root still short of its advance, delay the registers' branch instead, one
# delay cell at a time ahead of its first buffer. A level asks for this with delay_register_tree.
proc advance_shortfall {clock_pins wanted} {
  set register_mean [register_arrival clk]
  set shortfall 0.0
  foreach iterm $clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set ahead [expr {$register_mean - [get_property [get_pins $name] arrival_max_rise]}]
    set shortfall [expr {max($shortfall, [dict get $wanted $iterm] - $ahead)}]
  }
  return $shortfall
}
if {[info exists delay_register_tree] && $delay_register_tree} {
  set branch [$block findNet clk_regs]
  set first ""
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set first [[$iterm getInst] getName]
    }
  }
  set count 0
  while {[set shortfall [advance_shortfall $clock_pins $wanted]] > 0.1 && $count < 16} {
    set root [get_nets -of_objects [get_pins $first/A]]
    set location [[$block findInst $first] getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $root -load_pins [get_pins $first/A] \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -buffer_name clk_regs_delay_$count -net_name clk_regs_delayed_$count
    incr count
    estimate_parasitics -placement
  }
  puts [format "cts: %d delay cells ahead of the registers' branch, %.3f ns short" $count $shortfall]
}

# Read the SDC again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
set register_mean [register_arrival clk]
report_section $report "Macro clock advance" {
  utl::report [format "registers' mean clock arrival %.3f ns" $register_mean]
  foreach iterm $clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    utl::report [format "%s: %.3f ns, %.3f ns ahead" $name [get_property [get_pins $name] arrival_max_rise] \
      [expr {$register_mean - [get_property [get_pins $name] arrival_max_rise]}]]
  }
}

# Run a repair with the scan inputs free. Under case analysis their nets are neither buffered nor repaired,
# and shift paths get hold repair only with scan_en free.
proc with_scan_free {script} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set code [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  return -options $options $result
}

# Repair slews, then setup, then hold at both corners
with_scan_free {
  repair_design -match_cell_footprint -max_wire_length 700 -slew_margin 10 -cap_margin 10
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering
with_scan_free {
  repair_timing -hold -hold_margin 0.05 -match_cell_footprint -max_buffer_percent 10
}

# Delay the reset port's late removal checks, which hold repair leaves, one delay cell at a time
set padded 0
estimate_parasitics -placement
while {$padded < 6} {
  set paths [find_timing_paths -from [get_ports rst_n] -path_delay min -scenes fast -slack_max 0.0 -group_path_count 50]
  if {[llength $paths] == 0} break
  set loads [lsort -unique [lmap path $paths {get_full_name [$path pin]}]]
  set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
  set loads [lmap pin $loads {
    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] ne [get_full_name $net]} continue
    set pin
  }]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [get_pins $loads] \
    -buffer_name reset_delay_$padded -net_name reset_delayed_$padded
  incr padded
  estimate_parasitics -placement
}
puts "cts: $padded delay cells on the reset port's removal paths"

detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {violation|fail} [string tolower $placement_log]]} {
  utl::error FLW 60 "check_placement found illegal placement"
}

# Report
estimate_parasitics -placement
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
report_section $report "Design area" {
  report_design_area
  utl::report "instances: [llength [$block getInsts]]"
}
report_section $report "Clock skew" {
  report_clock_skew
}
report_section $report "Setup, slow corner" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3
}
report_section $report "Hold, fast corner" {
  utl::report [format "wns %.3f ns, tns %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -group_path_count 2 -digits 3
}
report_section $report "Hold in shift, fast corner" {
  with_scan_free {
    report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  }
}
report_section $report "Electrical" {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

save_image -width 3000 $report_dir/cts.png
write_db $build_dir/cts.odb
puts "cts: wrote $build_dir/cts.odb"
