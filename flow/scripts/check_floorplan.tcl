# Floorplan and scan targets of a placed partition

# Usage: openroad -no_init -exit flow/scripts/check_floorplan.tcl with TKX_CHECK_ODB and TKX_CHECK_CONFIG set,
# and TKX_CHECK_STAGE set to placed (the default) or routed
set odb_file $::env(TKX_CHECK_ODB)
set stage [expr {[info exists ::env(TKX_CHECK_STAGE)] ? $::env(TKX_CHECK_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  puts "check_floorplan: FAIL unknown stage $stage"
  exit 1
}
set config_file $::env(TKX_CHECK_CONFIG)
read_db $odb_file
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $text"
}

proc pass {text} {
  puts "check_floorplan: pass $text"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization of cells and macros over the core: 52% to the nearest percent once routed, and no more before,
# since the clock tree and hold repair still add cells
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set used [expr {$used + $area}]
  } elseif {[$master getType] eq "CORE" || [string match "CORE_*" [$master getType]]} {
    if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
      continue
    }
    lappend cells $inst
    set used [expr {$used + $area}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$stage eq "routed" && ($utilization < 51.5 || $utilization >= 52.5)} {
  fail [format "utilization %.1f%% is not 52%%" $utilization]
} elseif {$stage eq "placed" && $utilization >= 52.5} {
  fail [format "utilization %.1f%% leaves no room below 52%% for the clock tree and repair" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: one row on the south edge, MX, in heap level order, halos of 20 um
set order {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set row [lsort -real -index 0 [lmap inst $macros {list [um [[$inst getBBox] xMin]] $inst}]]
set names [lmap entry $row {[[lindex $entry 1] getMaster] getName}]
if {$names ne $order} {
  fail "macro order west to east is {$names}"
} else {
  pass "macro order"
}
set halo 20.0
foreach entry $row {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MX"} {
    fail "[$inst getName] is [$inst getOrient], not MX"
  }
  if {[expr {abs([um [$box yMin]] - [um [$core yMin]])}] > 0.01} {
    fail "[$inst getName] is not on the south edge of the core"
  }
  set keepout [list [expr {[um [$box xMin]] - $halo + 0.01}] [expr {[um [$box yMin]] - $halo + 0.01}] \
    [expr {[um [$box xMax]] + $halo - 0.01}] [expr {[um [$box yMax]] + $halo - 0.01}]]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[um [$cell_box xMax]] > [lindex $keepout 0] && [um [$cell_box xMin]] < [lindex $keepout 2] && \
        [um [$cell_box yMax]] > [lindex $keepout 1] && [um [$cell_box yMin]] < [lindex $keepout 3]} {
      fail "[$cell getName] lies inside the keep-out of [$inst getName]"
      break
    }
  }
}
pass "macro orientation and keep-outs checked on [llength $row] macros"

# Pin sides by interface
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set rules {
  north_row_* north
  south_row_* south
  surv_* east
  in_* west
  ctl_advance east
  ctl_column_done east
  ctl_* west
  drain_* west
  stat_* west
  scan_out* east
  scan_* west
  test_mode west
  clk west
  rst_n west
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "$name has no side in the floorplan rules"
    continue
  }
  set seen [side_of $bterm]
  if {$seen ne $wanted} {
    fail "$name is on the $seen edge, not $wanted"
  }
  incr checked
}
pass "$checked pin sides checked"

# Neighbours' row pins face each other: the same x on north and south
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^north_row_(in|out)\[(\d+)\]$} $name -> direction index]} {
    continue
  }
  set partner [expr {$direction eq "in" ? "south_row_out\[$index\]" : "south_row_in\[$index\]"}]
  set other [$block findBTerm $partner]
  if {$other eq "NULL"} {
    fail "$name has no partner $partner"
    continue
  }
  if {[$bterm getBBox] ne "NULL" && abs([[$bterm getBBox] xMin] - [[$other getBBox] xMin]) > 0} {
    fail "$name and $partner are not at the same x"
  }
}
pass "north and south row pins paired"

# Scan: every flop is a scan flop on one of four chains of equal length
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "*lgcp*" [$master getName]]} {
    continue
  }
  incr flops
  if {![string match "sg13g2_sdf*" [$master getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
}
set lengths {}
foreach index {0 1 2 3} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$index\] is missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set visited [dict create]
  while {$net ne "NULL"} {
    # Find the next flop's scan input through any tree of buffers and hold delay cells that repair put on
    # the net, which may also carry the flop's functional loads
    set next "NULL"
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq "NULL"} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" && ![dict exists $visited [$cell getName]]} {
          set next $cell
          break
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
          set output [[$cell findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    dict set visited [$next getName] 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
}
set total [expr [join $lengths +]]
if {[llength $lengths] != 4 || $total != $flops} {
  fail "chains {$lengths} hold $total of $flops flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.01 * [tcl::mathfunc::max {*}$lengths]} {
  fail "chain lengths {$lengths} differ by more than 1%"
} else {
  pass "four chains of {$lengths} flops"
}

# Routing layers of the flow settings and the grid
set config [read [open $config_file]]
if {![regexp -line {^export MAX_ROUTING_LAYER\s*[?:]?=\s*Metal5\s*$} $config]} {
  fail "$config_file does not set MAX_ROUTING_LAYER to Metal5"
} else {
  pass "signal routing ends at Metal5"
}
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [lsearch $grid_layers [$layer getName]] < 0} {
        lappend grid_layers [$layer getName]
      }
    }
  }
}
foreach layer $grid_layers {
  if {$layer ni {Metal1 Metal5 TopMetal1}} {
    fail "the grid uses $layer"
  }
}
foreach needed {Metal5 TopMetal1} {
  if {$needed ni $grid_layers} {
    fail "the grid has no $needed"
  }
}
pass "grid layers {[lsort $grid_layers]}"

if {$failures > 0} {
  puts "check_floorplan: $failures failure(s) in $odb_file"
  exit 1
}
puts "check_floorplan: all targets met in $odb_file"
