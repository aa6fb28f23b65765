# Outline and channel targets of the top

# Usage: openroad -no_init -exit flow/scripts/check_outline.tcl with TKX_CHECK_ODB set;
# TKX_SPOIL=1 first moves the die's east edge and one partition, for the check's own test
read_db $::env(TKX_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "check_outline: FAIL $text"
}

proc pass {text} {
  puts "check_outline: pass $text"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Find the partitions, south to north
set partitions [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tkx_part"} continue
  list [um [[$inst getBBox] yMin]] $inst
}]]
set partitions [lmap entry $partitions {lindex $entry 1}]
if {[llength $partitions] != 4} {
  fail "expected 4 partitions, found [llength $partitions]"
}

# Spoil a copy in memory
if {[info exists ::env(TKX_SPOIL)] && $::env(TKX_SPOIL)} {
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [ord::microns_to_dbu 100]}] [$die yMax]]
  set inst [lindex $partitions 1]
  [lindex $partitions 1] setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation $x [expr {$y - [ord::microns_to_dbu 10]}]
  puts "check_outline: spoiled the die width and the second partition's place"
}

# Outline: 3 wide to 2 tall, to one site
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - 1.5 * $height) > 0.48} {
  fail [format "die %.2f x %.2f um is %.4f to 1, not 3 to 2" $width $height [expr {$width / $height}]]
} else {
  pass [format "die %.2f x %.2f um, %.4f to 1" $width $height [expr {$width / $height}]]
}

# Channels between neighbouring partitions: 40 um at most
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {$gap > 40.0 || $gap < 0.0} {
    fail [format "channel between %s and %s is %.2f um" [$lower getName] [$upper getName] $gap]
  } else {
    pass [format "channel between %s and %s is %.2f um" [$lower getName] [$upper getName] $gap]
  }
}

if {$failures > 0} {
  puts "check_outline: $failures failure(s)"
  exit 1
}
puts "check_outline: all targets met"
