# Timing view supplies, footprint and leakage

# Read the supply nets of the block's own pins
set block [ord::get_db_block]
set supplies [dict create POWER {} GROUND {}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [dict exists $supplies [$net getSigType]]} {
    dict lappend supplies [$net getSigType] [$net getName]
  }
}
set power [lsort -unique [dict get $supplies POWER]]
set ground [lsort -unique [dict get $supplies GROUND]]
if {[llength $power] != 1 || [llength $ground] != 1} {
  utl::error FLW 40 "$level: supply pins of power {$power} and ground {$ground}, where one of each is written"
}

# Take the footprint from the die outline, as write_abstract_lef writes its SIZE
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set footprint [expr {double([$die dx]) / $micron * double([$die dy]) / $micron}]

# Read the model's units and voltage
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set unit_line [lsearch -inline -regexp $lines {^\s*leakage_power_unit\s*:}]
set voltage_line [lsearch -inline -regexp $lines {^\s*nom_voltage\s*:}]
if {![regexp {:\s*"?(1|10|100)(pW|nW|uW|mW|W)"?\s*;} $unit_line -> multiple prefix]
    || ![regexp {:\s*([0-9.]+)\s*;} $voltage_line -> voltage]} {
  utl::error FLW 41 "$model: no leakage_power_unit or nom_voltage read"
}
set watts [expr {$multiple * [dict get {pW 1e-12 nW 1e-9 uW 1e-6 mW 1e-3 W 1.0} $prefix]}]

# Total the leakage of the final layout with this corner's libraries. At the top these include the
# partition's committed views, so the partition's new views must be committed before the top's are written.
report_power -digits 6
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
if {![string is double -strict $leakage] || $leakage <= 0.0} {
  utl::error FLW 42 "$level $corner: leakage '$leakage' W from the layout"
}
set leakage_text [format %.1f [expr {$leakage / $watts}]]

# Edit the model: generator comment, voltage map after nom_voltage, area, leakage and supply pins at the head of the cell, and
# the supplies of every pin and bus
set supply_pin [format {^\s*pin\("(%s|%s)"\)\s*\{} $power $ground]
set edited {}
set in_cell 0
set skip 0
set dropped 0
foreach line $lines {
  if {$skip > 0} {
    incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  # Drop the signal pins that write_timing_model makes of the supply pins, which the pg_pin groups replace
  if {$in_cell && [regexp $supply_pin $line]} {
    set skip 1
    incr dropped
    continue
  }
  if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
    lappend edited "${indent}comment : \"written by flow/scripts/abstract.tcl, model_arcs.tcl and view_supply.tcl\";"
    continue
  }
  if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
    lappend edited $line "${indent}voltage_map ($power, $voltage);" "${indent}voltage_map ($ground, 0.0);"
    continue
  }
  if {[regexp {^\s*cell\s*\(} $line]} {
    set in_cell 1
  }
  # Write the area with its semicolon, which write_timing_model leaves out
  if {$in_cell && [regexp {^(\s*)area\s*:} $line -> indent]} {
    lappend edited [format "%sarea : %.3f;" $indent $footprint]
    continue
  }
  if {$in_cell && [regexp {^(\s*)is_macro_cell\s*:} $line -> indent]} {
    lappend edited $line "${indent}cell_leakage_power : $leakage_text;" \
      "${indent}pg_pin ($power) \{" "${indent}  voltage_name : $power;" "${indent}  pg_type : primary_power;" "${indent}\}" \
      "${indent}pg_pin ($ground) \{" "${indent}  voltage_name : $ground;" "${indent}  pg_type : primary_ground;" "${indent}\}"
    continue
  }
  lappend edited $line
  if {$in_cell && [regexp {^(\s*)direction\s*:} $line -> indent]} {
    lappend edited "${indent}related_power_pin : $power;" "${indent}related_ground_pin : $ground;"
  }
}

# Count what was written before the model is replaced
set counts [dict create]
foreach {name pattern} {maps {^\s*voltage_map } areas {^\s*area : } leakages {^\s*cell_leakage_power } \
    supplies {^\s*pg_pin } powers {^\s*related_power_pin } grounds {^\s*related_ground_pin } directions {^\s*direction : }} {
  dict set counts $name [llength [lsearch -all -regexp $edited $pattern]]
}
if {$dropped != 2 || [dict get $counts maps] != 2 || [dict get $counts areas] != 1 || [dict get $counts leakages] != 1
    || [dict get $counts supplies] != 2 || [dict get $counts powers] != [dict get $counts directions]
    || [dict get $counts grounds] != [dict get $counts directions]} {
  utl::error FLW 43 "$model: the supply edit wrote $counts"
}
set channel [open $model w]
puts -nonewline $channel [join $edited "\n"]
close $channel
puts [format "view_supply: %s area %.3f um2 (die outline), leakage %s %s%s (%.6e W), supplies %s and %s on %d pin and bus groups" \
  $model $footprint $leakage_text $multiple $prefix $leakage $power $ground [dict get $counts directions]]
