# tkx_part scan chains

# Cut the flops into bands of equal count from south to north, one chain each.
# Each chain meanders from its input on the west edge to its output on the east edge.
set scan_inputs [ports_in_order scan_in*]
set scan_outputs [ports_in_order scan_out*]
set remaining [lmap entry [lsort -integer -index 2 [lmap inst [scan_flops] {concat [list $inst] [inst_center $inst]}]] {
  lindex $entry 0
}]
set length [expr {int(ceil(double([llength $remaining]) / [llength $scan_inputs]))}]
foreach scan_in $scan_inputs scan_out $scan_outputs {
  set band [lrange $remaining 0 [expr {$length - 1}]]
  set remaining [lrange $remaining $length end]
  stitch_chain [meander $band 40.0] $scan_in $scan_out
  lappend chain_lengths [llength $band]
}
