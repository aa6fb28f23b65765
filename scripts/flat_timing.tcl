# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set report_file $::env(FLAT_REPORT)
set result_file $::env(FLAT_RESULT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
file delete $report_file $result_file

proc say {message} {
  puts "flat: $::mode $::corner: $message"
  flush stdout
}

source scripts/sta_capture.tcl

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# The partition instance a pin lies in, or the top
proc level_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::block_instances} {
    return $head
  }
  return top
}

proc run {} {
  global corner mode top block unannotated_limit

  # Read the libraries
  foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
  }
  say "read [llength $::env(FLAT_LIBERTY)] Liberty files"

  # Read the netlists and link the top
  foreach file $::env(FLAT_NETLISTS) {
    read_verilog $file
  }
  set printed [captured {set linked [link_design $top]}]
  if {!$linked || [llength [warnings_in $printed]]} {
    error "link_design $top failed:\n[join [lrange [warnings_in $printed] 0 9] \n]"
  }

  # Check that each partition is its netlist, not a black box or its abstract
  set ::block_instances {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $block} {
      if {![get_property $instance is_hierarchical]} {
        error "[get_full_name $instance] is a leaf cell $block, so the partition's netlist was not linked"
      }
      lappend ::block_instances [get_full_name $instance]
    }
  }
  if {![llength $::block_instances]} {
    error "$top has no instance of $block"
  }
  set leaves [llength [get_cells -hierarchical *]]
  say "linked $top with [llength $::block_instances] instances of $block ([join $::block_instances {, }]), $leaves instances"

  # Read the top's parasitics first. A top-level net replaces whatever network its net had, while a
  # partition's port nets are stitched into the top net's network, so the other order loses the
  # partition's half of every net that crosses a boundary.
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_parasitics $::env(FLAT_TOP_SPEF)
    say "read $::env(FLAT_TOP_SPEF)"
    foreach instance $::block_instances {
      if {$instance in $::env(FLAT_SKIP_SPEF)} {
        say "left out the parasitics of $instance"
        continue
      }
      read_parasitics $::env(FLAT_BLOCK_SPEF) -path $instance
    }
    say "read $::env(FLAT_BLOCK_SPEF) for each instance"
  } else {
    say "no parasitics: wires are not timed"
  }

  # Read the top's constraints on the routed clock tree, and stop on any name that matches nothing
  set ::clock_tree_built 1
  set printed [captured {read_sdc $::env(FLAT_SDC)}]
  set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects).*$} $printed]
  if {[llength $misses]} {
    error "$::env(FLAT_SDC): [llength $misses] constraint(s) match nothing:\n[join [lrange $misses 0 9] \n]"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_gated_clock_checks_enabled 1
  say "read $::env(FLAT_SDC), clocks [join [lmap clock [all_clocks] {get_name $clock}] {, }] propagated"

  if {$::env(FLAT_HOOK) ne ""} {
    source $::env(FLAT_HOOK)
  }

  # Count the loaded drivers that have no or partial parasitics. A driver with no load, such as an
  # unused macro output, carries no wire and is left out.
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    set printed [captured {report_parasitic_annotation -report_unannotated}]
    set section ""
    set missing {}
    foreach line [split $printed \n] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "report_parasitic_annotation named $name, which is no pin"
        }
        set loads 0
        foreach vertex [$pin vertices] {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
              incr loads
            }
          }
          $edges finish
        }
        if {$loads} {
          lappend missing "$name ($section)"
        }
      } elseif {[regexp {^  \S+$} $line]} {
      } elseif {[string trim $line] ne ""} {
        error "report_parasitic_annotation printed an unknown line: $line"
      }
    }
    if {$section eq ""} {
      error "report_parasitic_annotation printed no counts"
    }
    report_text "Loaded drivers without full parasitics" [join $missing \n]
    result unannotated [llength $missing]
    say "[llength $missing] loaded drivers without full parasitics (limit $unannotated_limit)"
    foreach name [lrange $missing 0 9] {
      say "  $name"
    }
    if {[llength $missing] > 10} {
      say "  and [expr {[llength $missing] - 10}] more in $::report_file"
    }
    if {[llength $missing] > $unannotated_limit} {
      error "[llength $missing] loaded drivers lack parasitics, first [join [lrange $missing 0 4] {, }]"
    }
  }

  # Count unclocked registers and unconstrained endpoints
  set printed [report_append "check_setup" {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock
  }]
  set unconstrained 0
  set unclocked 0
  foreach line [split $printed \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
      set unconstrained $count
    } elseif {[regexp {There (?:is|are) (\d+) register/latch pin.*no clock} $line -> count]} {
      set unclocked $count
    } elseif {[regexp {^Warning} $line]} {
      say "check_setup: $line"
    } elseif {[regexp {^  (\S+)$} $line -> name] && $unconstrained <= 5} {
      say "  $name"
    }
  }
  result unconstrained $unconstrained
  result unclocked $unclocked
  say "$unconstrained unconstrained endpoints, $unclocked register clock pins with no clock"
  if {$unclocked} {
    error "$unclocked register clock pins have no clock, so the clock does not reach across the hierarchy"
  }

  # Judge setup and hold over the whole design
  set misses 0
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {$worst > 1e10} {
      error "no $check check was timed"
    }
    result ${check}_wns [ns $worst]
    result ${check}_tns [ns $total]
    say "$check wns [ns $worst] ns, tns [ns $total] ns"
    if {$worst < 0} {
      incr misses
    }
    report_append "Worst $check endpoints" {
      report_checks -path_delay $side -group_path_count 20 -format end
    }
    report_append "Worst $check path of each group" {
      report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {capacitance slew input_pin net} -digits 3
    }
  }

  # Find the worst paths through a partition's pins
  set boundary [get_pins [lmap instance $::block_instances {string cat $instance /*}]]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 50 \
                -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $check path crosses a partition boundary"
    }
    set worst [get_property [lindex $ends 0] slack]
    result crossing_${check}_wns [format %.3f $worst]
    say "crossing $check wns [format %.3f $worst] ns; worst endpoints:"
    foreach end [lrange $ends 0 4] {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      say [format "  %8.3f ns  %s to %s  (%s to %s)" [get_property $end slack] [level_of $from] [level_of $to] \
        $from $to]
    }
    report_append "Worst $check endpoints through a partition boundary" {
      report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
        -format end
    }
    report_append "Worst $check paths through a partition boundary" {
      report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {capacitance slew input_pin net} -digits 3
    }
  }

  # Compare the clock latency of the partitions' registers with the top's
  set table {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [dict create]
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set pin_name [get_full_name $pin]
      dict lappend latencies [level_of $pin_name] [get_property $pin arrival_max_rise]
    }
    if {![dict size $latencies]} {
      continue
    }
    set all [concat {*}[dict values $latencies]]
    set top_mean ""
    if {[dict exists $latencies top]} {
      set values [dict get $latencies top]
      set top_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    dict for {level values} $latencies {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set offset -
      if {$top_mean ne ""} {
        set offset [format %+.3f [expr {$mean - $top_mean}]]
      }
      lappend table [format "%-6s %-8s %6d %8.3f %8.3f %8.3f %8s" $name $level [llength $values] \
        [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $offset]
    }
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    result latency_spread_$name [format %.3f $spread]
    say [format "%s latency spread %.3f ns over %d registers" $name $spread [llength $all]]

    # Show where the port budgets count from. Flat, the mean takes in the partitions' registers,
    # which the top's own run sees as a macro's pins.
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set pin [lindex [split $key ,] 1]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      say [format "%s port budgets count from %s (%s), latency %.3f ns; mean %.3f ns over all, %s over the top's" \
        $name $pin [level_of $pin] [get_property [sta::find_pin $pin] arrival_max_rise] $mean \
        [expr {$top_mean eq "" ? "-" : [format "%.3f ns" $top_mean]}]]
    }
  }
  set heading [format "%-6s %-8s %6s %8s %8s %8s %8s" clock level regs min mean max "vs top"]
  report_text "Clock latency of rising-edge registers, late, ns" [join [list $heading {*}$table] \n]
  foreach line [list $heading {*}$table] {
    say "  $line"
  }

  return $misses
}

if {[catch {run} misses]} {
  foreach line [split "COULD NOT RUN: $misses" \n] {
    puts "flat: $mode $corner: $line"
  }
  result status could_not_run
  exit 2
}
if {$misses} {
  say "ran, with negative slack"
  result status misses
  exit 1
}
say "ran, all slack met"
result status met
exit 0
