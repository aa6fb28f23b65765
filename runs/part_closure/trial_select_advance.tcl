# Tree stage with the column selects advanced

# Add the advance right after the level's clock settings are read, leaving the flow's files as they are
rename source source_file
proc source {file args} {
  uplevel 1 [list source_file $file {*}$args]
  if {$file eq "flow/tkx_part/clock.tcl"} {
    uplevel 1 {
      dict set advance_by_instance {u_tile_store/m_column*} 0.0
      dict set advance_by_instance {u_tile_store/n_column*} 0.0
      puts "trial: advance_by_instance $advance_by_instance"
    }
  }
}
source flow/scripts/cts.tcl
