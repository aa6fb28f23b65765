# View supply check sessions

set mode $::env(VIEW_SUPPLY_MODE)
set result_file $::env(VIEW_SUPPLY_RESULT)
file delete $result_file

# Total the leakage of the final layout at one corner, with the func constants that the flow's view session sets
if {$mode eq "layout"} {
  foreach lib $::env(VIEW_SUPPLY_LIBS) {
    read_liberty $lib
  }
  read_db $::env(VIEW_SUPPLY_ODB)
  foreach port {test_mode scan_en} {
    set_case_analysis 0 [get_ports $port]
  }
  utl::teeStringBegin
  report_power -digits 6
  set report [utl::teeStringEnd]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
    puts "view_supply: no Total line in the power report"
    exit 1
  }
  set channel [open $result_file w]
  puts $channel "leakage_w $leakage"
  close $channel
  exit 0
}

# Read one view and list the cell's supply ports as the reader sees them
if {$mode eq "read"} {
  read_liberty $::env(VIEW_SUPPLY_VIEW)
  set cell [sta::find_liberty_cell $::env(VIEW_SUPPLY_CELL)]
  if {$cell eq "NULL"} {
    puts "view_supply: no cell $::env(VIEW_SUPPLY_CELL) read"
    exit 1
  }
  set channel [open $result_file w]
  foreach name $::env(VIEW_SUPPLY_NAMES) {
    set port [$cell find_liberty_port $name]
    if {$port eq "NULL"} {
      puts $channel "port $name none"
    } else {
      puts $channel "port $name [sta::liberty_port_direction $port]"
    }
  }
  close $channel
  exit 0
}

puts "view_supply: unknown mode '$mode'"
exit 1
