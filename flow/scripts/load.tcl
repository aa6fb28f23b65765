# Stage setup

set level $::env(TKX_LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
file mkdir $report_dir

# Take libraries and platform from the synthesis settings
source $build_dir/vars.tcl

# Sign-off extracts with the platform's nominal rules and takes their capacitance times 1.12 at the slow
# corner and 0.88 at the fast one. Every stage that times wires as sign-off does takes the scale from here:
# the repair after the tree (flow/scripts/cts.tcl), the ECO and the final reports.
set ::signoff_capacitance_scale {slow 1.12 fast 0.88}

# Scale the estimated wires of each corner as sign-off scales its extraction: the wire RC of the placement
# estimate, and the layer RC that an estimate from the global route takes
proc scale_wire_estimates {} {
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} \
    [read [open $::env(PLATFORM_DIR)/setRC.tcl]]]
  if {[llength $layers] == 0} {
    utl::error FLW 3 "no layer RC found in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  foreach {corner factor} $::signoff_capacitance_scale {
    set scene [sta::find_scene $corner]
    set_wire_rc -signal -corner $corner -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
      -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
    set_wire_rc -clock -corner $corner -resistance [expr {[est::wire_clk_resistance $scene] * 1e-9}] \
      -capacitance [expr {[est::wire_clk_capacitance $scene] * 1e6 * $factor}]
    foreach {line layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}

# Write the extracted parasitics of the loaded block once for each corner at sign-off's scale, as
# PREFIX_slow.spef and PREFIX_fast.spef; the extraction is left at the last corner's scale
proc write_scaled_spefs {prefix} {
  set applied 1.0
  dict for {corner factor} $::signoff_capacitance_scale {
    adjust_rc -cc_factor [expr {$factor / $applied}] -gndc_factor [expr {$factor / $applied}]
    set applied $factor
    write_spef ${prefix}_$corner.spef
  }
}

# Read the flow SDC and stop on any name that matches nothing
proc read_flow_sdc {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.func.sdc
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $messages]
  if {$misses > 0} {
    utl::error FLW 1 "constraints/$level.func.sdc: $misses constraint(s) match nothing"
  }

  # Keep scan_en and test_mode at 0 as the func SDC sets them. Free, scan_en times its 40 ns shift paths
  # against the 8.474 ns func clock, which placed the top's worst paths on the SCE pins. Shift-mode hold is
  # repaired after the clock tree with the shift constraints.

  # Leave paths from the static test inputs that cross between clocks untimed in the flow
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch ne $capture} {
        set_false_path -from $launch -through [get_ports {scan_en test_mode}] -to $capture
      }
    }
  }
}

# Read a stage database with both corners and the flow SDC
proc load_stage {odb} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $odb
  read_flow_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Ports matching a pattern, bus bits in index order
proc ports_in_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend names [list $index $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Run a script and copy what it reports into a report file too
proc report_section {file title script} {
  utl::teeFileAppendBegin $file
  utl::report "== $title"
  set code [catch {uplevel 1 $script} result options]
  utl::report ""
  utl::teeFileEnd
  return -options $options $result
}

# Remove chains of repair's rebuffer cells. Setup repair can string dozens of them on a side path and then
# fail on that path. remove_buffers with an empty list strips every buffer, so it runs only on names found.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match *rebuffer* [[$iterm getInst] getName]]} {
        lappend names [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set names [lsort -unique $names]

  # Look each cell up on its own and pass the objects on, since remove_buffers strips every buffer in the
  # design when a name given to it matches nothing
  set cells {}
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      set cell [sta::find_instance [string map {\\\[ \[ \\\] \]} $name]]
    }
    if {$cell eq "" || $cell eq "NULL"} {
      utl::error FLW 2 "rebuffer cell $name not found by the timer"
    }
    lappend cells $cell
  }
  if {[llength $cells] > 0} {
    rsz::remove_buffers_cmd $cells
  }
  puts "remove_rebuffer_chains: removed [llength $names] chained rebuffer cells"
  return [llength $names]
}

# Release the regions that held grouped modules together in global placement. Repair and the clock tree add
# cells that join no group, and the legalizer keeps every such cell out of every region.
proc release_region_groups {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    puts "release_region_groups: [$group getName] released"
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
  }
}

# Signal and clock routing on Metal2 to Metal5, with Metal2 kept light, since crowding it slowed detailed
# routing most. The top leaves more of Metal2 and Metal3 to the global route: with the partition's
# adjustments its north strip overflowed by 2 between the readout buffers, and antenna repair then stopped
# on the congestion (GRT-0232, run top_route_7).
set ::row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc set_flow_routing {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
  if {$::level eq "tkx_top"} {
    set adjustments [dict merge $adjustments {Metal2 0.5 Metal3 0.3}]
  }
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Fill the rows, decap cells first, and route in detail, then repair the antennas that the routed wires still
# break and route again, for at most the given rounds. Returns the router's violation count.
# Plain fill cells hold 24 to 30% Activ and decap cells 49 to 50%. The rows take 94% of the die and no Activ fill
# may go over a cell, so only decap cells in the rows bring Activ to its 35% minimum.
proc route_in_detail {drc_report iterations rounds} {
  filler_placement $::row_fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -or_seed 1 -verbose 1
  for {set round 0} {$round < $rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    detailed_placement
    filler_placement $::row_fill_cells
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -or_seed 1 -verbose 1
  }
  return [detailed_route_num_drvs]
}
