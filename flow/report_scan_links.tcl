# Scan links against the clock tree

set layout_dir $::env(LAYOUT_DIR)
set out [open $::env(OUT) w]
read_db $layout_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the cell output that drives a net
proc driver_iterm {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# follow a pin back through buffers and inverters to the flop, latch or port that drives it
proc scan_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq ""} {
      return [list port {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {[string match DLL* $master]} {
      return [list latch $inst]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return [list other $inst]
    }
  }
  return [list other {}]
}

# find the clock gate above a clock pin, or the clock port
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm [$iterm getNet]]
    if {$driver eq ""} {
      return [[[$iterm getNet] getBTerms] getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# distance between two cells' clock pins, in um
proc distance {first second} {
  global dbu
  lassign [[$first findITerm CLK] getAvgXY] found x0 y0
  lassign [[$second findITerm CLK] getAvgXY] found x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# classify every link into a scan input
set links 0
set through_latch 0
set other_gate 0
set other_leaf 0
set length 0.0
set flops 0
set spares 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }

  # leave out spare flops, whose scan input is tied in their group
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr flops
  lassign [scan_source $scan_in] kind source
  if {$kind eq "port"} {
    continue
  }
  if {$kind eq "latch"} {
    incr through_latch
    lassign [scan_source [$source findITerm D]] kind source
  }
  if {$kind ne "flop"} {
    error "report_scan_links: [$inst getName] has a scan input from $kind [expr {$source eq {} ? {} : [$source getName]}]"
  }
  incr links
  set length [expr {$length + [distance $source $inst]}]
  if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    incr other_leaf
  }
  if {[clock_gate [$source findITerm CLK]] ne [clock_gate [$inst findITerm CLK]]} {
    incr other_gate
  }
}

# write the counts
puts $out "Scan links of $layout_dir/$::env(STAGE).odb"
puts $out [format "scan flops:                          %6d" $flops]
puts $out [format "spare flops out of the chains:       %6d" $spares]
puts $out [format "links between flops:                 %6d" $links]
puts $out [format "links through a lockup latch:        %6d" $through_latch]
puts $out [format "links between different clock gates: %6d" $other_gate]
puts $out [format "links between different leaf nets:   %6d" $other_leaf]
puts $out [format "chain length, clock pin to clock pin: %.0f um" $length]
close $out
puts "reports: $links scan links, $other_gate between different clock gates, $other_leaf between different leaf nets, [format %.0f $length] um"
