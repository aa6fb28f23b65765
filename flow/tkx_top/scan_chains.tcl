# tkx_top scan chains

# Chain the top's own flops by clock: clk on chain 16, hclk on chain 17. The partitions bring their own chains.
set scan_inputs [ports_in_order scan_in*]
set scan_outputs [ports_in_order scan_out*]
set domains [dict create clk {} hclk {}]
foreach inst [scan_flops] {
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 50 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_property $clocks name] $inst
}

# Run the core chain from the west edge to the east edge and the fabric chain east and back under the
# north edge, and never end either on a synchronizer's first stage, a tkx_sync's stage1 or a reset
# synchronizer's stages[0] (top_signoff_16 failed crossings on u_fabric_reset_sync.stages[0] at scan_out[17])
foreach clock {clk hclk} chain {16 17} {
  if {$clock eq "clk"} {
    set flops [meander [dict get $domains $clock] 100.0]
  } else {
    set flops [serpentine [dict get $domains $clock]]
  }
  if {[regexp {stage1|stages\\?\[0\\?\]} [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }
  stitch_chain $flops [lindex $scan_inputs $chain] [lindex $scan_outputs $chain]
  lappend chain_lengths [llength $flops]
}
