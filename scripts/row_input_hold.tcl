# Hold at the partitions' row inputs

set corner $::env(ROW_HOLD_CORNER)
set side $::env(ROW_HOLD_SIDE)
source scripts/sta_capture.tcl

proc say {message} {
  puts "row_hold: $::side $::corner: $message"
  flush stdout
}

proc run {} {
  # Read the libraries and netlists
  foreach file $::env(ROW_HOLD_LIBERTY) {
    read_liberty $file
  }
  foreach file $::env(ROW_HOLD_NETLISTS) {
    read_verilog $file
  }
  set printed [captured {set linked [link_design tkx_top]}]
  if {!$linked || [llength [warnings_in $printed]]} {
    error "link_design tkx_top failed:\n[join [lrange [warnings_in $printed] 0 9] \n]"
  }

  # Read the parasitics, the top's first, then each partition's at its instance
  set prefix [expr {[info exists ::env(ROW_HOLD_SPEF_PREFIX)] ? $::env(ROW_HOLD_SPEF_PREFIX) : "6_final"}]
  read_parasitics build/tkx_top/${prefix}_$::corner.spef
  if {$::side eq "flat"} {
    foreach instance {u_part0 u_part1 u_part2 u_part3} {
      read_parasitics build/tkx_part/${prefix}_$::corner.spef -path $instance
    }
  }
  say "read the extraction"

  # Read the functional constraints on the routed tree
  set ::clock_tree_built 1
  read_sdc constraints/tkx_top.func.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation

  # Report the worst hold path through each row input bus
  set stream [open $::env(ROW_HOLD_RESULT) w]
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    foreach row {north_row_in south_row_in} {
      set pins [get_pins -quiet $part/$row*]
      if {[llength $pins] == 0} {
        error "no pins $part/$row*"
      }
      set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $stream "$part/$row none"
        continue
      }
      set path [lindex $paths 0]
      puts $stream [format "%s %.4f %s %s" $part/$row [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $stream "done"
  close $stream
  say "wrote $::env(ROW_HOLD_RESULT)"
}

if {[catch run message]} {
  puts "row_hold: $side $corner: ERROR: $message"
  exit 1
}
exit 0
