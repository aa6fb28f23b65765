# Scan chains of a routed level

# Usage: TKX_SCAN_ODB=build/tkx_top/6_final.odb openroad -no_init -exit -threads 2 scripts/scan_census.tcl
# Follows each chain from its scan_in port through the flops' SCD pins to its scan_out port, passing buffers,
# delay cells and partitions, and counts the level's own flops, those enabled by scan_en and those on a chain.
read_db $::env(TKX_SCAN_ODB)
set block [ord::get_db_block]
set faults 0

proc fail {text} {
  global faults
  incr faults
  puts "scan_census: FAIL $text"
}

# Flops of the level: sequential masters with a clock pin, clock gates aside
set flops {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match *lgcp* [$master getName]]} {
    incr gates
    continue
  }
  lappend flops $inst
}
# Port that a net comes from, through buffers, delay cells and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Flops whose shift enable comes from scan_en
set enabled 0
foreach inst $flops {
  set sce [$inst findITerm SCE]
  if {$sce ne "NULL" && [$sce getNet] ne "NULL" && [clock_source [$sce getNet]] eq "scan_en"} {
    incr enabled
  }
}

# Next step of a chain from a net: a flop's SCD pin, a partition's scan_in pin, or a cell that passes it on
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        set found [chain_step [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Net driven by a cell that passes the chain on, or the net itself when it reaches a scan_out port
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

# Ports in bit order
proc ports_in_order {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      lappend names [list $index [$bterm getName]]
    }
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Follow every chain
set chained [dict create]
foreach scan_in [ports_in_order scan_in] scan_out [ports_in_order scan_out] {
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set domains [dict create]
  set blocks {}
  while {![reaches_port $net $scan_out]} {
    set step [chain_step $net]
    if {$step eq ""} {
      fail "$scan_in stops after $length flops"
      break
    }
    lassign $step kind object
    if {$kind eq "flop"} {
      if {[dict exists $chained [$object getName]]} {
        fail "$scan_in meets [$object getName] a second time"
        break
      }
      dict set chained [$object getName] 1
      incr length
      dict incr domains [clock_source [[$object findITerm CLK] getNet]]
      set net [[$object findITerm Q] getNet]
    } else {
      set inst [$object getInst]
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      lappend blocks "[$inst getName]/[[$object getMTerm] getName]"
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
  set through [expr {[llength $blocks] > 0 ? " through [join $blocks {, }]" : ""}]
  puts [format "scan_census: %s to %s, %d own flops%s, clocks %s" $scan_in $scan_out $length $through $domains]
  if {[dict size $domains] > 1} {
    fail "$scan_in mixes clocks $domains"
  }
}

puts [format "scan_census: %s has %d flops, %d with scan_en on SCE, %d on chains (%.1f%%), %d clock gates" \
  [$block getName] [llength $flops] $enabled [dict size $chained] \
  [expr {100.0 * [dict size $chained] / max(1, [llength $flops])}] $gates]
if {[dict size $chained] != [llength $flops]} {
  fail "[expr {[llength $flops] - [dict size $chained]}] flops are on no chain"
}
if {$enabled != [llength $flops]} {
  fail "[expr {[llength $flops] - $enabled}] flops take their shift enable from elsewhere"
}
if {$faults > 0} {
  puts "scan_census: $faults fault(s)"
  exit 1
}
puts "scan_census: done"
