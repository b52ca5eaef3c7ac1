# ECO: spare cell groups

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/spare_groups.tcl
set layout_dir $::env(LAYOUT_DIR)
set banned [read_ban_list $::env(ECO_BAN_LIST)]

# read the repaired design with its late extracted wires
read_eco_corners
read_db $layout_dir/eco_repair.odb
set ::clock_tree_built 1
read_eco_modes
source $::env(ECO_RC)
set_dont_use [concat $dont_use_cells $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $layout_dir/eco_spares.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# check that every cell is in the kit and allowed
set group_size [check_group_cells $banned]

# rebuild the pin keep-outs of the macro channels
# The floorplan keeps a strip clear beside each macro pin edge that faces a
# channel, and the routing stage lifted those blockages to fill them. They
# come back here while the spares are legalized, and go again before fill.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {round($macro_halo * $dbu) + [[[ord::get_db] findMaster $tap_master] getWidth] + $site_width}]
set strip [expr {round($pin_keepout * $dbu)}]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {$pin_x + ([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0}]
      incr pins
    }
  }
  set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  foreach other $macros {
    set other_box [$other getBBox]
    set gap [expr {$east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap <= 0 || $gap > round(($channel_width + 0.1) * $dbu)
        || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$east} {
      lappend keepouts [list [expr {[$box xMax] + $inset}] [$box yMin] [expr {[$box xMax] + $inset + $strip}] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - $inset - $strip}] [$box yMin] [expr {[$box xMin] - $inset}] [$box yMax]]
    }
    break
  }
}

# measure the free standard-cell area
# The rows already leave out the macros and their halos.
set rows [lmap row [$block getRows] {$row getBBox}]
lassign [row_areas $rows $keepouts] row_area keepout_area
set core [$block getCoreArea]
set free_area [expr {($row_area - $keepout_area) / $dbu / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# derive the pitch from the free area
set grid_groups [expr {int($free_area / ($target_pitch * $target_pitch))}]
set pitch [expr {sqrt($free_area / $grid_groups)}]
set line [format "core %.1f um2, free standard-cell area %.1f um2 (rows %.1f, %d pin keep-outs %.1f), pitch %.2f um" \
  $core_area $free_area [expr {$row_area / $dbu / $dbu}] [llength $keepouts] [expr {$keepout_area / $dbu / $dbu}] $pitch]
puts $report $line
puts "eco: spares: $line"

# lay the square grid over the core, skipping macros and keep-outs
set step [expr {round($pitch * $dbu)}]
lassign [grid_sites $core $step] sites skipped
set grid_sites [llength $sites]

# list the logic cells whose reach the groups must cover
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set box [$inst getBBox]
  lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find a cell's output pin
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# cover the cells that the grid leaves out of reach
# Cells in the channels between macros can be further than the pitch from
# every site, because the sites over the macros are skipped. Each extra site
# goes where it covers the most of them, chosen among those cells on a 1 um
# lattice. The reach is 1 um short of the pitch, because legalization moves
# a group's centre by about that much.
set reach [expr {round(($pitch - 1.0) * $dbu)}]
set left [uncovered_cells $logic_cells $sites $reach]
set uncovered_at_grid [llength $left]
set sites [cover_points $sites $left $reach $dbu]
set extra_sites [expr {[llength $sites] - $grid_sites}]
set line [format "%d grid sites, %d skipped in macros and keep-outs, %d extra sites for %d cells out of reach" \
  $grid_sites $skipped $extra_sites $uncovered_at_grid]
puts $report $line
puts "eco: spares: $line"

# check the share of the instances
set standard_cells [llength $logic_cells]
set spare_count [expr {[llength $sites] * $group_size}]
set share [expr {100.0 * $spare_count / ($standard_cells + $spare_count)}]
set line [format "%d groups of %d cells: %d spares, %.2f %% of %d instances after the ECO, limit %.1f %%" \
  [llength $sites] $group_size $spare_count $share [expr {$standard_cells + $spare_count}] $spare_limit_pct]
puts $report $line
puts "eco: spares: $line"
if {$share > $spare_limit_pct} {
  error "spares: $spare_count spares exceed $spare_limit_pct % of the instances"
}

# note each cell and net, then free the rows
set before [note_cells]
set nets_before [note_nets]
remove_fillers
global_route -start_incremental

# put each group down around its site
set spares {}
set members [dict create]
set wanted [dict create]
set group 0
foreach site $sites {
  foreach cell [plan_group $group {*}$site] {
    lassign $cell name master x y
    make_instance $name $master
    set inst [$block findInst $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set wanted $name [list $x $y]
    lappend spares $name
    dict lappend members $group $name
  }
  incr group
}
global_connect
set blockages [lmap keepout $keepouts {odb::dbBlockage_create $block {*}$keepout}]
legalize_only $spares
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# measure the legalization moves
set largest_move 0.0
set moved_most ""
foreach name $spares {
  lassign [dict get $wanted $name] x y
  lassign [[$block findInst $name] getLocation] new_x new_y
  set move [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]
  if {$move > $largest_move} {
    set largest_move $move
    set moved_most $name
  }
}

# measure the reach of the placed groups
set centres [group_centres $members $group]
set farthest [farthest_point $logic_cells $centres $step]
set line [format "largest legalization move %.2f um (%s), largest distance from a cell to a group %.2f um" \
  $largest_move $moved_most $farthest]
puts $report $line
puts "eco: spares: $line"

# tie every input low from the group's own tie cell
for {set index 0} {$index < $group} {incr index} {
  tie_group $index [dict get $members $index]
}

# list the leaf nets of core_clk that no clock gate controls
# A leaf net is driven by a clock tree buffer and loads flop clock pins.
set leaves {}
set stack [list [[$block findBTerm core_clk] getNet]]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set flop_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[string match BUF* [$master getName]]} {
      lappend stack [[output_pin $inst] getNet]
    } elseif {[$iterm isClocked]} {
      incr flop_pins
    }
  }
  set driver [driver_iterm $net]
  if {$flop_pins && $driver ne "" && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [lrange [$iterm getAvgXY] 1 2]
    }
    lappend leaves [list $net $pins]
  }
}
if {![llength $leaves]} {
  error "spares: core_clk has no leaf net outside the clock gates"
}

# assign each spare flop to the nearest of those leaf nets
# A group's two flops share its clock buffer, so they take the leaf of its first.
set assigned [dict create]
set group_leaf [dict create]
set farthest_leaf 0.0
set flops [lmap name $spares {
  if {![string match *_flop_* $name]} continue
  $block findInst $name
}]
foreach inst $flops {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign $leaf net pins
    foreach pin $pins {
      lassign $pin pin_x pin_y
      set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list [$net getName] $distance]
      }
    }
  }
  lassign $nearest net distance
  set prefix [regsub {_flop_\d+$} [$inst getName] {}]
  if {![dict exists $group_leaf $prefix]} {
    dict set group_leaf $prefix $net
  }
  dict lappend assigned [dict get $group_leaf $prefix] [$inst getName]
  set farthest_leaf [expr {max($farthest_leaf, $distance / $dbu)}]
}

# feed the spare flops of each leaf net through a buffer of their own
# Few leaf nets are free of clock gates, so a spare flop can lie 90 um from
# the nearest. Hung on the leaf itself, such wires slowed the leaf's own
# flops by up to 19 ps and broke hold at FF. The buffer sits beside the
# leaf's driver, so that the leaf gains one pin and a short wire. It drives
# the clock buffer of each of its groups, which drives the group's flops:
# hung on the long wires themselves, the farthest flops saw 87 ps of clock
# slew at TT.
# The buffer is a clock gate with its enable tied low, beside a tie cell of
# each value. Clocked every cycle, the spare flops, their buffers and their
# long wires took idle power from 12.7% to 14.8% of sustained, against a
# limit of 15%. A change that uses a spare flop ties its leaf's enable high.
set gates {}
set feeds {}
set most 0
foreach net [lsort -dictionary [dict keys $assigned]] {
  set name [format "spare_clk_%02d" [llength $gates]]
  lappend gates $name
  make_instance $name $spare_clock_gate
  make_instance ${name}_tielo $spare_tie_low
  make_instance ${name}_tiehi $spare_tie_high
  make_net ${name}_clock
  make_net ${name}_low
  connect_pin $net $name/CLK
  connect_pin ${name}_clock $name/GCLK
  connect_pin ${name}_low ${name}_tielo/L
  connect_pin ${name}_low $name/ENA
  connect_pin ${name}_low $name/SE
  make_net ${name}_high
  connect_pin ${name}_high ${name}_tiehi/H
  # each group's own buffer drives its two flops over a short wire
  foreach prefix [lsort -unique [lmap flop [dict get $assigned $net] {regsub {_flop_\d+$} $flop {}}]] {
    connect_pin ${name}_clock ${prefix}_clk_0/A
    make_net ${prefix}_clock
    connect_pin ${prefix}_clock ${prefix}_clk_0/Y
    foreach flop [lsearch -all -inline [dict get $assigned $net] ${prefix}_flop_*] {
      connect_pin ${prefix}_clock $flop/CLK
    }
  }
  set driver [[driver_iterm [$block findNet $net]] getInst]
  lassign [$driver getLocation] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  foreach tie {tielo tiehi} {
    set cell [$block findInst ${name}_$tie]
    $cell setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    lappend feeds ${name}_$tie
    lappend spares ${name}_$tie
  }
  lappend feeds $name
  lappend spares $name
  set most [expr {max($most, [llength [dict get $assigned $net]])}]
}
global_connect
legalize_only $feeds
set line [format "%d spare flops fed from %d of %d leaf nets of core_clk outside the clock gates, at most %d\
  from one, farthest %.1f um from the leaf's nearest pin" [llength $flops] [llength $gates] [llength $leaves] \
  $most $farthest_leaf]
puts $report $line
puts "eco: spares: $line"

# count the spares by type
puts $report "Spares by type"
foreach {type master count} $group_cells {
  set line [format "  %-6s %-22s %5d" $type $master [llength [lsearch -all $spares spare_g*_${type}_*]]]
  puts $report $line
  puts "eco: spares: $line"
}
set line [format "  %-6s %-22s %5d, with a tie cell of each value" clock $spare_clock_gate [llength $gates]]
puts $report $line
puts "eco: spares: $line"
set share [expr {100.0 * [llength $spares] / ($standard_cells + [llength $spares])}]
set line [format "  %-6s %-22s %5d, %.2f %% of %d instances after the ECO" all "" [llength $spares] $share \
  [expr {$standard_cells + [llength $spares]}]]
puts $report $line
puts "eco: spares: $line"
if {$share > $spare_limit_pct} {
  error "spares: [llength $spares] spares exceed $spare_limit_pct % of the instances"
}

# unroute the new nets and the leaf nets that gained a buffer
set changes [changed_cells $before]
set nets [unroute_changed $nets_before {}]
foreach kind {added removed resized moved} {
  set line [format "spares: %-8s %6d cells" $kind [llength [dict get $changes $kind]]]
  puts $report $line
  puts "eco: $line"
}
puts $report "spares: $nets nets routed again"
puts "eco: spares: $nets nets routed again"

# route the changed nets, fill and save
route_changed_nets $report eco_spares

# keep every repair off the spares, once they are filled around
keep_spares
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $layout_dir/final.v

# time the final layout under the late capacitance
read_late_wires $layout_dir/final.spef
report_eco_slack $report "After the spares, late capacitance"

# compare the spare flops' clock with the other flops' at SS
set latencies [dict create spare {} other {}]
set worst_slew 0.0
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set latency [pin_latency $pin core_clk slow]
  if {$latency eq ""} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    dict lappend latencies spare $latency
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  } else {
    dict lappend latencies other $latency
  }
}
# The timer passes no clock through a gate held off, so the spare flops
# show a clock only once a change ties their gate on.
set other_latencies [dict get $latencies other]
if {[llength [dict get $latencies spare]]} {
  set spare_latencies [dict get $latencies spare]
  set line [format "spare flop clock at SS: latency %.1f to %.1f ps, other core_clk flops %.1f to %.1f ps,\
    worst slew at a spare flop %.1f ps" [tcl::mathfunc::min {*}$spare_latencies] \
    [tcl::mathfunc::max {*}$spare_latencies] [tcl::mathfunc::min {*}$other_latencies] \
    [tcl::mathfunc::max {*}$other_latencies] $worst_slew]
} else {
  set line [format "spare flop clock at SS: held off at their gates; other core_clk flops %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$other_latencies] [tcl::mathfunc::max {*}$other_latencies]]
}
puts $report $line
puts "eco: spares: $line"
close $report
