# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# find what drives a net, an input port or a cell's output
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# find the port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell"} {
      return {}
    }
    set inst [$source getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# find the flops within a few gates before a pin
proc source_flops {iterm levels} {
  set found {}
  set pins [list $iterm]
  for {set level 0} {$level <= $levels && [llength $pins] > 0} {incr level} {
    set next {}
    foreach pin $pins {
      lassign [driver_of [$pin getNet]] kind source
      if {$kind ne "cell"} {
        continue
      }
      set inst [$source getInst]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set pins $next
  }
  return $found
}

# get the net on a pin, made if there is none
proc net_of {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# collect the scan flops with their clocks
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {core_clk fab_clk}} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict set clock_of $inst $root
  lappend flops $inst
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# mark the first stages of synchronizers
# The synchronizer wrappers name their first stage stage[0]. Any flop with a
# flop of the other clock within three gates before it counts too, which
# also covers the read registers of the FIFOs.
set first_stage [dict create]
foreach inst $flops {
  if {[regexp $first_stage_pattern [$inst getName]]} {
    dict set first_stage $inst 1
    continue
  }
  foreach source [source_flops [$inst findITerm D] 3] {
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
      dict set first_stage $inst 1
      break
    }
  }
}
puts "scan_stitch: [dict size $first_stage] flops that no chain may end on"

# find the clock gate nearest a flop's clock pin, or the clock port
# Before the tree is built a flop's clock net is its gate's output, or the
# port's net for a flop without a gate.
proc clock_gate {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell"} {
      return {}
    }
    set inst [$source getInst]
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

# group the flops by clock and clock gate
# Two flops behind one gate share their clock path down to the gate and
# most often down to the leaf, so a link between them sees little of the
# early and late spread of the tree, and needs less hold padding.
set groups [dict create]
foreach inst $flops {
  set gate [clock_gate [$inst findITerm CLK]]
  if {$gate eq {}} {
    error "scan_stitch: no clock gate or port found for [$inst getName]"
  }
  dict lappend groups [list [dict get $clock_of $inst] $gate] $inst
}
puts "scan_stitch: [dict size $groups] groups of flops by clock gate"

# order the groups by clock, fabric first, then up and down columns of the core
# Each chain is a run of this order, so a chain changes clock at most once.
set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / (2 * $scan_chains)}]
set keyed {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $members]}]
  set centre_y [expr {$sum_y / [llength $members]}]
  set column [expr {int(($centre_x - [$core xMin]) / $column_width)}]
  set row [expr {$column % 2 ? -$centre_y : $centre_y}]
  set rank [expr {[lindex $key 0] eq "fab_clk" ? 0 : 1}]
  lappend keyed [list $rank $column $row $key]
}
set group_order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
  lindex $item 3
}]

# walk each group from the flop nearest the last one, always to the nearest left
# This keeps the links of a group short, and flops that sit together
# usually hang on one leaf of the tree.
set ordered {}
set last_x [$core xMin]
set last_y [$core yMin]
foreach key $group_order {
  set left {}
  foreach inst [dict get $groups $key] {
    lassign [$inst getLocation] x y
    lappend left [list $x $y $inst]
  }
  while {[llength $left]} {
    set best 0
    set best_distance {}
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $last_x) + abs([lindex $item 1] - $last_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] last_x last_y inst
    lappend ordered $inst
    set left [lreplace $left $best $best]
  }
}

# cut into chains balanced within one flop
set chains {}
set base [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # end no chain on a synchronizer's first stage
  set last [expr {$length - 1}]
  if {[dict exists $first_stage [lindex $members $last]]} {
    set clock [dict get $clock_of [lindex $members $last]]
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {![dict exists $first_stage $candidate] && [dict get $clock_of $candidate] eq $clock} {
        set members [concat [lreplace $members $index $index] [list $candidate]]
        break
      }
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain can only end on a synchronizer's first stage"
    }
  }
  lappend chains $members
}

# end every chain on a core_clk flop
# A chain's scan output is timed on core_clk, so a chain that ends on a
# fabric flop would carry a fab_clk signal to a core_clk port in the
# functional mode. Such a chain takes the nearest core flop of another chain
# as its last, and gives that chain its last fabric flop at the place where
# the chain passes from fab_clk to core_clk. Lengths stay as they were, and
# each chain still changes clock at most once, from fabric to core.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set fabric_last [lindex $members end]
  if {[dict get $clock_of $fabric_last] ne "fab_clk"} {
    continue
  }
  lassign [$fabric_last getLocation] x0 y0
  set best {}
  set best_distance {}
  for {set other 0} {$other < $scan_chains} {incr other} {
    if {$other == $chain} {
      continue
    }
    set others [lindex $chains $other]
    set last_index [expr {[llength $others] - 1}]
    for {set index 0} {$index < $last_index} {incr index} {
      set inst [lindex $others $index]
      if {[dict get $clock_of $inst] ne "core_clk" || [dict exists $first_stage $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    error "scan_stitch: no core_clk flop to end chain $chain on"
  }
  lassign $best other index
  set others [lindex $chains $other]
  set core_flop [lindex $others $index]
  set others [lreplace $others $index $index]
  set boundary 0
  while {$boundary < [llength $others] && [dict get $clock_of [lindex $others $boundary]] eq "fab_clk"} {
    incr boundary
  }
  set others [linsert $others $boundary $fabric_last]
  set members [lreplace $members end end $core_flop]
  lset chains $chain $members
  lset chains $other $others
  puts "scan_stitch: chain $chain ends on [$core_flop getName] from chain $other, which takes [$fabric_last getName]"
}

# tie every scan enable to the port
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $flops {
  set pin [$inst findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $scan_enable
}

# drive a scan output from a chain's last net
# The port's buffer is kept where there is one. The constant that drove it
# is removed once nothing reads it.
proc drive_port {name net} {
  global block
  set bterm [$block findBTerm $name]
  set old_net [$bterm getNet]
  lassign [driver_of $old_net] kind source
  if {$kind eq "cell" && [string match BUF* [[[$source getInst] getMaster] getName]] \
      && [llength [$old_net getITerms]] == 1} {
    set input [[$source getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set ties [lmap iterm [$old_net getITerms] {
      expr {[string match TIE* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
    }]
    if {$loads == 0 && [llength $ties] == [llength [$old_net getITerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# stitch each chain, with a lockup latch where the clock changes
set report [open $::env(LAYOUT_DIR)/scan_chains.rpt w]
set order_file [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm scan_in\[$chain\]] connect $port_net
  }
  set previous_net $port_net
  set previous_clock {}
  set previous {}
  foreach inst $members {
    set clock [dict get $clock_of $inst]
    if {$previous_clock ne {} && $clock ne $previous_clock} {
      if {$previous_clock ne "fab_clk"} {
        error "scan_stitch: chain $chain passes from $previous_clock to $clock"
      }
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous_net
      incr lockups
      puts $report "chain $chain: lockup latch [$latch getName] after [$previous getName]"
    }
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous_net
    set previous_net [net_of [$inst findITerm QN] [$inst getName]_scan]
    set previous_clock $clock
    set previous $inst
  }
  drive_port scan_out\[$chain\] $previous_net

  set clocks [lsort -unique [lmap inst $members {dict get $clock_of $inst}]]
  set line [format "chain %d: %d flops, clocks %s, first %s, last %s" $chain [llength $members] \
    [join $clocks ", "] [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "scan_stitch: $line"
  puts $report $line
  puts $order_file "$chain [lmap inst $members {$inst getName}]"
}
close $order_file
puts $report "lockup latches: $lockups"
close $report
puts "scan_stitch: $scan_chains chains, $lockups lockup latches"
