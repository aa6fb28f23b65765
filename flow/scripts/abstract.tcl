# Block abstract

source flow/scripts/load.tcl
set corner $::env(TKX_CORNER)

# Load one corner only. With several loaded, every view took the slow corner's clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
# Take the final database, or with TKX_ABSTRACT_STAGE=cts an early view from the clock tree, for trial runs of the top
set stage [expr {[info exists ::env(TKX_ABSTRACT_STAGE)] ? $::env(TKX_ABSTRACT_STAGE) : "final"}]
if {$stage eq "cts"} {
  read_db $build_dir/cts.odb
} else {
  read_db $build_dir/6_final.odb
}

# Leave the drivers out, because write_timing_model counts the clock port's driver into every arc, and the
# output loads, which it counts into the base of each output table that the top's load then adds to again
proc set_driving_cell {args} {}
proc set_load {args} {}
set ::clock_tree_built 1
read_flow_sdc
if {$stage eq "cts"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  # Take the corner's own extraction, as sign-off scales it
  read_spef $build_dir/[expr {[info exists ::env(TKX_SPEF_PREFIX)] ? $::env(TKX_SPEF_PREFIX) : "6_final"}][dict get {slow _slow.spef typ .spef fast _fast.spef} $corner]
  # Read the SDC again on the extracted wires, since its port budgets count from the register whose clock
  # arrival is nearest the mean there, as sign-off's do (flow/scripts/final.tcl)
  read_flow_sdc
}

# Write the timing view, and the LEF with the slow session
file mkdir $build_dir/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/abstract/${level}_$corner.lib
puts "abstract: wrote $build_dir/abstract/${level}_$corner.lib"
# Record the registers' mean clock insertion from the clock pin, which the top's tree allows for
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set insertion [expr {$total / $count}]
set file [open $build_dir/abstract/${level}_${corner}_insertion.tcl w]
puts $file [format "set part_insertion_ns %.3f" $insertion]
close $file
puts [format "abstract: registers' mean clock insertion %.3f ns" $insertion]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
  puts "abstract: wrote $build_dir/abstract/$level.lef"

  # Read the cells' gate and diffusion areas from the platform's LEF
  set areas [dict create]
  foreach lef $::env(SC_LEF) {
    set master ""
    set pin ""
    foreach line [split [read [set channel [open $lef]]] "\n"] {
      if {[regexp {^MACRO (\S+)} $line -> master]} continue
      if {[regexp {^\s+PIN (\S+)} $line -> pin]} continue
      if {[regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
        dict set areas $master/$pin/$kind [expr {[dict exists $areas $master/$pin/$kind] ? [dict get $areas $master/$pin/$kind] + $area : $area}]
      }
    }
    close $channel
  }

  # Give each signal pin of the abstract the gate area behind it, or the diffusion area of its driver, so
  # that the top's router judges and repairs the antennas of nets that cross the edge
  set pin_areas [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
    set total 0.0
    foreach iterm [$net getITerms] {
      if {($kind eq "GATE") != [$iterm isInputSignal]} continue
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
      if {[dict exists $areas $key]} {
        set total [expr {$total + [dict get $areas $key]}]
      }
    }
    if {$total > 0.0} {
      dict set pin_areas [$bterm getName] [format "ANTENNA%sAREA %.4f ;" $kind $total]
    }
  }
  set channel [open $build_dir/abstract/$level.lef]
  set text [read $channel]
  close $channel
  set lines {}
  set pin ""
  foreach line [split $text "\n"] {
    lappend lines $line
    regexp {^\s+PIN (\S+)} $line -> pin
    if {[regexp {^\s+DIRECTION } $line] && [dict exists $pin_areas $pin]} {
      lappend lines "    [dict get $pin_areas $pin]"
    }
  }
  set channel [open $build_dir/abstract/$level.lef w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
  puts "abstract: antenna areas on [dict size $pin_areas] pins of $build_dir/abstract/$level.lef"
}
