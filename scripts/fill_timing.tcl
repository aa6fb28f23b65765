# Timing of one level with given parasitics

set level $::env(FILL_LEVEL)
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set result_file $::env(FILL_RESULT)
set report_file $::env(FILL_REPORT)
file delete $result_file $report_file

proc say {message} {
  puts "fill_timing: $::level $::mode $::corner: $message"
  flush stdout
}

source scripts/sta_capture.tcl

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc run {} {
  global level corner mode

  # Read the libraries, the netlist and its parasitics
  foreach file $::env(FILL_LIBERTY) {
    read_liberty $file
  }
  read_verilog $::env(FILL_NETLIST)
  set printed [captured {set linked [link_design $level]}]
  if {!$linked || [llength [warnings_in $printed]]} {
    error "link_design $level failed:\n[join [lrange [warnings_in $printed] 0 9] \n]"
  }
  read_parasitics $::env(FILL_SPEF)
  say "read [llength $::env(FILL_LIBERTY)] Liberty files, $::env(FILL_NETLIST) and $::env(FILL_SPEF)"

  # Read the mode's constraints on the routed clock tree, as flat timing does
  set ::clock_tree_built 1
  set printed [captured {read_sdc constraints/$level.$mode.sdc}]
  set misses [regexp -all -inline -line {^Warning.*(?:not found|no valid objects).*$} $printed]
  if {[llength $misses]} {
    error "constraints/$level.$mode.sdc: [llength $misses] constraint(s) match nothing:\n[join [lrange $misses 0 9] \n]"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_gated_clock_checks_enabled 1

  # Count the loaded drivers that have no or partial parasitics, as flat timing does. A driver with no load,
  # such as a clock tree's load cell, carries no wire and is left out.
  set printed [captured {report_parasitic_annotation -report_unannotated}]
  set counts 0
  set missing {}
  foreach line [split $printed \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr counts
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        error "report_parasitic_annotation named $name, which is no pin"
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads} {
        lappend missing $name
      }
    } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
      error "report_parasitic_annotation printed an unknown line: $line"
    }
  }
  if {$counts == 0} {
    error "report_parasitic_annotation printed no counts"
  }
  result unannotated [llength $missing]
  say "[llength $missing] loaded drivers without full parasitics [lrange $missing 0 4]"
  if {[llength $missing] > $::env(FILL_UNANNOTATED_LIMIT)} {
    error "[llength $missing] loaded drivers lack parasitics (limit $::env(FILL_UNANNOTATED_LIMIT))"
  }

  # Judge setup and hold
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e10} {
      error "no $check check was timed"
    }
    result ${check}_wns [ns $worst]
    result ${check}_tns [ns [sta::total_negative_slack_cmd $side]]
    say "$check wns [ns $worst] ns"
    report_append "Worst $check path" {
      report_checks -path_delay $side -format full_clock_expanded -fields {capacitance slew net} -digits 3
    }
  }

  # Time the weakest output of the partition and name the nets of its setup path
  if {$level eq "tkx_part"} {
    set port [get_ports {north_row_out[41]}]
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -to $port -group_path_count 1] 0]
      if {$path eq ""} {
        error "no $check path to north_row_out\[41\]"
      }
      result port_${check} [format %.3f [get_property $path slack]]
      if {$check eq "setup"} {
        set nets {}
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net ne "" && $net ne "NULL" && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
          }
        }
        result port_nets [join $nets " "]
      }
    }
    report_append "Setup path to north_row_out\[41\]" {
      report_checks -path_delay max -to $port -format full_clock_expanded -fields {capacitance slew net} -digits 3
    }
    say "north_row_out\[41\] setup [format %.3f [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]] ns"
  }
}

if {[catch run message]} {
  foreach line [split "COULD NOT RUN: $message" \n] {
    say $line
  }
  result status could_not_run
  exit 2
}
result status ran
exit 0
