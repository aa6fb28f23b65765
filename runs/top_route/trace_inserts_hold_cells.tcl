# Trace of the hold cells on the path into u_registers/inserts_q[126], or into the register TKX_REGISTER names
# Read-only: loads build/tkx_top/cts.odb as the tree stage left it, with the stage's placement estimate at
# sign-off's capacitance scale and the scan inputs free (as its hold repair ran).
# Run from the checkout: TKX_LEVEL=tkx_top openroad -threads 4 -no_init -exit runs/top_route/trace_inserts_hold_cells.tcl
source flow/scripts/load.tcl
load_stage build/tkx_top/cts.odb
set_propagated_clock [all_clocks]
scale_wire_estimates
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Worst setup path into each endpoint, and the hold cells on it
set register {u_registers/inserts_q\[126\]$_DFF_PN0_}
if {[info exists ::env(TKX_REGISTER)]} {
  set register $::env(TKX_REGISTER)
}
set endpoint [get_pins $register/D]
sta::redirect_string_begin
report_checks -path_delay max -to $endpoint -scenes slow -format full_clock_expanded -fields {fanout} -digits 3
set report [sta::redirect_string_end]
puts $report
puts [format "trace: setup into %s at slow: %.3f ns" [get_full_name $endpoint] [get_property $endpoint slack_max]]
set cells [lsort -unique [regexp -all -inline {(?:[\w/]+/)?hold\d+(?=/X)} $report]]
puts "trace: hold cells on it: $cells"

# Worst hold path through each, at both corners, with the launch and capture clocks
foreach cell $cells {
  foreach corner {fast slow} {
    puts "trace: hold through $cell at $corner"
    report_checks -path_delay min -through [sta::find_pin $cell/X] -scenes $corner -format full_clock_expanded -digits 3
  }
}

# Worst hold path and setup slack through each load of the last cell
set last [lindex $cells 0]
foreach iterm [[[[[ord::get_db_block] findInst $last] findITerm X] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  foreach path [find_timing_paths -through $pin -path_delay min -scenes fast] {
    puts [format "trace: load %s of %s, hold %.3f ns at fast to %s, setup %.3f ns" $name $last \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]] [get_property $pin slack_max]]
  }
}
