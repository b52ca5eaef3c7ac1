# Clock trees

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the placed design in both modes at both corners
read_corners
read_db $layout_dir/place.odb
read_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# estimate clock wires on the layer that they are routed on
# The platform's clock value (51 ohm/um) is far above M5 (19 ohm/um), and
# the tree builder then adds levels that the routed tree does not need.
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $layout_dir/cts.rpt w]

# buffer every port that switches
# Setup repair in placement rebuilt logic right at some ports. A buffer of
# its own at each port keeps the port's load and drive to one known cell,
# and the later repairs leave these buffers in place.
buffer_ports
detailed_placement

# buffer at the pin every input that still drives a distant first cell
# buffer_ports leaves a port whose net already ends on a repair buffer, and
# such a port then drives a long wire itself. Its timing view models the pin
# on that wire's load and slew, so a block whose settings give a reach puts
# a buffer of its own beside each such pin.
if {$port_buffer_reach > 0} {
  set reach [expr {round($port_buffer_reach * $dbu)}]
  set core_box [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *_clk [$bterm getName]]} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq {} || $nearest <= $reach} {
      continue
    }
    set x [expr {min(max($pin_x, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
    set y [expr {min(max($pin_y, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location [list $x $y] -buffer_name port_buffer
    puts "cts: [$bterm getName] drove its nearest cell [format %.1f [expr {$nearest / double($dbu)}]] um away, buffered at the pin"
    incr added
  }
  if {$added} {
    detailed_placement
  }
}

# move each clock gate to the middle of its registers
# The enables come straight from flops and have nearly a full cycle, so
# the gate can sit with its group, where its own subtree is shortest.
set gate_distances {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [sink_centre [[$inst findITerm GCLK] getNet]] count sink_x sink_y
  if {$count == 0} {
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] found clock_x clock_y
  lappend gate_distances [expr {(abs($sink_x - $clock_x) + abs($sink_y - $clock_y)) / $dbu}]
  set master [$inst getMaster]
  $inst setLocation [expr {round($sink_x - [$master getWidth] / 2)}] [expr {round($sink_y - [$master getHeight] / 2)}]
}
detailed_placement
set line [format "clock gates: %d moved to their registers, median distance %.1f um before, 90th percentile %.1f um" \
  [llength $gate_distances] [percentile $gate_distances 0.5] [percentile $gate_distances 0.9]]
puts "cts: $line"
puts $report $line

# build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew -sink_clustering_max_diameter $clock_cluster_diameter \
  -no_inverters
set_propagated_clock [all_clocks]

# root each tree at its pin
# The tree builder puts the first buffer near the middle of the sinks, so
# that the outside driver of the clock pin would drive a long wire to it.
# The first buffer moves to the row beside the pin, where it drives the
# trunk itself. Every sink lies behind it, so only the branches that it
# drives straight change length.
set core [$block getCoreArea]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set root [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
      error "cts: [get_full_name $source] does not drive a single root buffer"
    }
    set pin_box [$bterm getBBox]
    lassign [[lindex $loads 0] getAvgXY] found old_x old_y
    set x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
    $root setLocation $x $y
    set line [format "%s: root buffer %s moved %.1f um to its pin" [get_name $clock] [$root getName] \
      [expr {(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
    puts "cts: $line"
    puts $report $line
  }
}
detailed_placement

# time against the built tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree is there.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# bring the port registers' clocks to the mean arrival
if {$port_clock_to_mean} {
  source [file dirname [info script]]/port_clocks.tcl
}

# check that each SRAM hangs on the register tree
# The tree builder takes the macros' clock pins as sinks of the register
# tree, so they need not be taken off before it and hung on again after.
# Each must reach its pin within the window around the flops' mean arrival
# at both corners. The report names the net where its branch joins others
# that lead to flops.
puts $report "Macro clock pins against the mean arrival at the flops"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set net [[$inst findITerm clk] getNet]
  set levels 0
  set branches 0
  while {[set driver [driver_iterm $net]] ne ""} {
    set parent [[[$driver getInst] findITerm A] getNet]
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne [$driver getInst] && [reaches_flops $iterm]} {
        incr branches
      }
    }
    set net $parent
    incr levels
    if {$branches} {
      break
    }
  }
  set clock [get_name [lindex [get_property [get_pins $name/clk] clocks] 0]]
  set offsets {}
  foreach scene {slow fast} {
    lappend offsets [expr {[pin_latency [get_pins $name/clk] $clock $scene] - [mean_clock_arrival $clock $scene]}]
  }
  set line [format "%s: %s, joins %d branches to flops at %s, %d levels up, %+.1f ps slow, %+.1f ps fast" \
    $name $clock $branches [$net getName] $levels {*}$offsets]
  puts "cts: $line"
  puts $report $line
  if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] > $macro_clock_window} {
    error "cts: $name is not clocked with the flops: $line"
  }
}
puts $report ""
report_clock_trees $report "Clock trees before repair"

# repair setup and hold in every scene
# Hold is worst at the fast corner, and in the shift mode between the two
# trees, which the tester clocks in phase.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# save the clocked design
write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def

estimate_parasitics -placement
report_clock_trees $report "Clock trees after repair"
close $report
