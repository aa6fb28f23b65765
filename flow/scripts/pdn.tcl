# Power grid

source flow/scripts/load.tcl
load_stage $build_dir/scan.odb
set block [ord::get_db_block]
set report $report_dir/pdn.rpt
file delete $report

# Connect every supply pin, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$level/pdn.tcl
pdngen

# Check that no supply pin is left open
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  utl::error FLW 20 "[llength $open_pins] supply pin(s) on no net, first [lrange $open_pins 0 4]"
}

# Check that each supply net is one connected grid. Standard cells are not legal yet, so only macros count.
report_section $report "Power grid" {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.err]} {
      utl::error FLW 21 "$net has unconnected shapes or pins, see $report_dir/pdn_$net.err"
    }
  }
}

write_db $build_dir/pdn.odb
puts "pdn: wrote $build_dir/pdn.odb"
