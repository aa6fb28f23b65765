# Tree stage's view of the column selects' branch

# Load the tree stage's database with the flow's placement estimate
source flow/scripts/load.tcl
load_stage $build_dir/cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Compare the branch with the registers' mean, as the macro advance in flow/scripts/cts.tcl does
set total 0.0
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
puts [format "walk: registers' mean %.3f ns over %d" [expr {$total / $count}] $count]
foreach name {clkbuf_leaf_2_clk_regs/X clkbuf_leaf_3_clk_regs/X wire25069/X clkbuf_5_0_0_clk_regs/X clkbuf_3_0_1_clk_regs/X} {
  puts [format "walk: %-28s %.3f ns" $name [get_property [sta::find_pin $name] arrival_max_rise]]
}
foreach name {{u_tile_store/m_column[0]$_DFFE_PN0P_/CLK} {u_tile_store/n_column[0]$_DFFE_PN1P_/CLK}
              {u_tile_store/tile_valid[11]$_DFFE_PN0P_/CLK}} {
  puts [format "walk: %-44s %.3f ns" $name [get_property [sta::find_pin $name] arrival_max_rise]]
}

# Count the loads of the branch's nets
foreach net {net25069 clknet_leaf_3_clk_regs clknet_leaf_2_clk_regs} {
  puts "walk: $net [expr {[llength [[[ord::get_db_block] findNet $net] getITerms]] - 1}] loads"
}
