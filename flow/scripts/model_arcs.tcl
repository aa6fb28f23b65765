# Timing model arcs

source flow/scripts/load.tcl
set corner $::env(TKX_CORNER)
set model $build_dir/abstract/${level}_$corner.lib

# write_timing_model leaves out the clock arc of an output that also has a combinational arc (west_ready at the
# top), and takes each combinational arc from the longest path at every corner. This step adds the missing
# clock arcs and, in the fast model, puts the shortest path into the combinational arcs, so that hold at the
# neighbour's inputs is not read optimistically.

# Read the model's pin groups: line span, timing groups and their related pins
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set clock_pins {}
set output_pins {}
set depth 0
set pin ""
set templates [dict create]
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*lu_table_template\((\S+)\)} $line -> template]} {
    regexp {index_1\("([^"]+)"\)} [lindex $lines [expr {$index + 2}]] -> values
    dict set templates $template [regexp -all -inline {[0-9.]+} $values]
  }
  if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
    set pin $name
    set pin_start $index
    set pin_depth $depth
    set direction ""
    set groups {}
  }
  if {$pin ne ""} {
    regexp {^\s*direction : (\w+);} $line -> direction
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
      dict set output_pins $pin [dict create start $pin_start end $index groups $groups]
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
read_spef $build_dir/[dict get {slow 6_final_slow.spef typ 6_final.spef fast 6_final_fast.spef} $corner]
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
set side [expr {$corner eq "fast" ? "min" : "max"}]

# Arrival of each edge at an output with a zero budget, for each load of the table
proc arrivals {port loads} {
  global side
  set table {}
  foreach load $loads {
    set_load $load $port
    foreach edge {rise fall} {
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set_load 0.0 $port
        return {}
      }
      dict lappend table $edge [format %.5f [expr {$side eq "max" ? 10.0 - $slack : $slack}]]
    }
  }
  set_load 0.0 $port
  return $table
}

# Lines of a timing group built from a copied group, with new related pin, type and delays at the given loads
proc timing_group {copy related type loads table} {
  set group {}
  set table_name ""
  foreach line $copy {
    if {[regexp {^(\s*)related_pin : } $line -> indent]} {
      lappend group "${indent}related_pin : \"$related\";"
      continue
    }
    if {[regexp {^\s*timing_sense : } $line] && $type ne "combinational"} continue
    if {[regexp {^(\s*)timing_type : } $line -> indent]} {
      lappend group "${indent}timing_type : $type;"
      continue
    }
    regexp {^\s*(\w+)\(\S+\)\s*\{} $line -> table_name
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

proc template_loads {copy} {
  foreach line $copy {
    if {[regexp {^\s*cell_rise\((\S+)\)} $line -> template]} {
      return [dict get $::templates $template]
    }
  }
  utl::error FLW 23 "no cell_rise table in the copied timing group"
}

# Find the edits, from the end of the file backwards so that line numbers stay valid
set edits {}
dict for {pin info} $output_pins {
  set groups [dict get $info groups]
  set related_pins [lmap group $groups {dict get $group related}]
  set types [lmap group $groups {dict get $group type}]
  if {[llength [lsearch -all -inline -regexp $related_pins "^([join $clock_pins |])\$"]] > 0} continue
  if {"combinational" ni $types} continue

  # Copy the first group as the pattern of the new ones
  set first [lindex $groups 0]
  set copy_end [expr {[llength $groups] > 1 ? [dict get [lindex $groups 1] start] - 1 : [dict get $info end] - 1}]
  set copy [lrange $lines [dict get $first start] $copy_end]
  # The output wire bends the delay against load below about 25 fF, where the template's points lie 22 fF apart,
  # so the delay tables get a point every 2.5 fF there
  set loads [template_loads $copy]
  for {set step 1} {$step < 10} {incr step} {
    lappend loads [expr {$step * 0.0025}]
  }
  set loads [lsort -real -unique $loads]
  set port [get_ports $pin]

  # Add the clock arc of each clock that launches a path to the output
  foreach clock $clock_pins {
    set_output_delay 0.0 -clock [get_clocks $clock] $port
    set table [arrivals $port $loads]
    unset_output_delay -clock [get_clocks $clock] $port
    if {[dict size $table] == 0} continue
    lappend edits [list [dict get $info end] 0 [timing_group $copy $clock rising_edge $loads $table]]
    utl::info FLW 24 "$pin: added the $clock arc, [lindex [dict get $table rise] 0] to [lindex [dict get $table rise] end] ns rising"
  }

  # Put the shortest path of each input into the fast model's combinational arcs
  if {$side ne "min"} continue
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set related [dict get [lindex $groups $group] related]
    if {[dict get [lindex $groups $group] type] ne "combinational"} continue
    set start [dict get [lindex $groups $group] start]
    set end [expr {$group + 1 < [llength $groups] ? [dict get [lindex $groups [expr {$group + 1}]] start] - 1 : [dict get $info end] - 1}]
    create_clock -name through -period 10.0
    uplevel #0 [list set_false_path -from [get_clocks $clock_pins] -to [get_clocks through]]
    uplevel #0 [list set_false_path -from [get_clocks through] -to [get_clocks $clock_pins]]
    set_input_delay 0.0 -clock [get_clocks through] [get_ports $related]
    set_output_delay 0.0 -clock [get_clocks through] $port
    set table [arrivals $port $loads]
    unset_input_delay -clock [get_clocks through] [get_ports $related]
    unset_output_delay -clock [get_clocks through] $port
    unset_path_exceptions -from [get_clocks $clock_pins] -to [get_clocks through]
    unset_path_exceptions -from [get_clocks through] -to [get_clocks $clock_pins]
    delete_clock [get_clocks through]
    if {[dict size $table] == 0} {
      utl::error FLW 25 "$pin: no path from $related at the fast corner"
    }
    lappend edits [list $start [expr {$end - $start + 1}] [timing_group [lrange $lines $start $end] $related combinational $loads $table]]
    utl::info FLW 26 "$pin: arc from $related takes the shortest path, [lindex [dict get $table rise] 0] ns rising at the least load"
  }
}

# Apply the edits and write the model again
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start count group
  set lines [lreplace $lines $start [expr {$start + $count - 1}] {*}$group]
}
set channel [open $model w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "model_arcs: [llength $edits] arc(s) written into $model"
