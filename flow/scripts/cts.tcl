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

# Scale the estimated wire capacitance of each corner as sign-off scales its extraction (flow/scripts/load.tcl)
foreach {corner factor} $::signoff_capacitance_scale {
  set scene [sta::find_scene $corner]
  set_wire_rc -signal -corner $corner -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
  set_wire_rc -clock -corner $corner -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
    -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $factor}]
}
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
# A hold repair that reaches its buffer limit stops with an error; the stage goes on and reports it
set hold_note "hold repair finished"
with_scan_free {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -max_buffer_percent $hold_buffer_percent} message]} {
    set hold_note "hold repair stopped: $message"
    puts "cts: $hold_note"
  }
}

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
