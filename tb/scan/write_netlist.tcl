# Netlist of a stage database

# Read the level's libraries first, so that bus pins of macros are written as buses
if {[info exists ::env(TKX_VARS)] && [file exists $::env(TKX_VARS)]} {
  source $::env(TKX_VARS)
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}
read_db $::env(TKX_ODB)
write_verilog -remove_cells {} $::env(TKX_NETLIST)
puts "write_netlist: wrote $::env(TKX_NETLIST)"
