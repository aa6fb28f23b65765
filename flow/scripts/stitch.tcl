# Scan stitching

# Scan flops of the level, found by their scan pins
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Centre of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops east along the lower half of their band and back west along the upper half
proc serpentine {flops} {
  set by_height [lsort -integer -index 2 [lmap inst $flops {concat [list $inst] [inst_center $inst]}]]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -integer -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set homeward [lsort -integer -decreasing -index 1 [lrange $by_height $half end]]
  return [lmap entry [concat $outward $homeward] {lindex $entry 0}]
}

# Order flops west to east in columns of a given width, up one column and down the next
proc meander {flops width} {
  set step [ord::microns_to_dbu $width]
  set columns [dict create]
  foreach inst $flops {
    lassign [inst_center $inst] x y
    dict lappend columns [expr {$x / $step}] [list $inst $y]
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap entry $sorted {lindex $entry 0}]
    set upward [expr {!$upward}]
  }
  return $order
}

# Chain the flops from one scan input port to one scan output port, enabled by scan_en
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set source [[$block findBTerm $scan_in] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $source
    set output [$inst findITerm Q]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $source
    }
  }

  # Drive the scan output from the last flop, in place of the RTL's tie cell
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }

  # Drive the port through a buffer beside it, so that no flop drives a port directly
  set tag [string map {[ _ ] _} $scan_out]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${tag}_buffer]
  [$buffer findITerm A] connect $source
  set port_net [odb::dbNet_create $block ${tag}_port]
  [$buffer findITerm X] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2000)}] \
    [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 4000)}]
  $buffer setPlacementStatus PLACED
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
