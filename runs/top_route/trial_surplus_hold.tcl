# Trial, not part of the flow: after the tree stage's hold repair, take out each hold delay cell on a path
# with less than 1 ns of setup slack whose removal keeps hold above the stage's margin at both corners.
# A cell's removal is judged with an upper bound of its own delay at each corner (below), before the cell is
# removed, and timed again after each removal. Sourced by a copy of flow/scripts/cts.tcl right after its
# hold repair (runs/top_route.rst, top_surplus_trial_1). Uses cts.tcl's with_scan_free.

# Upper bounds of a cell's delay, ns, at the fast and slow corners. Observed at the tree stage of
# make_signoff_5: sg13g2_dlygate4sd3_1 0.24 to 0.26 ns fast and 0.57 to 0.64 ns slow.
set ::surplus_delay_bound {sg13g2_dlygate4sd3_1 {0.35 0.80}}

proc surplus_min_slack {pin scene} {
  set paths [find_timing_paths -through $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} { return 1e9 }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc remove_surplus_hold_cells {margin} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  # Candidates: hold cells on setup-critical paths, timed in func mode (scan inputs held at 0)
  set candidates {}
  set others 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold\d+$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $::surplus_delay_bound $master]} { incr others; continue }
    set setup [get_property [sta::find_pin "$name/X"] slack_max]
    if {$setup < 1.0} { lappend candidates [list $name $setup $master] }
  }
  set candidates [lsort -real -index 1 $candidates]
  puts "surplus: [llength $candidates] hold cells with setup slack under 1 ns, $others of other masters left alone"
  set removed 0
  foreach entry $candidates {
    lassign $entry name setup master
    lassign [dict get $::surplus_delay_bound $master] fast_bound slow_bound
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set pin [sta::find_pin "$name/X"]
    with_scan_free {
      set fast [surplus_min_slack $pin fast]
      set slow [surplus_min_slack $pin slow]
    }
    if {$fast - $fast_bound < $margin || $slow - $slow_bound < $margin} {
      puts [format "surplus: kept %s (%s), setup %.3f ns, hold %.3f ns fast and %.3f ns slow" $name $master $setup $fast $slow]
      continue
    }
    # remove_buffers refuses these cells (RSZ-0097, as a delay cell and as sg13g2_buf_1 alike), so the
    # loads move to the cell's input net in the database and the cell and its output net go
    set a [$inst findITerm A]
    set x [$inst findITerm X]
    set in_net [$a getNet]
    set out_net [$x getNet]
    if {[llength [$out_net getBTerms]] > 0} { puts "surplus: kept $name, it drives a port"; continue }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    $a disconnect
    $x disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    if {[$block findInst $name] ne "NULL"} { utl::error FLW 91 "surplus: $name was not removed" }
    estimate_parasitics -placement
    incr removed
    puts [format "surplus: removed %s (%s), setup %.3f ns, hold %.3f ns fast and %.3f ns slow with it" \
      $name $master $setup $fast $slow]
  }
  puts "surplus: removed $removed hold cells"
}
