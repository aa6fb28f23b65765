# Pin map of a routed level

# Usage: TKX_PIN_ODB=build/tkx_top/6_final.odb openroad -no_init -exit -threads 2 scripts/pin_map.tcl
# Prints the signal pins of each edge in runs of one bus, south to north and west to east, then the supply
# pins and the grid's straps by layer. Positions are in um from the die's south-west corner.
read_db $::env(TKX_PIN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
puts [format "pin_map: %s, die %.2f x %.2f um, %d ports" [$block getName] $die_width $die_height \
  [llength [$block getBTerms]]]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Core, and the macros and hardened blocks with their places
set core [$block getCoreArea]
puts [format "core %.2f to %.2f by %.2f to %.2f um" [um [$core xMin]] [um [$core xMax]] [um [$core yMin]] [um [$core yMax]]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "macro %s %s %s x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# Sort each signal pin onto its nearest edge
set edges [dict create west {} east {} south {} north {}]
set shapes [dict create]
set faults 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    puts "pin_map: FAIL [$bterm getName] has [llength $pins] pins"
    incr faults
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  set distances [list [list west $x $y] [list east [expr {$die_width - $x}] $y] \
    [list south $y $x] [list north [expr {$die_height - $y}] $x]]
  lassign [lindex [lsort -real -index 1 $distances] 0] edge distance position
  if {$distance > 1.0} {
    puts "pin_map: FAIL [$bterm getName] lies $distance um inside the die"
    incr faults
  }
  dict lappend edges $edge [list $position [$bterm getName] $layer [string tolower [$bterm getIoType]]]
  dict set shapes $edge [format "%.2f x %.2f um" [um [$box getDX]] [um [$box getDY]]]
}

# Split a port name into its bus and bit
proc bus_of {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name ""]
}

# Print runs of pins that continue one bus in steps of one bit
foreach edge {west east south north} {
  set pins [lsort -real -index 0 [dict get $edges $edge]]
  puts ""
  puts "== $edge edge, [llength $pins] pins"
  if {[dict exists $shapes $edge]} {
    puts "pin shape [dict get $shapes $edge]"
  }
  puts [format "%-28s %-4s %5s %-9s %10s %10s %8s" run dir pins layer first last step]
  set runs {}
  foreach pin $pins {
    lassign $pin position name layer direction
    lassign [bus_of $name] bus bit
    set last [lindex $runs end]
    if {$last ne "" && $bit ne "" && [dict get $last bus] eq $bus && [dict get $last layer] eq $layer &&
        [dict get $last high] ne "" && abs($bit - [dict get $last high]) == 1 &&
        ([dict get $last count] == 1 || ($bit - [dict get $last high] == [dict get $last sense] &&
        $position - [dict get $last end] < 3.0 * ([dict get $last end] - [dict get $last start]) / ([dict get $last count] - 1)))} {
      dict set last sense [expr {$bit - [dict get $last high]}]
      dict set last high $bit
      dict incr last count
      dict set last end $position
      lset runs end $last
    } else {
      lappend runs [dict create bus $bus low $bit high $bit sense 0 count 1 layer $layer direction $direction \
        start $position end $position]
    }
  }
  foreach run $runs {
    set label [dict get $run bus]
    if {[dict get $run low] ne ""} {
      set label [format "%s\[%s:%s\]" $label [dict get $run low] [dict get $run high]]
      if {[dict get $run count] == 1} {
        set label [format "%s\[%s\]" [dict get $run bus] [dict get $run low]]
      }
    }
    set step ""
    if {[dict get $run count] > 1} {
      set step [format %.2f [expr {([dict get $run end] - [dict get $run start]) / ([dict get $run count] - 1)}]]
    }
    puts [format "%-28s %-4s %5d %-9s %10.2f %10.2f %8s" $label [string range [dict get $run direction] 0 2] \
      [dict get $run count] [dict get $run layer] [dict get $run start] [dict get $run end] $step]
  }
}

# Supply pins by layer
puts ""
puts "== supply pins"
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "pin_map: FAIL no supply port $name"
    incr faults
    continue
  }
  set layers [dict create]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict lappend layers [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  dict for {layer boxes} $layers {
    puts [format "%s on %s: %d shapes" $name $layer [llength $boxes]]
  }
}

# Straps of the grid by layer and net: direction, width, count, pitch and span
puts ""
puts "== straps"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set straps [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set dx [um [$box getDX]]
      set dy [um [$box getDY]]
      if {max($dx, $dy) < 10.0} continue
      if {$dx > $dy} {
        dict lappend straps "$layer horizontal" [list [um [$box yMin]] $dy [um [$box xMin]] [um [$box xMax]]]
      } else {
        dict lappend straps "$layer vertical" [list [um [$box xMin]] $dx [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
  dict for {key shapes} $straps {
    if {[string match Metal1* $key]} {
      puts [format "%s %s: %d rails" $name $key [llength $shapes]]
      continue
    }
    set widths [lsort -unique -real [lmap shape $shapes {lindex $shape 1}]]
    set offsets [lsort -unique -real [lmap shape $shapes {lindex $shape 0}]]
    set steps [lsort -unique -real [lmap a [lrange $offsets 0 end-1] b [lrange $offsets 1 end] {format %.2f [expr {$b - $a}]}]]
    set low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    puts [format "%s %s: %d shapes at %d offsets, widths %s um, offsets %.2f to %.2f um, steps %s um, span %.2f to %.2f um" \
      $name $key [llength $shapes] [llength $offsets] [join $widths {, }] [lindex $offsets 0] [lindex $offsets end] \
      [join [lrange $steps 0 5] {, }] $low $high]
  }
}

# Fill and decap cells in the rows, and the area that rows cover
puts ""
puts "== fill"
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    dict incr kinds $master
  }
}
dict for {master count} $kinds {
  puts "$master: $count"
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "rows: %d, %.0f um2, %.1f%% of the die" [llength [$block getRows]] $row_area \
  [expr {100.0 * $row_area / max(1e-6, $die_width * $die_height)}]]

if {$faults > 0} {
  puts "pin_map: $faults fault(s)"
  exit 1
}
puts "pin_map: done"
