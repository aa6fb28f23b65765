# Timing ECO on the routed database

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set block [ord::get_db_block]
set report $report_dir/eco.rpt
file delete $report
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Every cell's master and place, and every net's pins, to find the nets that an ECO touches
proc record_cells {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] [net_pins $net]
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
  return [lsort $pins]
}

# Unroute each signal net on a cell that is new, resized or moved since the record BEFORE, and each signal net
# whose pins changed, such as one that lost loads to a new buffer; return them
proc unroute_touched_nets {before} {
  lassign $before cells nets
  set touched [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *fill* [[$inst getMaster] getName]]} continue
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $touched
}

# A level may leave its routed database as it is
set eco_repair 1
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
if {!$eco_repair} {
  write_db $build_dir/eco.odb
  puts "eco: no repair, wrote $build_dir/eco.odb"
  exit
}

# Estimate the wires from a global route over the routed design. With the route stage's extraction read
# from its SPEF, the resizer could not rebuild a net (RSZ-0075) and gained 0.07 ns (run part_eco_1).
set_flow_routing
remove_fillers
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
utl::report [format "eco: before, setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]

# Record every cell's master and place, to find the nets that the repair touches
set before [record_cells]

# Repair slews and loads, then setup and hold. The global route's estimate reads about 0.2 ns worse than the
# nominal extraction, which is about the margin that sign-off's heavier slow corner needs.
repair_design -slew_margin 10 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.1 -skip_pin_swap
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

# Legalize, with the global route following the cells that move
global_route -start_incremental
detailed_placement

# Unroute each net on a cell that is new, resized or moved
set touched [unroute_touched_nets $before]
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
set violations [route_in_detail $report_dir/eco_drc.rpt 64 3]

# Save the database ahead of extraction, which drops the router's patches, then report
write_db $build_dir/eco.odb
puts "eco: wrote $build_dir/eco.odb"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
report_section $report "ECO" {
  utl::report "nets routed again: [dict size $touched]"
  utl::report "detailed route violations: $violations"
  utl::report [format "setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::worst_slack_scene $fast min]]]
  report_design_area
}
