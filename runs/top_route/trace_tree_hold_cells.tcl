# Trace of two hold delay cells that the top's tree stage puts on the read path into u_registers/read_data[30].
# Read-only: loads build/tkx_top/cts.odb as the tree stage left it, with the stage's placement estimate at
# sign-off's capacitance scale and the scan inputs free (as its hold repair ran), and reports the worst hold
# path through each cell at the fast and slow corners, and the worst setup path through them at slow.
# Run from the checkout: TKX_LEVEL=tkx_top openroad -threads 4 -no_init -exit runs/top_route/trace_tree_hold_cells.tcl
source flow/scripts/load.tcl
load_stage build/tkx_top/cts.odb
set_propagated_clock [all_clocks]
scale_wire_estimates
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
foreach cell {hold8414 hold8415} {
  foreach corner {fast slow} {
    puts "trace: hold through u_registers/$cell at $corner"
    report_checks -path_delay min -through [get_pins u_registers/$cell/X] -corner $corner -fields {fanout}
  }
  puts "trace: setup through u_registers/$cell at slow"
  report_checks -path_delay max -through [get_pins u_registers/$cell/X] -corner slow -format end
}
