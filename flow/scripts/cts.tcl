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
set legalizer_options {}
set hold_buffer_percent 10
set repair_max_transition {}
set repair_slew_margin 10
set setup_margin 0.0
set hold_margin 0.05
set hold_estimate placement
set advance_by_master [dict create]
set advance_by_instance [dict create]
if {[file exists flow/$level/clock.tcl]} {
  source flow/$level/clock.tcl
}

# A level may lay its own trunk first and name the nets below it that the tree builder takes
set tree_nets {}
if {[llength [info procs build_trunk]] > 0} {
  set tree_nets [build_trunk]
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -distance_between_buffers 200 -repair_clock_nets \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}[expr {[llength $tree_nets] > 0 ? [list -clk_nets $tree_nets] : {}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength [info procs balance_trunk]] > 0} {
  balance_trunk
}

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

# Clock the macros ahead of their registers, but for pins that the level's own trunk balanced. Each macro
# clock pin moves up the tree to the first branch that arrives at least its advance before the registers'
# mean. SRAMs take the plan's 0.5 ns; a level may set other advances by master in its clock script.
set clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
}

# Registers that a level names by instance join them, for useful skew. A negative advance clocks them
# after the registers' mean.
set instance_advance [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [$inst findITerm CLK] eq "NULL"} continue
  dict for {pattern advance} $advance_by_instance {
    if {[string match $pattern [$inst getName]]} {
      lappend clock_pins [$inst findITerm CLK]
      dict set instance_advance [$inst findITerm CLK] $advance
    }
  }
}
puts "cts: [dict size $instance_advance] registers clocked apart by the level's choice"

set wanted [dict create]
set register_mean [register_arrival clk]
puts [format "cts: registers' mean clock arrival %.3f ns, %d macro clock pins" $register_mean [llength $clock_pins]]
set balanced [expr {[info exists balanced_clock_pins] ? $balanced_clock_pins : {}}]
set clock_pins [lmap iterm $clock_pins {
  if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $balanced} continue
  set iterm
}]
foreach iterm $clock_pins {
  set net [$iterm getNet]
  set master [[[$iterm getInst] getMaster] getName]
  set advance [expr {[dict exists $advance_by_master $master] ? [dict get $advance_by_master $master] : 0.5}]
  if {[dict exists $instance_advance $iterm]} {
    set advance [dict get $instance_advance $iterm]
  }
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

# Clock pins of the registers that a clock net reaches through buffers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet]]
      }
    } elseif {[$master isSequential]} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Treat each clock gate as a macro whose advance is the insertion below it, so that a gate that the tree
# builder left on the macros' branch is delayed to match its registers. A level asks for this with
# balance_clock_gates.
if {[info exists balance_clock_gates] && $balance_clock_gates} {
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} continue
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set below [expr {$total / [llength $sinks] - [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    set iterm [$inst findITerm CLK]
    lappend clock_pins $iterm
    dict set wanted $iterm $below
    puts [format "cts: clock gate %s has %d registers %.3f ns below it" [$inst getName] [llength $sinks] $below]
  }
}

# Delay each macro clock pin that still arrives well ahead of its advance, one delay cell at a time beside
# the pin. A tall top tree leaves its blocks' pins far ahead even at their own branch.
set early_cells 0
foreach iterm $clock_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set box [$iterm getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set count 0} {$count < 12} {incr count} {
    set ahead [expr {[register_arrival clk] - [get_property [get_pins $name] arrival_max_rise]}]
    if {$ahead <= [dict get $wanted $iterm] + 0.15} break
    set tag "[string map {/ _ . _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_$count"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins $name]] \
      -load_pins [get_pins $name] -location $location -buffer_name clk_delay_$tag -net_name clk_delayed_$tag
    incr early_cells
    estimate_parasitics -placement
  }
}
puts "cts: $early_cells delay cells ahead of macro clock pins"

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

# Scale the estimated wires of each corner as sign-off scales its extraction
scale_wire_estimates
estimate_parasitics -placement

# Repair slews, then setup, then hold at both corners. A level may repair to a slew below Liberty's and
# with a setup margin, for the load that routing adds to long wires beyond the placement estimate.
if {$repair_max_transition ne ""} {
  set_max_transition $repair_max_transition [current_design]
}
with_scan_free {
  repair_design -match_cell_footprint -max_wire_length 700 -slew_margin $repair_slew_margin -cap_margin 10
}
detailed_placement {*}$legalizer_options
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -setup_margin $setup_margin
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering -setup_margin $setup_margin

# Time hold on the wires that the level names. Against the routed extraction, the global route places the
# partition's register clock pins within 0.19 ns of one offset where placement spreads them over 0.57 ns, and
# the top's the other way round (estimates_1 in runs/part_closure.rst).
if {$hold_estimate eq "global_route"} {
  set_flow_routing
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
}

# Bring the timer up to date after the netlist changed under the chosen estimate
proc update_estimate {} {
  if {$::hold_estimate eq "global_route"} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# A hold repair that reaches its buffer limit stops with an error; the stage goes on and reports it
set hold_note "hold repair finished"
with_scan_free {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -max_buffer_percent $hold_buffer_percent} message]} {
    set hold_note "hold repair stopped: $message"
    puts "cts: $hold_note"
  }
}

# Worst hold slack of the paths through a pin at one corner, with the scan inputs free
proc hold_through {pin scene} {
  set worst 1e3
  with_scan_free {
    foreach path [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

# Delay of a buffering cell from A to X, the slower edge: early arrivals for the fast corner, late for the
# slow. A cell without an arrival on either pin counts as 1 ns, so that it stays.
proc cell_delay {name scene} {
  set kind [expr {$scene eq "fast" ? "min" : "max"}]
  set delay 0.0
  with_scan_free {
    foreach edge {rise fall} {
      set output [get_property [sta::find_pin $name/X] arrival_${kind}_$edge]
      set input [get_property [sta::find_pin $name/A] arrival_${kind}_$edge]
      if {![string is double -strict $output] || ![string is double -strict $input] || abs($output) > 1e3 || abs($input) > 1e3} {
        set delay 1.0
      } else {
        set delay [expr {max($delay, $output - $input)}]
      }
    }
  }
  return $delay
}

# Move loads off the delay cells that hold repair left, where their paths keep the margin without them and
# are within 1 ns of setup. Repair pads a net for its worst load, and its other loads, often on long paths,
# take the delay too: the top's u_registers/heap_op_q[3] got two cells on its output for the short path into
# merge_done_q, and its carry chain into inserts_q behind them missed setup once routed; the read path into
# u_registers/read_data[30] got a cell on each of two branches where the one on the shared net clears both
# (runs/top_route.rst). A load moves to the net ahead of as many cells in a row as it can do without, and a
# cell left without loads goes. The cells are edited in the database, since remove_buffers refuses them
# (RSZ-0097).
proc is_hold_cell {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}
set block [ord::get_db_block]
set surplus 0
set candidates {}
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [is_hold_cell [$iterm getInst]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set setup [get_property $pin slack_max]
    if {$setup < 1.0} {
      lappend candidates [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $setup]
    }
  }
}
set moved 0
foreach entry [lsort -real -index 2 $candidates] {
  lassign $entry load_name mterm setup
  set iterm [[$block findInst $load_name] findITerm $mterm]
  set pin [sta::find_pin "$load_name/$mterm"]

  # Walk up the delay cells ahead of the load while the hold slack allows
  set target ""
  set delay {fast 0.0 slow 0.0}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
    set cell [[$driver getInst] getName]
    set keeps 1
    foreach scene {fast slow} {
      dict set delay $scene [expr {[dict get $delay $scene] + [cell_delay $cell $scene]}]
      if {[hold_through $pin $scene] - 1.25 * [dict get $delay $scene] < $::hold_margin} {
        set keeps 0
      }
    }
    if {!$keeps} break
    set net [[[$driver getInst] findITerm A] getNet]
    set target $net
  }
  if {$target eq ""} continue

  if {$hold_estimate eq "global_route"} {
    global_route -start_incremental
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  incr moved

  # Remove the cells that no longer drive anything
  while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [$old getFirstOutput]
    if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]]} break
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "cts: took out [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $upstream
    incr surplus
  }
  update_estimate
  puts [format "cts: moved %s/%s ahead of its delay cells, setup %.3f ns" $load_name $mterm $setup]
}
set hold_note "$hold_note; $moved loads within 1 ns of setup moved ahead of delay cells, $surplus cells taken out"
puts "cts: $hold_note"

# Delay the reset port's late removal checks, which hold repair leaves, one delay cell at a time
set padded 0
estimate_parasitics -placement
while {$padded < 6} {
  set paths [find_timing_paths -from [get_ports rst_n] -path_delay min -scenes fast -slack_max 0.0 -group_path_count 50]
  if {[llength $paths] == 0} break
  set loads [lsort -unique [lmap path $paths {
    set name [get_full_name [$path pin]]
    if {[llength [get_pins -quiet $name]] != 1} continue
    set name
  }]]
  if {[llength $loads] == 0} break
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

detailed_placement {*}$legalizer_options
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
  utl::report $hold_note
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
