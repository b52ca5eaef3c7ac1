# Hold buffers by endpoint class

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/reports.tcl
set layout_dir $::env(LAYOUT_DIR)
set reports_dir $::env(REPORTS_DIR)
set pattern $::env(HOLD_BUFFER_PATTERN)
set scan_data_pin SI

# read the final layout as the repairs timed it
read_corners
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_modes
read_spef $layout_dir/final.spef
check_parasitics $layout_dir/final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# name the stage that added each buffer
# A buffer belongs to the first stage whose database holds it, and to the
# repair on the routed layout if none does.
set stage_of [dict create]
set stages [split $::env(HOLD_STAGES)]
foreach stage $stages {
  set names [open $reports_dir/hold_buffers_$stage.txt]
  foreach name [split [read $names] \n] {
    if {$name ne "" && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $names
}
set last_stage route_repair
lappend stages $last_stage

# sort a path through a hold buffer into its class, with a detail
proc classify {end} {
  global block scan_data_pin
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set launch [get_name [get_property $end startpoint_clock]]
  set capture [get_name [get_property $end endpoint_clock]]
  if {[get_property $stop is_port]} {
    return [list other "output port [bus_of [get_full_name $stop]]"]
  }
  set stop_name [get_full_name [get_cells -of_objects $stop]]
  set master [[$block findInst $stop_name] getMaster]
  if {[$master isBlock]} {
    return [list sram "[$master getName] [bus_of [get_property $stop lib_pin_name]]"]
  }
  if {[get_property $stop lib_pin_name] eq $scan_data_pin} {
    return [list scan "[unit_of $stop_name] $launch to $capture"]
  }
  if {[get_property $start is_port]} {
    return [list input_port [bus_of [get_full_name $start]]]
  }
  if {$launch ne $capture} {
    return [list other "[unit_of $stop_name] $launch to $capture"]
  }
  if {[string match ICG* [$master getName]]} {
    return [list other "clock gate enable"]
  }
  return [list flop_to_flop "[unit_of [get_full_name [get_cells -of_objects $start]]] to [unit_of $stop_name]"]
}

# add up the hold buffers' delay along a path, each from its input to its output
proc buffer_delay {end} {
  global pattern
  set total 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"
        && [regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} {
      set total [expr {$total + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $total
}

# average the clock latency at the flops, once for each clock and scene
proc mean_latency {clock scene} {
  global mean_latencies
  if {![info exists mean_latencies($clock,$scene)]} {
    set flops [lindex [clock_latencies $clock $scene] 0]
    set mean_latencies($clock,$scene) [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  }
  return $mean_latencies($clock,$scene)
}

# find the clock pin of the register that launches a path
proc launch_clock_pin {end} {
  set pins [get_pins -of_objects [get_cells -of_objects [get_property $end startpoint]] -filter "is_register_clock==1"]
  if {[llength $pins] != 1} {
    return ""
  }
  return $pins
}

# find the time at which the data leaves the start of a hold path
# A register launches at its early clock arrival, a port at its own arrival.
proc launch_time {end scene} {
  if {[get_property [get_property $end startpoint] is_port]} {
    return [get_property [lindex [get_property $end points] 0] arrival]
  }
  set pin [launch_clock_pin $end]
  if {$pin eq ""} {
    return ""
  }
  return [clock_arrival $pin [get_name [get_property $end startpoint_clock]] early $scene]
}

# take the clock latency at the capture register less that at the launch register
# Both are taken midway between early and late. A port launches at the
# mean latency of its clock, which its budget counts from.
proc path_skew {end scene} {
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set capture_pin [get_property $end endpoint_clock_pin]
  if {$capture_pin eq "NULL" || $capture_pin eq ""} {
    return ""
  }
  if {[get_property [get_property $end startpoint] is_port]} {
    set launch [mean_latency $launch_clock $scene]
  } else {
    set launch_pin [launch_clock_pin $end]
    if {$launch_pin eq ""} {
      return ""
    }
    set launch [pin_latency $launch_pin $launch_clock $scene]
  }
  set capture [pin_latency $capture_pin [get_name [get_property $end endpoint_clock]] $scene]
  if {$launch eq "" || $capture eq ""} {
    return ""
  }
  return [format %.2f [expr {$capture - $launch}]]
}

# find the hold buffers and the flops
set buffers {}
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in [concat $tap_master $filler_cells]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp $pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
foreach cell [all_registers -edge_triggered -cells] {
  if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    incr flops
  }
}
if {![llength $buffers]} {
  error "reports: no instance of $layout_dir/final.odb matches $pattern"
}
puts "reports: [llength $buffers] hold buffers and $flops flops in $layout_dir/final.odb"

# time the worst hold path through each buffer in every scene
set scenes [lmap scene [get_scenes] {get_name $scene}]
set table [open $reports_dir/hold_buffers.tsv w]
puts $table [join {buffer cell area_um2 stage class detail scene slack_ps buffer_delay_ps data_ps window_ps skew_ps
  startpoint endpoint} \t]
set rows {}
set untimed 0
foreach inst $buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : $last_stage}]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set worst ""
  foreach scene $scenes {
    foreach end [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property [lindex $worst 0] slack]} {
        set worst [list $end $scene]
      }
    }
  }
  if {$worst eq ""} {
    incr untimed
    set row [list $name [$master getName] $area $stage untimed "" "" "" "" "" "" "" "" ""]
  } else {
    lassign $worst end scene
    lassign [classify $end] class detail
    set delay [buffer_delay $end]
    set launch [launch_time $end $scene]
    if {$launch eq ""} {
      error "reports: no launch time for the path through $name to [get_full_name [get_property $end endpoint]]"
    }
    set row [list $name [$master getName] $area $stage $class $detail $scene \
      [format %.2f [get_property $end slack]] [format %.2f $delay] \
      [format %.2f [expr {[get_property $end arrival] - $launch - $delay}]] \
      [format %.2f [expr {[get_property $end required] - $launch}]] [path_skew $end $scene] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  lappend rows $row
  puts $table [join $row \t]
  if {[llength $rows] % 2000 == 0} {
    puts "reports: [llength $rows] of [llength $buffers] hold buffers timed"
  }
}
close $table

# sum up by class
set classes {sram input_port flop_to_flop scan other untimed}
set titles {sram "SRAM inputs" input_port "Input ports" flop_to_flop "Flop to flop" scan "Scan paths" other "Other"
  untimed "Untimed"}
foreach class $classes {
  foreach key {count area shift on_short} {
    dict set sums $class $key 0
  }
  foreach key {endpoints details} {
    dict set sums $class $key {}
  }
  foreach stage $stages {
    dict set sums $class stage_$stage 0
  }
}
foreach row $rows {
  lassign $row name cell buffer_area stage class detail scene slack delay data window skew start stop
  dict with sums $class {
    incr count
    set area [expr {$area + $buffer_area}]
    incr stage_$stage
    if {[string match shift* $scene]} {
      incr shift
    }
    if {$data ne "" && $data < $window} {
      incr on_short
    }
    dict incr details $detail
    if {$stop ne "" && ![dict exists $endpoints $stop]} {
      dict set endpoints $stop [list $slack $delay $data $window $skew]
    }
  }
}

# write the report
set report [open $reports_dir/hold_buffers.rpt w]
set total_area [tcl::mathop::+ {*}[lmap row $rows {lindex $row 2}]]
set stage_counts [lmap stage $stages {
  format "%d from %s" [llength [lsearch -all -index 3 $rows $stage]] $stage
}]
puts $report "Hold buffers of $layout_dir/final.odb, matched by the name pattern $pattern"
puts $report "Timed with $layout_dir/final.spef in the scenes [join $scenes {, }] ($::env(SDC), $::env(SHIFT_SDC))"
puts $report ""
puts $report [format "%d hold buffers for %d flops (%s), %.1f um2 or %.1f%% of the %.1f um2 of standard cells" \
  [llength $rows] $flops [join $stage_counts {, }] $total_area [expr {100 * $total_area / $cell_area}] $cell_area]
puts $report ""
puts $report "Each buffer is classed by the worst hold path through it in any scene, and counted under shift"
puts $report "when that path is worse in a shift scene than in every functional one. The figures in ps are"
puts $report "medians over the distinct endpoints of those paths, each taken from the time the data leaves its"
puts $report "start (the early clock arrival at the launching register, or the port's arrival):"
puts $report "  slack    hold slack"
puts $report "  buffers  delay of the hold buffers on the path"
puts $report "  data     delay of the rest of the path, clock to output included"
puts $report "  window   required time, which holds the capture clock, uncertainty and library hold time"
puts $report "  skew     capture less launch clock latency, each midway between early and late"
puts $report "Short counts the endpoints whose data delay alone falls below the window, and the buffers on"
puts $report "them. The buffers' own load on the path is left out of the data delay."
puts $report ""
set header [format "%-13s %7s %9s" class buffers "area um2"]
foreach stage $stages {
  append header [format " %12s" $stage]
}
append header [format " %9s %6s %7s %7s %7s %7s %7s %14s" endpoints shift slack buffers data window skew \
  "short (bufs)"]
puts $report $header
foreach class $classes {
  dict with sums $class {
    if {$count == 0} {
      continue
    }
    set line [format "%-13s %7d %9.1f" $class $count $area]
    foreach stage $stages {
      append line [format " %12d" [set stage_$stage]]
    }
    set figures [dict values $endpoints]
    set medians {}
    foreach index {0 1 2 3 4} {
      set values [lsearch -all -inline -not -exact [lmap figure $figures {lindex $figure $index}] ""]
      lappend medians [expr {[llength $values] ? [format %.1f [percentile $values 0.5]] : "--"}]
    }
    set short 0
    foreach figure $figures {
      lassign $figure slack delay data window
      if {$data ne "" && $data < $window} {
        incr short
      }
    }
    append line [format " %9d %6d %7s %7s %7s %7s %7s %14s" [dict size $endpoints] $shift {*}$medians \
      "$short ($on_short)"]
    puts $report $line
    puts "reports: $line"
  }
}
puts $report ""
puts $report "Largest details of each class (buffers)"
foreach class $classes {
  set details [dict get $sums $class details]
  if {![dict size $details]} {
    continue
  }
  set ranked [lrange [lsort -stride 2 -index 1 -integer -decreasing $details] 0 11]
  puts $report "  [dict get $titles $class]: [join [lmap {detail count} $ranked {format "%s %d" $detail $count}] {, }]"
}
close $report
if {$untimed} {
  error "reports: $untimed hold buffers lie on no timed path, see $reports_dir/hold_buffers.tsv"
}
puts "reports: wrote $reports_dir/hold_buffers.rpt"
