# Timing model arcs

source flow/scripts/load.tcl
set corner $::env(TKX_CORNER)
set model $build_dir/abstract/${level}_$corner.lib

# write_timing_model writes one table for each arc, from the longest path, at every corner, and leaves out the
# clock arc of an output that also has a combinational arc (west_ready at the top). A reader then takes that
# table for the early arrival too, so hold at a neighbour's inputs is read optimistically where the shortest
# path is shorter (the partition's edge rows, whose column multiplexers have a shortest path from a data
# register 0.70 ns before the longest, through the column select). This step times every output arc again on
# the extracted layout, at both sides of the model's corner, with the output wire's resistance that the lumped
# tables leave out, and writes three timing groups for each: the longest path's, then the shortest path's rise
# and fall tables in a group each. OpenSTA keeps groups of one pin pair and type apart only where their edges
# differ (it drops a repeated group), and takes the latest arrival over them for setup and the earliest for
# hold, so each corner's view is right for both.

# A reader adds the model pin's capacitance (the output net's) to the port's load, so each table point here
# is that capacitance plus a port load. The extraction is read again after each change of the port loads,
# since a net's reduced model kept the port load out up to the net's own capacitance (east_last at the top
# had one arrival from 0 to 40 fF).

# Read the model's pin groups: line span, timing groups and their related pins
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set clock_pins {}
set output_pins {}
set depth 0
set pin ""
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_start $index
    set pin_depth $depth
    set direction ""
    set pin_capacitance 0.0
    set groups {}
  }
  if {$pin ne ""} {
    regexp {^\s*direction : (\w+);} $line -> direction
    if {$depth == $pin_depth + 1} {
      regexp {^\s*capacitance : ([0-9.]+);} $line -> pin_capacitance
    }
    if {[regexp {^\s*clock : true;} $line]} {
      lappend clock_pins $pin
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend groups [dict create start $index related "" type ""]
    }
    if {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      lset groups end [dict replace [lindex $groups end] related $related]
    }
    if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      lset groups end [dict replace [lindex $groups end] type $type]
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin ne "" && $depth == $pin_depth} {
    if {$direction eq "output"} {
      dict set output_pins $pin [dict create start $pin_start end $index groups $groups capacitance $pin_capacitance]
    }
    set pin ""
  }
}
if {[llength $clock_pins] == 0 || [dict size $output_pins] == 0} {
  utl::error FLW 21 "$model: no clock pin or no output pin read"
}
utl::info FLW 22 "$model: [dict size $output_pins] outputs, clocks $clock_pins"

# Time the final layout at the model's corner, with no derate, uncertainty or port delay, as the model is written
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
set spef $build_dir/[expr {[info exists ::env(TKX_SPEF_PREFIX)] ? $::env(TKX_SPEF_PREFIX) : "6_final"}][dict get {slow _slow.spef typ .spef fast _fast.spef} $corner]
foreach clock $clock_pins {
  create_clock -name $clock -period 10.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
if {[llength $clock_pins] > 1} {
  set groups {}
  foreach clock $clock_pins {
    lappend groups -group [get_clocks $clock]
  }
  set_clock_groups -asynchronous -name ports {*}$groups
}
foreach port {test_mode scan_en} {
  if {[llength [get_ports -quiet $port]]} {
    set_case_analysis 0 [get_ports $port]
  }
}

# Port loads of every table written here, above the pin's own capacitance
set port_loads {0.0 0.0025 0.005 0.01 0.02 0.04 0.08 0.16 0.3}

# Lines of a timing group built from a copied group, with new related pin, type and delays at the given loads,
# keeping the tables of the given edges only (rise, fall or both)
proc timing_group {copy related type loads table edges} {
  set edges_of {cell_rise rise rise_transition rise cell_fall fall fall_transition fall}
  set group {}
  set table_name ""
  set skip 0
  foreach line $copy {
    set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$skip > 0} {
      incr skip $change
      continue
    }
    if {[regexp {^\s*(\w+)\(\S+\)\s*\{} $line -> table_name]} {
      if {![dict exists $edges_of $table_name]} {
        utl::error FLW 32 "a timing group holds a $table_name table, which this step does not copy"
      }
      set edge [dict get $edges_of $table_name]
      if {$edge ni $edges} {
        set skip $change
        continue
      }
    }
    if {[regexp {^(\s*)related_pin : } $line -> indent]} {
      lappend group "${indent}related_pin : \"$related\";"
      continue
    }
    if {[regexp {^\s*timing_sense : } $line] && $type ne "combinational"} continue
    if {[regexp {^(\s*)timing_type : } $line -> indent]} {
      lappend group "${indent}timing_type : $type;"
      continue
    }
    if {$table_name in {cell_rise cell_fall} && [regexp {^(\s*)index_1\(} $line -> indent]} {
      lappend group "${indent}index_1(\"[join $loads ,]\");"
      continue
    }
    if {$table_name in {cell_rise cell_fall} && [regexp {^(\s*)values\(} $line -> indent]} {
      set edge [string range $table_name 5 end]
      lappend group "${indent}values(\"[join [dict get $table $edge] ,]\");"
      continue
    }
    lappend group $line
  }
  return $group
}

# Line span of a pin's timing group
proc group_span {info group} {
  set groups [dict get $info groups]
  set start [dict get [lindex $groups $group] start]
  set end [expr {$group + 1 < [llength $groups] ? [dict get [lindex $groups [expr {$group + 1}]] start] - 1 : [dict get $info end] - 1}]
  return [list $start $end]
}

# The tables to time. Each job: kind (add, through or clock), pin, group index (the pattern for add), and the
# related clock or input. Every job is timed at both sides.
set jobs {}
dict for {pin info} $output_pins {
  set groups [dict get $info groups]
  set related_pins [lmap group $groups {dict get $group related}]
  set types [lmap group $groups {dict get $group type}]
  set clocked [expr {[llength [lsearch -all -inline -regexp $related_pins "^([join $clock_pins |])\$"]] > 0}]
  if {!$clocked && "combinational" in $types} {
    foreach clock $clock_pins {
      lappend jobs [list add $pin 0 $clock]
    }
  }
  set clocks {}
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set related [dict get [lindex $groups $group] related]
    set type [dict get [lindex $groups $group] type]
    if {$type eq "combinational"} {
      lappend jobs [list through $pin $group $related]
    } elseif {$related in $clock_pins && $type eq "rising_edge"} {
      lappend jobs [list clock $pin $group $related]
      lappend clocks $related
    } else {
      utl::error FLW 31 "$pin: a timing group of type $type from $related, which this step does not time"
    }
  }
  if {[llength $clocks] > 1} {
    utl::error FLW 27 "$pin: clock arcs from [join $clocks {, }]; the clock arcs are timed all at once, one clock a port"
  }
}

# Arrival at a port for one side (max or min) and edge, or "" where no path is timed
proc arrival {port side edge} {
  set slack [get_property $port slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [format %.5f [expr {$side eq "max" ? 10.0 - $slack : $slack}]]
}

# Record both sides of one job at the present load
proc record_sides {job port} {
  foreach side {max min} {
    foreach edge {rise fall} {
      dict lappend ::table [list $job $side $edge] [arrival $port $side $edge]
    }
  }
}

# Time every job at each port load: the clock arcs all at once, the others one at a time
set table [dict create]
if {[llength $jobs] > 0} {
  foreach load $port_loads {
    set_load $load [all_outputs]
    read_spef $spef
    set clock_jobs [lsearch -all -inline -index 0 $jobs clock]
    foreach job $clock_jobs {
      lassign $job kind pin group related
      set_output_delay 0.0 -clock [get_clocks $related] [get_ports $pin]
    }
    foreach job $clock_jobs {
      lassign $job kind pin group related
      record_sides $job [get_ports $pin]
    }
    foreach job $clock_jobs {
      lassign $job kind pin group related
      unset_output_delay -clock [get_clocks $related] [get_ports $pin]
    }
    foreach job $jobs {
      lassign $job kind pin group related
      set port [get_ports $pin]
      if {$kind eq "add"} {
        set_output_delay 0.0 -clock [get_clocks $related] $port
        record_sides $job $port
        unset_output_delay -clock [get_clocks $related] $port
      } elseif {$kind eq "through"} {
        create_clock -name through -period 10.0
        uplevel #0 [list set_false_path -from [get_clocks $clock_pins] -to [get_clocks through]]
        uplevel #0 [list set_false_path -from [get_clocks through] -to [get_clocks $clock_pins]]
        set_input_delay 0.0 -clock [get_clocks through] [get_ports $related]
        set_output_delay 0.0 -clock [get_clocks through] $port
        record_sides $job $port
        unset_input_delay -clock [get_clocks through] [get_ports $related]
        unset_output_delay -clock [get_clocks through] $port
        unset_path_exceptions -from [get_clocks $clock_pins] -to [get_clocks through]
        unset_path_exceptions -from [get_clocks through] -to [get_clocks $clock_pins]
        delete_clock [get_clocks through]
      }
    }
  }
  set_load 0.0 [all_outputs]
}

# Write each job's groups into an edit, from the end of the file backwards so that line numbers stay valid
set edits {}
set counts [dict create add 0 through 0 clock 0]
foreach job $jobs {
  lassign $job kind pin group related
  set info [dict get $output_pins $pin]
  set loads [lmap load $port_loads {format %.5f [expr {[dict get $info capacitance] + $load}]}]
  set all {}
  foreach side {max min} {
    set delays($side) [dict create rise [dict get $table [list $job $side rise]] fall [dict get $table [list $job $side fall]]]
    set all [concat $all [dict get $delays($side) rise] [dict get $delays($side) fall]]
  }
  set missing [expr {"" in $all}]
  lassign [group_span $info $group] start end
  set copy [lrange $lines $start $end]
  set type [expr {$kind eq "through" ? "combinational" : "rising_edge"}]
  if {$kind eq "add" && [lsearch -exact -not $all ""] < 0} {
    # No path from this clock: no arc
    continue
  }
  if {$missing} {
    utl::error FLW 30 "$pin: no path from $related at some port loads or on one side"
  }
  set written [concat [timing_group $copy $related $type $loads $delays(max) {rise fall}] \
    [timing_group $copy $related $type $loads $delays(min) rise] [timing_group $copy $related $type $loads $delays(min) fall]]
  if {$kind eq "add"} {
    lappend edits [list [dict get $info end] 0 $written]
    utl::info FLW 24 "$pin: added the $related arcs, [lindex [dict get $delays(min) rise] 0] to [lindex [dict get $delays(max) rise] 0] ns rising at the least load"
  } else {
    lappend edits [list $start [expr {$end - $start + 1}] $written]
  }
  dict incr counts $kind
}
utl::info FLW 28 "timed [dict get $counts clock] clock arc(s), [dict get $counts add] added clock arc(s) and [dict get $counts through] combinational arc(s) at [llength $port_loads] port loads above each pin's capacitance, each from its longest and its shortest path"

# Apply the edits and write the model again
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start count group
  set lines [lreplace $lines $start [expr {$start + $count - 1}] {*}$group]
}
set channel [open $model w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "model_arcs: [llength $edits] arc(s) written into $model, each as three timing groups (longest path, then the shortest path rising and falling)"

# Add supplies, footprint and leakage
source flow/scripts/view_supply.tcl
