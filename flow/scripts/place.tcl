# Placement

source flow/scripts/load.tcl
source flow/scripts/stitch.tcl
load_stage $build_dir/pdn.odb
set block [ord::get_db_block]
set report $report_dir/place.rpt
file delete $report

# Set the density a little above the cells' share of the area the macros and halos leave
set halo [ord::microns_to_dbu 20.0]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set width [expr {min([$box xMax] + $halo, [$core xMax]) - max([$box xMin] - $halo, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo, [$core yMax]) - max([$box yMin] - $halo, [$core yMin])}]
    set free [expr {$free - double($width) * $height}]
  } else {
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  }
}
set density [format %.2f [expr {min(0.85, $cell_area / $free + 0.10)}]]
set macro_output_buffers {}
set repair_slew_margin 10
set ties_beside_loads 0
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}
puts "place: cells fill [format %.1f [expr {100.0 * $cell_area / $free}]]% of the free area, density $density"

# Run an electrical repair with test_mode free. Under case analysis its net is neither buffered nor repaired.
proc with_test_mode_free {script} {
  unset_case_analysis [get_ports test_mode]
  set code [catch {uplevel 1 $script} result options]
  set_case_analysis 0 [get_ports test_mode]
  return -options $options $result
}

# Buffer the ports, then place
with_test_mode_free {
  buffer_ports
}
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -routability_driven

# Move each tie cell onto its load's pin, where a level asks for it, for legalization to put it beside the
# load. The floorplan makes the ties after its groups, so global placement keeps a tie out of any exclusive
# region, also where its load lies in one or is a macro pin under one.
if {$ties_beside_loads} {
  set moved_ties 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [$load getAvgXY] found x y
          if {!$found} {
            lassign [[$load getInst] getLocation] x y
          }
          $inst setLocation $x $y
          incr moved_ties
          break
        }
      }
    }
  }
  puts "place: $moved_ties tie cells moved onto the pins of their loads"
}
release_region_groups

# Buffer each output of the macros whose masters a level names, beside the pin. The buffers are kept
# from later repair, which would otherwise remove them and leave the pin on the long wire again. They join
# the supplies first, since global_connect skips a cell marked dont_touch (ODB-0383), and sign-off's IR
# check found 144 of them on no supply net (run part_signoff_7).
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set named 0
  foreach pattern $macro_output_buffers {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set named 1
    }
  }
  if {!$named} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set tag [string map {/ _ . _ \\ {} [ _ ] _} $name]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [sta::find_pin $name]] \
      -location $location -buffer_name macro_out_$tag -net_name macro_pin_$tag]
    lappend macro_buffers $buffer
  }
}
global_connect
foreach buffer $macro_buffers {
  set_dont_touch $buffer
}
puts "place: [llength $macro_buffers] buffers beside macro outputs"

# Stitch the scan chains by location
set chain_lengths {}
source flow/$level/scan_chains.tcl
puts "place: scan chains of $chain_lengths flops"

# Repair slew, capacitance, fanout and long wires, then setup.
# Wires are split at 700 um, since 1 mm still let 3 mm wires across the top's strips reach the slew limit.
estimate_parasitics -placement
with_test_mode_free {
  repair_design -match_cell_footprint -max_wire_length 700 -slew_margin $repair_slew_margin -cap_margin 10
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -setup -match_cell_footprint -repair_tns 100 -skip_buffering

# Mend the slews that timing repair left, then legalize
estimate_parasitics -placement
with_test_mode_free {
  repair_design -match_cell_footprint -max_wire_length 700 -slew_margin $repair_slew_margin -cap_margin 10
}
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_log [utl::teeStringEnd]
if {[regexp {violation|fail} [string tolower $placement_log]]} {
  utl::error FLW 30 "check_placement found illegal placement"
}

# Check that every placed cell reaches the grid
global_connect
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $report_dir/place_$net.err]} {
    utl::error FLW 32 "$net has unconnected shapes or pins, see $report_dir/place_$net.err"
  }
}

# Check that every endpoint is timed
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp {Warning} $setup_log]} {
  utl::error FLW 31 "check_setup found unconstrained or unclocked logic"
}

# Report
report_section $report "Scan chains" {
  utl::report "lengths: $chain_lengths"
}
report_section $report "Design area" {
  report_design_area
  utl::report "instances: [llength [$block getInsts]]"
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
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
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3
}
report_section $report "Electrical" {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Save a picture of the placed level
save_image -width 3000 $report_dir/place.png

write_db $build_dir/place.odb
puts "place: wrote $build_dir/place.odb"
