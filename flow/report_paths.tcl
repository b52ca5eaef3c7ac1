# Worst paths of one mode at one corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/reports.tcl
set layout_dir $::env(LAYOUT_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $::env(SPEF)
set path_count $::env(PATH_COUNT)
set hold_pattern $::env(HOLD_BUFFER_PATTERN)

# read one corner and one mode
# Each mode and corner is timed alone, so that the port budgets count from
# this corner's mean clock arrival.
set libraries [dict get [list slow $liberty_files fast $liberty_files_fast] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef
check_parasitics $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set latches [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]

# time the clock gates' enables and the reset pins too
set sta_gated_clock_checks_enabled 1
set sta_recovery_removal_checks_enabled 1

# describe one path in a few lines
# Cell delay runs from a cell's input to its output, wire delay from an
# output to the next input. Hold buffers are counted apart.
proc describe {end rank side} {
  global block dbu hold_pattern latches
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_clock [get_name [get_property $end endpoint_clock]]
  set early_late [expr {$side eq "max" ? "late" : "early"}]
  set capture_side [expr {$side eq "max" ? "early" : "late"}]

  # split the data path into cells and wires
  set cells {}
  set wires {}
  set hold_count 0
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[regexp $hold_pattern $name]} {
          incr hold_count
          set hold_delay [expr {$hold_delay + $delay}]
        } else {
          lappend cells [list $delay $name [get_property $cell ref_name]]
        }
      } else {
        set net [get_nets -of_objects $pin]
        set length 0.0
        set wire [[$block findNet [get_full_name $net]] getWire]
        if {$wire ne "NULL"} {
          set length [expr {[$wire getLength] / double($dbu)}]
        }
        lappend wires [list $delay [get_full_name $net] $length]
      }
    }
    set previous [list $pin $arrival]
  }
  set first [lindex [get_property $end points] 0]
  set cell_delay [tcl::mathop::+ 0.0 {*}[lmap cell $cells {lindex $cell 0}]]
  set wire_delay [tcl::mathop::+ 0.0 {*}[lmap wire $wires {lindex $wire 0}]]

  # name where the path starts
  if {[get_property $start is_port]} {
    set origin [format "port arrival %.1f ps" [get_property $first arrival]]
  } else {
    set origin_cell [get_cells -of_objects $start]
    set clock_pin [get_pins -of_objects $origin_cell -filter "is_register_clock==1"]
    set latency [expr {[llength $clock_pin] == 1 ? [clock_arrival $clock_pin $launch_clock $early_late] : ""}]
    if {[get_full_name $origin_cell] in $latches} {
      set origin [format "latch output at %.1f ps" [get_property $first arrival]]
    } elseif {$latency eq ""} {
      set origin "launch latency unknown"
    } else {
      set kind [expr {[[[$block findInst [get_full_name $origin_cell]] getMaster] isBlock] ? "SRAM" : "register"}]
      set origin [format "launch latency %.1f ps, %s clock to output %.1f ps" $latency $kind \
        [expr {[get_property $first arrival] - $latency}]]
    }
  }

  # name where it ends
  set capture_pin [get_property $end endpoint_clock_pin]
  set target "output port"
  if {![get_property $stop is_port] && $capture_pin ne "NULL" && $capture_pin ne ""} {
    set latency [clock_arrival $capture_pin $capture_clock $capture_side]
    set target [expr {$latency eq "" ? "capture latency unknown" : [format "capture latency %.1f ps" $latency]}]
  }

  set lines {}
  lappend lines [format "%2d  slack %+.2f ps, arrival %.1f ps, required %.1f ps, %s to %s" $rank \
    [get_property $end slack] [get_property $end arrival] [get_property $end required] $launch_clock $capture_clock]
  lappend lines "    from [get_full_name $start] ([pin_unit $start]), $origin"
  lappend lines "    to   [get_full_name $stop] ([pin_unit $stop]), $target"
  set line [format "    %d cells %.1f ps, wires %.1f ps" [llength $cells] $cell_delay $wire_delay]
  if {[llength $wires]} {
    lassign [lindex [lsort -real -decreasing -index 0 $wires] 0] delay net length
    append line [format " (longest delay %.1f ps on %s, %.1f um)" $delay $net $length]
  }
  if {$hold_count} {
    append line [format ", %d hold buffers %.1f ps" $hold_count $hold_delay]
  }
  lappend lines $line
  if {[llength $cells]} {
    set largest [lrange [lsort -real -decreasing -index 0 $cells] 0 2]
    lappend lines "    largest cells: [join [lmap cell $largest {format "%s (%s) %.1f ps" [lindex $cell 1] [lindex $cell 2] [lindex $cell 0]}] {, }]"
  }
  return [join $lines \n]
}

# gather the worst path of every endpoint, worst first
proc worst_paths {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "reports: no timed path for $side"
  }
  return $ends
}

set report [open $::env(OUT) w]
puts $report "Worst paths of mode $mode at corner $corner, final layout $layout_dir/final.odb"
puts $report "Constraints $::env(SDC), parasitics $spef"
puts $report ""

# report setup by capture clock at the slow corner, hold at the fast one
if {$corner eq "slow"} {
  set side max
  set title setup
} else {
  set side min
  set title hold
}
set ends [worst_paths $side]
puts $report [format "Worst %s slack %+.2f ps, worst %s slack %+.2f ps" $title \
  [get_property [lindex $ends 0] slack] [expr {$side eq "max" ? "hold" : "setup"}] \
  [get_property [lindex [worst_paths [expr {$side eq "max" ? "min" : "max"}]] 0] slack]]
puts "reports: $mode $corner worst $title slack [format %+.2f [get_property [lindex $ends 0] slack]] ps"
if {$side eq "max"} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $report ""
    puts $report "Setup, the $path_count worst endpoints of $clock"
    set rank 0
    foreach end $ends {
      if {[get_name [get_property $end endpoint_clock]] ne $clock} {
        continue
      }
      puts $report [describe $end [incr rank] $side]
      if {$rank == $path_count} {
        break
      }
    }
    if {$rank == 0} {
      error "reports: no setup path ends on $clock"
    }
  }

  # follow the paths into the staging beat registers, which the shift mode's D-pin padding lay on in release 1.0
  set focus [get_pins -quiet $::env(PATH_FOCUS)]
  if {$mode eq "func" && [llength $focus]} {
    puts $report ""
    puts $report "Setup, the 3 worst endpoints among $::env(PATH_FOCUS)"
    set rank 0
    foreach end [find_timing_paths -path_delay max -to $focus -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [describe $end [incr rank] $side]
    }
  }
} else {
  puts $report ""
  puts $report "Hold, the $path_count worst endpoints"
  set rank 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    puts $report [describe $end [incr rank] $side]
  }
}
close $report
puts "reports: wrote $::env(OUT)"
