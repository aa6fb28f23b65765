# Timing model against the routed netlist of the top or of the partition (TIMING_MODEL_LEVEL)

set side $::env(TIMING_MODEL_SIDE)
set corner $::env(TIMING_MODEL_CORNER)
set result_file $::env(TIMING_MODEL_RESULT)
set level [expr {[info exists ::env(TIMING_MODEL_LEVEL)] ? $::env(TIMING_MODEL_LEVEL) : "tkx_top"}]

# Settings of each level: clocks and periods, the ports timed (every port but those left out), each port's
# clock by its first matching pattern, and output loads, later entries overriding earlier ones
set settings {
  tkx_top {
    clocks {clk 8.474 hclk 12.5}
    ports {west_* east_* ahb_*}
    left_out {}
    port_clocks {ahb_* hclk * clk}
    loads {{*} 0.010 {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq} 0.020}
  }
  tkx_part {
    clocks {clk 8.474}
    ports {*}
    left_out {clk test_mode scan_en}
    port_clocks {* clk}
    loads {{*} 0.010}
  }
}
if {![dict exists $settings $level]} {
  puts "timing_model: unknown level '$level'"
  exit 1
}
set setting [dict get $settings $level]
file delete $result_file

proc say {message} {
  puts "timing_model: $::side $::corner: $message"
  flush stdout
}

source scripts/sta_capture.tcl

proc ns {value} {
  format %.5f $value
}

proc own_clock {port} {
  foreach {pattern clock} [dict get $::setting port_clocks] {
    if {[string match $pattern [get_name $port]]} {
      return $clock
    }
  }
  error "no clock for [get_name $port]"
}

proc interface_ports {direction} {
  set found {}
  foreach port [get_ports [dict get $::setting ports]] {
    if {[get_name $port] ni [dict get $::setting left_out] && [get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Write one figure per port and edge, or none where no path is timed
proc record {stream quantity port edge value} {
  puts $stream "$quantity [get_name $port] $edge $value"
}

# Tell whether a port has a timing edge into the design. OpenSTA gives a slack of 0, not infinity, at a
# port that nothing is connected to.
proc connected {port} {
  set vertex [lindex [[sta::find_pin [get_name $port]] vertices] 0]
  set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set found [$edges has_next]
  $edges finish
  return $found
}

proc slack_of {port property} {
  if {![connected $port]} {
    return none
  }
  set slack [get_property $port $property]
  if {![string is double -strict $slack]} {
    error "[get_name $port] $property is '$slack'"
  }
  if {abs($slack) > 1e6} {
    return none
  }
  return $slack
}

proc run {} {
  global side corner result_file

  # Read the libraries and the design
  foreach lib $::env(TIMING_MODEL_LIBS) {
    set printed [captured {read_liberty $lib}]
    if {[regexp -line {^Error.*$} $printed line]} {
      error "$lib: $line"
    }
  }
  say "read [llength $::env(TIMING_MODEL_LIBS)] Liberty files"
  read_verilog $::env(TIMING_MODEL_NETLIST)
  link_design $::env(TIMING_MODEL_TOP)
  say "linked $::env(TIMING_MODEL_TOP) from $::env(TIMING_MODEL_NETLIST)"

  # Read the extraction and stop on any name that does not fit
  if {$side eq "netlist"} {
    read_parasitics $::env(TIMING_MODEL_SPEF)
    say "read $::env(TIMING_MODEL_SPEF)"
  }

  # Clocks on their ports, through the routed tree
  set period [dict get $::setting clocks]
  dict for {clock value} $period {
    create_clock -name $clock -period $value [get_ports $clock]
  }
  set_propagated_clock [all_clocks]

  # Functional mode, as the model was written
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # Output loads of the level's constraints
  foreach {pattern load} [dict get $::setting loads] {
    set_load $load [get_ports $pattern -filter "direction == output"]
  }

  # Probe settings, for runs that test what the model holds
  if {[info exists ::env(TIMING_MODEL_EXTRA_SDC)] && $::env(TIMING_MODEL_EXTRA_SDC) ne ""} {
    source $::env(TIMING_MODEL_EXTRA_SDC)
    say "read $::env(TIMING_MODEL_EXTRA_SDC)"
  }

  set inputs [interface_ports input]
  set outputs [interface_ports output]
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "no interface ports found"
  }
  set stream [open $result_file w]

  # Time the inputs against the registers, with no output timed
  foreach port $inputs {
    set_input_delay 0.0 -clock [own_clock $port] $port
  }
  foreach port $inputs {
    set own [dict get $period [own_clock $port]]
    foreach edge {rise fall} {
      set slack [slack_of $port slack_max_$edge]
      record $stream setup $port $edge [expr {$slack eq "none" ? "none" : [ns [expr {$own - $slack}]]}]
      set slack [slack_of $port slack_min_$edge]
      record $stream hold $port $edge [expr {$slack eq "none" ? "none" : [ns [expr {-$slack}]]}]
    }
  }
  say "timed [llength $inputs] inputs"

  # Time the registers to the outputs, with no input timed
  foreach port $inputs {
    unset_input_delay -clock [own_clock $port] $port
  }
  foreach port $outputs {
    set_output_delay 0.0 -clock [own_clock $port] $port
  }
  foreach port $outputs {
    set own [dict get $period [own_clock $port]]
    foreach edge {rise fall} {
      set slack [slack_of $port slack_max_$edge]
      record $stream clock_to_output_max $port $edge [expr {$slack eq "none" ? "none" : [ns [expr {$own - $slack}]]}]
      set slack [slack_of $port slack_min_$edge]
      record $stream clock_to_output_min $port $edge [expr {$slack eq "none" ? "none" : [ns $slack]}]
    }
  }
  say "timed [llength $outputs] outputs"

  # Time every path from an input to an output on a clock of its own, registers left out
  foreach port $outputs {
    unset_output_delay -clock [own_clock $port] $port
  }
  create_clock -name through -period 10.0
  set_input_delay 0.0 -clock through $inputs
  set_output_delay 0.0 -clock through $outputs
  # Set the exceptions at global level, since OpenSTA's lookup of the SDC line fails inside a proc
  set ::own_clocks [dict keys $period]
  uplevel #0 {set_false_path -from [get_clocks $::own_clocks] -to [get_clocks through]}
  uplevel #0 {set_false_path -from [get_clocks through] -to [get_clocks $::own_clocks]}
  foreach port $outputs {
    foreach edge {rise fall} {
      set slack [slack_of $port slack_max_$edge]
      record $stream through_max_to $port $edge [expr {$slack eq "none" ? "none" : [ns [expr {10.0 - $slack}]]}]
      set slack [slack_of $port slack_min_$edge]
      record $stream through_min_to $port $edge [expr {$slack eq "none" ? "none" : [ns $slack]}]
    }
  }
  foreach port $inputs {
    foreach edge {rise fall} {
      set slack [slack_of $port slack_max_$edge]
      record $stream through_max_from $port $edge [expr {$slack eq "none" ? "none" : [ns [expr {10.0 - $slack}]]}]
      set slack [slack_of $port slack_min_$edge]
      record $stream through_min_from $port $edge [expr {$slack eq "none" ? "none" : [ns $slack]}]
    }
  }
  say "timed the paths from inputs to outputs"

  puts $stream "done"
  close $stream
}

if {[catch run message]} {
  puts "timing_model: $side $corner: ERROR: $message"
  exit 1
}
say "wrote $result_file"
exit 0
