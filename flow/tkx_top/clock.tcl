# tkx_top clock tree settings

# The tree builder balances the registers against the insertion that the partitions' views give, and each
# partition's pin moves up the tree by that insertion
source views/tkx_part/tkx_part_fast_insertion.tcl
set ::part_insertion_fast $part_insertion_ns
source views/tkx_part/tkx_part_slow_insertion.tcl
set ::part_insertion_slow $part_insertion_ns
dict set advance_by_master tkx_part $part_insertion_ns

# The tree builder leaves the snapshot clock gate on the macros' branch, 4 ns ahead of the registers that
# it balanced against the partitions (run top_cts_5), so the gate is delayed to match
set balance_clock_gates 1

# The tree builder puts some buffers in the channels between partitions, far from any row
# (DPL-0036 in run top_cts_10), so the legalizer may move cells further
set legalizer_options {-max_displacement {800 400}}

# Hold repair found 1,589 failing endpoints among the top's 17,000 cells and stopped at the stock limit of
# 10% after 1,599 buffers, still at -0.97 ns (RSZ-0060 in run top_cts_13)
set hold_buffer_percent 30

# Trunk of clk
# Left to itself, the tree builder centres its tree on the die and runs clk_regs straight across the
# partitions, where nothing can route (28 shorts and an overflow of 294 in run top_route_5). The trunk
# instead runs up the west strip, with a tap beside each partition's clock pin, and along the south channel
# and up the east strip. The tree builder then builds one tree in each strip from the trunk's taps.
set ::trunk_buffer sg13g2_buf_16
set ::trunk_step 400.0

# Place a trunk buffer on the nearest row, facing the row's way
proc place_trunk_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $block $master $name]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::microns_to_dbu $x] < [$box xMin] || [ord::microns_to_dbu $x] + [$master getWidth] > [$box xMax]} continue
    set distance [expr {abs([$box yMin] - [ord::microns_to_dbu $y])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 80 "no row under trunk buffer $name at $x $y"
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set column [expr {round(([ord::microns_to_dbu $x] - $origin) / double($site))}]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + $column * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a new clock net from a buffer
proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

# Chain buffers through a list of points from a net, and return the last net
proc trunk_chain {prefix net points} {
  set index 0
  foreach point $points {
    set buffer [place_trunk_buffer ${prefix}_$index {*}$point]
    [$buffer findITerm A] connect $net
    set net [trunk_net ${prefix}_net_$index $buffer]
    incr index
  }
  return $net
}

# Points every trunk step along a straight run, the end included
proc trunk_points {x0 y0 x1 y1} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]]
  }
  return $points
}

proc build_trunk {} {
  set block [ord::get_db_block]
  set clock [$block findNet clk]

  # Outline of the stack and the strips
  set stack_west Inf
  set stack_east -Inf
  set stack_south Inf
  set stack_north -Inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tkx_part"} continue
    set box [$inst getBBox]
    set stack_west [expr {min($stack_west, [ord::dbu_to_microns [$box xMin]])}]
    set stack_east [expr {max($stack_east, [ord::dbu_to_microns [$box xMax]])}]
    set stack_south [expr {min($stack_south, [ord::dbu_to_microns [$box yMin]])}]
    set stack_north [expr {max($stack_north, [ord::dbu_to_microns [$box yMax]])}]
  }
  set core [$block getCoreArea]
  set west_x [expr {[ord::dbu_to_microns [$core xMin]] + 40.0}]
  set east_x [expr {[ord::dbu_to_microns [$core xMax]] - 60.0}]
  set south_y [expr {[ord::dbu_to_microns [$core yMin]] + 4.0}]
  set north_y [expr {$stack_north + 30.0}]

  # Sort the sinks by strip. Each partition's clock pin gets a tap of its own.
  set sinks [dict create west {} north {} east {}]
  set part_pins {}
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "tkx_part"} {
      lappend part_pins $iterm
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y > $stack_north} {
      dict lappend sinks north $iterm
    } elseif {$x < $stack_west} {
      dict lappend sinks west $iterm
    } elseif {$x > $stack_east} {
      dict lappend sinks east $iterm
    } else {
      utl::error FLW 81 "clock sink [$inst getName] lies beside no strip"
    }
  }
  if {[llength $part_pins] != 4} {
    utl::error FLW 82 "expected 4 partition clock pins on clk, found [llength $part_pins]"
  }

  # Find the mean place of each strip's sinks, where the tree builder roots its tree
  foreach strip {west north east} {
    set total_x 0.0
    set total_y 0.0
    foreach iterm [dict get $sinks $strip] {
      set box [[$iterm getInst] getBBox]
      set total_x [expr {$total_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set total_y [expr {$total_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set count [expr {max(1, [llength [dict get $sinks $strip]])}]
    dict set centre $strip [list [expr {$total_x / $count}] [expr {$total_y / $count}]]
  }

  # Root beside the port
  set port [lindex [$clock getBTerms] 0]
  set port_y [ord::dbu_to_microns [[$port getBBox] yMin]]
  foreach iterm [concat {*}[dict values $sinks] $part_pins] {
    $iterm disconnect
  }
  set root [place_trunk_buffer clk_trunk_root $west_x $port_y]
  [$root findITerm A] connect $clock
  set root_net [trunk_net clk_trunk_root_net $root]

  # West run, with a tap level with each partition's clock pin and one level with the west strip's centre
  set stops [list [list [lindex [dict get $centre west] 1] west]]
  foreach iterm $part_pins {
    lappend stops [list [ord::dbu_to_microns [[$iterm getBBox] yMin]] $iterm]
  }
  set net $root_net
  set y $port_y
  set index 0
  foreach stop [lsort -real -index 0 $stops] {
    lassign $stop stop_y sink
    set net [trunk_chain clk_trunk_west$index $net [trunk_points $west_x $y $west_x $stop_y]]
    if {$sink eq "west"} {
      set tap [place_trunk_buffer clk_tap_west [expr {$west_x + 20.0}] $stop_y]
      dict set ::trunk_taps west $tap
    } else {
      set name [[$sink getInst] getName]
      set tap [place_trunk_buffer clk_tap_$name [expr {$stack_west - 30.0}] $stop_y]
      $sink connect [trunk_net clk_$name $tap]
      dict set ::trunk_taps $name $tap
    }
    [$tap findITerm A] connect $net
    set y $stop_y
    incr index
  }

  # North run, on up the west strip and along the north strip to its centre
  lassign [dict get $centre north] centre_x centre_y
  set points [concat [trunk_points $west_x $y $west_x $north_y] [trunk_points $west_x $north_y $centre_x $north_y]]
  set net [trunk_chain clk_trunk_north $net $points]
  set tap [place_trunk_buffer clk_tap_north $centre_x [expr {$north_y + 4.0}]]
  [$tap findITerm A] connect $net
  dict set ::trunk_taps north $tap

  # South run, along the south channel and up the east strip to its centre
  lassign [dict get $centre east] centre_x centre_y
  set points [concat [trunk_points $west_x $south_y $east_x $south_y] [trunk_points $east_x $south_y $east_x $centre_y]]
  set net [trunk_chain clk_trunk_south $root_net $points]
  set tap [place_trunk_buffer clk_tap_east [expr {$east_x + 20.0}] $centre_y]
  [$tap findITerm A] connect $net
  dict set ::trunk_taps east $tap

  # Hang each strip's sinks on its tap
  set tree_nets {}
  foreach strip {west north east} {
    set net [trunk_net clk_$strip [dict get $::trunk_taps $strip]]
    foreach iterm [dict get $sinks $strip] {
      $iterm connect $net
    }
    lappend tree_nets clk_$strip
    puts [format "trunk: %s strip, %d sinks around %.0f %.0f um" $strip [llength [dict get $sinks $strip]] \
      {*}[dict get $centre $strip]]
  }

  # Legalize the trunk, then list the nets behind clock gates and the other clock, which the tree builder
  # builds only when named
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  lappend tree_nets hclk
  return [lsort -unique $tree_nets]
}

# Clock pins of the registers below a net, through buffers and delay cells
proc strip_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend pins {*}[strip_registers [$output getNet]]
      }
    } elseif {[$master isSequential]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# Mean arrival at the registers below a tap, slow and fast. A partition's registers lie its insertion behind
# its pin.
proc tap_arrival {tap} {
  set net [[$tap findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tkx_part"} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [list [expr {[get_property $pin arrival_max_rise] + $::part_insertion_slow}] \
        [expr {[get_property $pin arrival_min_rise] + $::part_insertion_fast}]]
    }
  }
  set slow 0.0
  set fast 0.0
  set pins [strip_registers $net]
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  set count [expr {max(1, [llength $pins])}]
  return [list [expr {$slow / $count}] [expr {$fast / $count}]]
}

# Delay each tap to the latest registers at the slow corner, one delay cell at a time ahead of the tap.
# The generic macro advance then leaves the partitions' pins alone.
proc balance_trunk {} {
  set latest 0.0
  dict for {name tap} $::trunk_taps {
    set latest [expr {max($latest, [lindex [tap_arrival $tap] 0])}]
  }
  puts [format "trunk: balance the taps to %.3f ns" $latest]

  set cells 0
  dict for {name tap} $::trunk_taps {
    set input "[$tap getName]/A"
    set box [$tap getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    for {set count 0} {$count < 24} {incr count} {
      set short [expr {$latest - [lindex [tap_arrival $tap] 0]}]
      if {$short < 0.06} break
      set cell [expr {$short > 0.8 ? "sg13g2_dlygate4sd3_1" : $short > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $input]] -load_pins [get_pins $input] \
        -location $location -buffer_name clk_${name}_delay_$count -net_name clk_${name}_delayed_$count
      incr cells
      estimate_parasitics -placement
    }
    puts [format "trunk: %s registers at %.3f ns slow, %.3f ns fast, after %d delay cells" $name {*}[tap_arrival $tap] $count]
  }
  if {$cells > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  set ::balanced_clock_pins {}
  dict for {name tap} $::trunk_taps {
    if {[string match u_part* $name]} {
      lappend ::balanced_clock_pins $name/clk
    }
  }
}

# Repair after the tree against sign-off's corners, at their capacitance scale (flow/scripts/cts.tcl), with a
# margin for the routes that placement does not foresee (top_signoff_3 read -0.45 ns where the final stage
# read -0.11 ns)
set setup_margin 0.4

# Hold repair keeps a margin for routing, which took 0.1 to 0.17 ns off the tree stage's hold slack on the
# west strip's input ports (scan_in[16] to u_west/in_valid at -0.05 ns in run top_final_7)
set hold_margin 0.2

# Repair to a slew of 1.0 ns, less a quarter, as the partition does: u_merge kept gates at 2.66 ns on long
# wires, over Liberty's 2.507 ns at sign-off's slow corner (run top_signoff_4)
set repair_max_transition 1.0
set repair_slew_margin 25

# Useful skew in u_registers. The event registers stall_event_q and heap_op_q were once clocked 0.6 ns ahead
# for counters whose 32-bit carry chains ran along the north strip (run top_final_4), and their short paths
# then needed delay cells ahead of those chains. The counters now carry into their upper half a cycle late,
# so the event registers take the registers' mean clock. The read_data registers take the read mux with
# 6.6 ns to spare after them and missed by 0.16 ns before them (run top_final_4), and by 0.12 ns at 0.35 ns
# of skew (run top_final_7); they are clocked 0.55 ns after the mean.
dict set advance_by_instance {u_registers/read_data*} -0.55

# Clock the readout buffers 0.8 ns ahead of the registers. Their outputs start the top's longest read path,
# 5.5 ns of access and 2.9 ns along the north strip into u_registers/read_data[13], which missed by 0.18 ns
# before the ECO at the stock 0.5 ns; their inputs had 1.1 ns to spare (run top_hold_trial_2).
dict set advance_by_master RM_IHPSG13_1P_256x64_c2_bm_bist 0.8
