# Mend the last misses of a routed level one at a time, timed on its own extraction at sign-off's scale
#
# Sourced by a level's ECO settings, which set eco_setup_target and eco_hold_target (ns), eco_hold_cells
# (delay cells, smallest first), eco_clock_slew_limit (ns, or empty to add no clock buffer for slow clock
# pins) and eco_clock_fanout_limit (loads, or empty to split no clock net). A level may source it again for a
# second pass on the routed result of the first, saved in the database named by eco_source, which is the
# route stage's otherwise.
if {![info exists eco_capacitance_mend]} {
  set eco_capacitance_mend 0
}
if {![info exists eco_source]} {
  set eco_source $build_dir/route.odb
}

# Time the routed wires as sign-off does, at the capacitance scale of flow/scripts/load.tcl. The extraction
# runs in a session of its own, since it leaves the router's patches as wires that the detailed router then
# refuses (DRT-1010, non-orthogonal wire).
set channel [open $build_dir/eco_extract.tcl w]
puts $channel "source flow/scripts/load.tcl
read_db $eco_source
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_scaled_spefs $build_dir/eco_before"
close $channel
exec openroad -no_init -exit $build_dir/eco_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/eco_before_slow.spef
read_spef -corner fast $build_dir/eco_before_fast.spef
# Read the SDC again on the extracted wires. Its port budgets count from the register whose clock arrival is
# nearest the mean, and sign-off picks that register on its extraction: read before it, the partition's output
# budget counted from a register 44 ps later than sign-off's (part_final_8's final report +0.072 ns, sign-off
# run part_signoff_11 +0.028 ns on north_row_out[41]; read after it, +0.028 ns here too).
read_flow_sdc
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
}
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
}
proc pin_slack {pin kind} {
  set scene [expr {$kind eq "max" ? "slow" : "fast"}]
  set worst 1e3
  foreach path_end [find_timing_paths -to $pin -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}
utl::report [format "eco: before, setup %.3f ns (tns %.3f ns, %d endpoints failing), hold %.3f ns (tns %.3f ns, %d failing)" \
  [worst_setup] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] [sta::endpoint_violation_count max] \
  [worst_hold] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] [sta::endpoint_violation_count min]]

# Find the registers that a long tree wire reaches slowly, where the level asks for it
set slow_sinks [dict create]
if {$eco_clock_slew_limit ne ""} {
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $eco_clock_slew_limit} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
  }
}

# Liberty's fanout limit of 8 binds the tree's nets too. The tree builder hung all 16 leaf buffers of hclk on
# its root in run top_final_9 (top_signoff_9: clkbuf_0_hclk/X fanout 16). A clock net with more loads than the
# limit, besides the slow registers above, gives the half of them furthest from its driver to a new buffer in
# the same way. Diodes count as load, not as fanout.
# With eco_clock_fanout_groups set, such a net keeps the nearest loads up to the limit and gives the rest, in
# groups of the limit by distance, each to a buffer of its own. Halving left 16 loads on each side of the
# snapshot clock's root, whose 32 leaf buffers stood within 300 um (top_final_18). The partition keeps the
# halving, which its release 1.0 database was built with.
if {![info exists eco_clock_fanout_groups]} {
  set eco_clock_fanout_groups 0
}
set clock_splits {}
if {$eco_clock_fanout_limit ne ""} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set moving [expr {[dict exists $slow_sinks [$net getName]] ? [dict get $slow_sinks [$net getName]] : {}}]
    set origin ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set origin [$inst getLocation]
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne "sg13g2_antennanp" && $name ni $moving} {
        lappend loads [list [$inst getLocation] $name]
      }
    }
    if {$origin eq "" || [llength $loads] <= $eco_clock_fanout_limit} continue
    set loads [lsort -integer -index 0 [lmap load $loads {
      lassign $load location name
      list [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}] $name
    }]]
    if {$eco_clock_fanout_groups} {
      set far [lrange $loads $eco_clock_fanout_limit end]
      set groups [expr {([llength $far] + $eco_clock_fanout_limit - 1) / $eco_clock_fanout_limit}]
      utl::report "eco: clock net [$net getName] drives [llength $loads] loads, [llength $far] of them move to $groups new buffers"
      for {set first 0} {$first < [llength $far]} {incr first $eco_clock_fanout_limit} {
        set group [lrange $far $first [expr {$first + $eco_clock_fanout_limit - 1}]]
        lappend clock_splits [list [$net getName] [lmap load $group {lindex $load 1}]]
      }
    } else {
      set far [lrange $loads [expr {[llength $loads] - [llength $loads] / 2}] end]
      utl::report "eco: clock net [$net getName] drives [llength $loads] loads, [llength $far] of them move to a new buffer"
      foreach load $far {
        dict lappend slow_sinks [$net getName] [lindex $load 1]
      }
    }
  }
}

# Take each group of slow registers, and each split group, as one buffer's loads
set clock_groups {}
dict for {net_name pins} $slow_sinks {
  lappend clock_groups [list $net_name $pins]
}
lappend clock_groups {*}$clock_splits

# Look up pins one name at a time, since get_pins misreads a list of names that hold an escaped character
# (u_tile_store/m_column\[0\]$_DFFE_PN0P_/CLK not found in the partition's release 1.0 ECO). The partition
# keeps the list lookup, which its release 1.0 database was built with.
proc pin_objects {names one_by_one} {
  if {!$one_by_one} {
    return [get_pins $names]
  }
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins $name]
  }
  return $pins
}

# Pins over their slew limit, each with its limit
proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set misses {}
  foreach {line name limit} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
    dict set misses $name $limit
  }
  return $misses
}

# Driver pins over their capacitance limit, each with its limit and load (pF), if the level asks for them
proc capacitance_misses {} {
  if {!$::eco_capacitance_mend} {
    return {}
  }
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set misses {}
  foreach {line name limit load} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $text] {
    dict set misses $name [list $limit $load]
  }
  return $misses
}

# Gates that drive an output port's buffer with more than eco_port_drive_slew (ns), if the level sets it
proc slow_port_drivers {} {
  if {![info exists ::eco_port_drive_slew]} {
    return {}
  }
  set drivers {}
  # A port's net is found by its name, since get_nets takes no port, and a port on a net of another name (the
  # scan outputs) is passed over
  foreach port [get_ports -filter "direction == output"] {
    set port_net [get_nets -quiet [get_full_name $port]]
    if {[llength $port_net] != 1} continue
    set buffer_output [get_pins -quiet -of_objects $port_net -filter "direction == output"]
    if {[llength $buffer_output] != 1} continue
    foreach input [get_pins -of_objects [get_cells -of_objects $buffer_output] -filter "direction == input"] {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] != 1 || [get_property $driver slew_max] < $::eco_port_drive_slew} continue
      dict set drivers [get_full_name $driver] [get_full_name $port]
    }
  }
  return $drivers
}

# With no miss and no clock net to split, the routed database stands as it is
if {[llength $clock_groups] == 0 && [worst_setup] >= $eco_setup_target && [worst_hold] >= $eco_hold_target
    && [dict size [slew_misses]] == 0 && [dict size [slow_port_drivers]] == 0
    && [dict size [capacitance_misses]] == 0} {
  utl::report "eco: no miss and no clock net to split, the routed database stands"
  return
}

# Global-route the routed design, so that the edits below are followed and the router gets guides for every net
set block [ord::get_db_block]
set_flow_routing
remove_fillers
global_route -start_incremental
global_route -end_incremental
global_route -start_incremental

# Record every cell's master and place, to find the nets that the edits touch
set before [record_cells]

# Give each group of those loads a clock buffer beside them, fed from the net one level up, so that they keep
# their arrival
set clock_buffers 0
foreach clock_group $clock_groups {
  lassign $clock_group net_name pins
  set x 0.0
  set y 0.0
  set arrival 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    set x [expr {$x + [ord::dbu_to_microns [$box xMin]] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns [$box yMin]] / [llength $pins]}]
    set arrival [expr {$arrival + [get_property [get_pins $pin] arrival_max_rise] / [llength $pins]}]
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets $net_name] \
    -filter "direction == output"]]]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins [pin_objects $pins $eco_clock_fanout_groups] -location [list $x $y] \
    -buffer_name eco_clock_$clock_buffers -net_name eco_clock_net_$clock_buffers
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction == output"]]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  # A tree buffer's loads move up to its input net; behind any other driver, such as a clock gate, the new
  # buffer stays on the driver's net
  set parent [$driver findITerm A]
  if {$parent ne "NULL" && [$parent getNet] ne "NULL"} {
    set parent [$parent getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
  } else {
    set parent [get_nets $net_name]
    set parent [sta::sta_to_db_net $parent]
  }
  set after 0.0
  foreach pin $pins {
    set after [expr {$after + [get_property [get_pins $pin] arrival_max_rise] / [llength $pins]}]
  }
  utl::report [format "eco: clock buffer for %d loads of %s, fed from %s, arrival %.3f ns, was %.3f ns" \
    [llength $pins] $net_name [$parent getName] $after $arrival]
  incr clock_buffers
}

# Size up the driver of each pin over its slew limit, the smallest size that clears it with timing kept, or
# else put a buffer beside the pin. The readout buffers' input diodes, placed by the route stage after the
# tree stage's repair, left u_merge/u_readout0/u_macro/A_DIN[21] at 0.646 ns against its 0.595 ns
# (top_signoff_13).
set slew_edits 0
set setup_floor [expr {min([worst_setup], $eco_setup_target)}]
set hold_floor [expr {min([worst_hold], $eco_hold_target)}]
dict for {name limit} [slew_misses] {
  set pin [sta::find_pin $name]
  set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set mended 0
  if {[llength $output] == 1} {
    set driver [get_cells -of_objects $output]
    set master [get_property $driver ref_name]
    if {[regexp {^(.+)_(\d+)$} $master -> family drive] && ![[sta::sta_to_db_inst $driver] isDoNotTouch]} {
      set sizes [lsort -integer [lmap lib_cell [get_lib_cells */${family}_*] {
        if {![regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size] || $size <= $drive} continue
        set size
      }]]
      foreach size $sizes {
        replace_cell $driver [lindex [get_lib_cells */${family}_$size] 0]
        if {[get_property $pin slew_max] <= $limit && [worst_setup] >= $setup_floor && [worst_hold] >= $hold_floor} {
          utl::report [format "eco: %s %s to %s_%d, slew %.3f ns at %s" [get_full_name $driver] $master $family $size \
            [get_property $pin slew_max] $name]
          set mended 1
          break
        }
        replace_cell $driver [lindex [get_lib_cells */$master] 0]
      }
    }
  }
  if {!$mended} {
    # A driver's own pin can't be mended by a buffer at its loads
    if {[get_property $pin direction] ne "input"} {
      utl::error FLW 92 "$name is over its slew limit of $limit ns and no size of its driver clears it"
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
      -buffer_name eco_slew_$slew_edits -net_name eco_slew_net_$slew_edits
    utl::report [format "eco: buffer beside %s, slew %.3f ns" $name [get_property $pin slew_max]]
  }
  incr slew_edits
}

# Put a buffer beside each driver over its capacitance limit, where the level asks for it. The readout
# buffers' write strobe drove 374.7 fF from a sg13g2_nor2_2 with a limit of 300 fF in run top_final_25, with
# its slew within limit (top_signoff_22).
set capacitance_buffers 0
dict for {name figures} [capacitance_misses] {
  lassign $figures limit load
  set driver [get_pins $name]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location $location \
    -buffer_name eco_capacitance_$capacitance_buffers -net_name eco_capacitance_net_$capacitance_buffers
  utl::report [format "eco: buffer beside %s, load %.1f fF against its limit of %.1f fF" $name [expr {$load * 1000}] \
    [expr {$limit * 1000}]]
  incr capacitance_buffers
}

# Put a buffer beside each gate that drives a port's buffer over a slow wire, since fill over that wire
# takes the most from the port's margin
set port_buffers 0
dict for {name port} [slow_port_drivers] {
  set driver [get_pins $name]
  set slew [get_property $driver slew_max]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location $location \
    -buffer_name eco_port_$port_buffers -net_name eco_port_net_$port_buffers
  utl::report [format "eco: buffer beside %s toward %s, slew %.3f ns, now %.3f ns, setup at the port %.3f ns" \
    $name $port $slew [get_property $driver slew_max] [pin_slack [get_ports $port] max]]
  incr port_buffers
}

# Size up the gates on each setup miss, one gate at a time, where the miss shrinks and hold holds
set sources [dict create]
foreach cell [all_registers -cells] {
  dict set sources [get_full_name $cell] 1
}
set resized 0
set buffered 0
set hold_floor [expr {min([worst_hold], $eco_hold_target)}]

# Mend in rounds, each on the misses found afresh, since an edit moves the paths beside it (top_final_11: the
# first round left -0.201 ns on paths that were not among its misses); stop when none is left or a round
# changes nothing
if {![info exists eco_setup_rounds]} {
  set eco_setup_rounds 4
}
set downsized 0
for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
  set edits [expr {$downsized + $resized + $buffered}]

  # Read each miss's endpoint and gates before timing anything else, since a new query drops the paths found
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $eco_setup_target -group_path_count 20 \
    -endpoint_path_count 1] {
    set drivers {}
    foreach pin [[$path_end path] pins] {
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[dict exists $sources [get_full_name $inst]] || [get_property $inst is_macro]} break
      lappend drivers [get_full_name $inst]
    }
    lappend misses [list [get_full_name [$path_end pin]] $drivers]
  }
  foreach miss $misses {
    lassign $miss endpoint drivers
    set slack [pin_slack [get_pins $endpoint] max]

    # Hold repair may leave delay cells on a path that later misses setup: swap each for the smallest delay
    # that keeps hold, before sizing anything up (u_tile_store/tile_valid[2] of run part_final_8 went through
    # two sg13g2_dlygate4sd3_1 of 0.65 ns each at slow, with 0.53 ns of hold slack at fast)
    foreach name $drivers {
      if {$slack >= $eco_setup_target} break
      set master [get_property [get_cells $name] ref_name]
      set rank [lsearch -exact $eco_hold_cells $master]
      if {$rank <= 0 || [[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} continue
      set best ""
      set best_slack $slack
      foreach candidate [lrange $eco_hold_cells 0 [expr {$rank - 1}]] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
        set trial [pin_slack [get_pins $endpoint] max]
        if {$trial > $best_slack + 0.002 && [worst_hold] >= $hold_floor} {
          set best $candidate
          set best_slack $trial
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      if {$best ne ""} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
        utl::report [format "eco: %s %s to %s, %s at %.3f ns" $name $master $best $endpoint $best_slack]
        set slack $best_slack
        incr downsized
      }
    }
    foreach name $drivers {
      if {$slack >= $eco_setup_target} break
      if {[[sta::sta_to_db_inst [get_cells $name]] isDoNotTouch]} continue
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(.+)_(\d+)$} $master -> family drive]} continue
      set best ""
      set best_slack $slack
      foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */${family}_*] {get_name $lib_cell}]] {
        set lib_cell [lindex [get_lib_cells */$candidate] 0]
        if {![regexp "^${family}_(\\d+)\$" $candidate -> size] || $size <= $drive} continue
        replace_cell [get_cells $name] $lib_cell
        set trial [pin_slack [get_pins $endpoint] max]
        if {$trial > $best_slack + 0.002 && [worst_hold] >= $hold_floor} {
          set best $lib_cell
          set best_slack $trial
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      }
      if {$best ne ""} {
        replace_cell [get_cells $name] $best
        utl::report [format "eco: %s %s to %s, %s at %.3f ns" $name $master [get_name $best] $endpoint $best_slack]
        set slack $best_slack
        incr resized
      }
    }

    # Put a buffer beside each gate that still drives its wire slowly, where that gains more than 5 ps
    foreach name $drivers {
      if {$slack >= $eco_setup_target} break
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength $output] != 1 || [get_property $output slew_max] < 0.4} continue
      set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
      set location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $output] -location $location \
        -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
      set trial [pin_slack [get_pins $endpoint] max]
      if {$trial > $slack + 0.005 && [worst_hold] >= $hold_floor} {
        utl::report [format "eco: buffer beside %s, %s at %.3f ns" $name $endpoint $trial]
        set slack $trial
        incr buffered
      } else {
        rsz::remove_buffers_cmd [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] \
          -filter "direction == input"]]
      }
    }
  }
  set made [expr {$downsized + $resized + $buffered - $edits}]
  utl::report [format "eco: setup round %d, %d misses, %d edits, setup %.3f ns" $round [llength $misses] $made \
    [worst_setup]]
  if {$made == 0 || [worst_setup] >= $eco_setup_target} break
}

# Put a delay cell ahead of each hold miss, the smallest that clears it without a setup miss there
set delayed 0
set endpoints [lmap path_end [find_timing_paths -path_delay min -scenes fast -slack_max $eco_hold_target \
  -group_path_count 20 -endpoint_path_count 1] {get_full_name [$path_end pin]}]
foreach endpoint $endpoints {
  if {[llength [get_pins -quiet $endpoint]] == 0} {
    utl::report "eco: no delay cell ahead of the port $endpoint"
    continue
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  insert_buffer -buffer_cell [lindex $eco_hold_cells 0] -net [get_nets -of_objects [get_pins $endpoint]] \
    -load_pins [get_pins $endpoint] -location $location -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $endpoint]] \
    -filter "direction == output"]]
  foreach cell $eco_hold_cells {
    replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
    set hold [pin_slack [get_pins $endpoint] min]
    if {$hold >= $eco_hold_target} break
  }
  utl::report [format "eco: %s ahead of %s, hold %.3f ns, setup %.3f ns" $cell $endpoint $hold \
    [pin_slack [get_pins $endpoint] max]]
  incr delayed
}
utl::report [format "eco: %d clock buffers, %d slew mends, %d capacitance buffers, %d port buffers, %d delay cells made smaller, %d gates sized up, %d drive buffers, %d delay cells, setup %.3f ns, hold %.3f ns" \
  $clock_buffers $slew_edits $capacitance_buffers $port_buffers $downsized $resized $buffered $delayed [worst_setup] [worst_hold]]

# Legalize the new and resized cells alone, then route again every net on a cell that changed or moved, and
# every net whose pins changed
if {$clock_buffers + $slew_edits + $capacitance_buffers + $downsized + $resized + $buffered + $delayed > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists [lindex $before 0] $name] && [lindex [dict get [lindex $before 0] $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [unroute_touched_nets $before]
  utl::report "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set violations [route_in_detail $report_dir/eco_drc.rpt 64 3]
  if {$violations > 0} {
    utl::error FLW 90 "the ECO's detailed route left $violations violations, see $report_dir/eco_drc.rpt"
  }
} else {
  global_route -end_incremental
  filler_placement $::row_fill_cells
  global_connect
}
