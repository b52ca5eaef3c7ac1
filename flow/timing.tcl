# Timing scenes, clock queries and reports

# read the libraries of both corners
# Call before the design is read. The macros have a typical view only,
# which both corners read.
proc read_corners {} {
  global liberty_files liberty_files_fast
  define_corners slow fast
  foreach lib $liberty_files {
    read_liberty -corner slow $lib
  }
  foreach lib $liberty_files_fast {
    read_liberty -corner fast $lib
  }
}

# read the constraints of both modes
# The layout flow's functional constraints leave scan_en free, and the
# shift mode times the chains and the paths between the clocks, which the
# tester drives in phase. The corners are the functional mode's scenes.
proc read_modes {} {
  global liberty_files liberty_files_fast
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {"shift_slow" ni [lmap scene [get_scenes] {get_name $scene}]} {
    define_scene shift_slow -mode shift -liberty $liberty_files
    define_scene shift_fast -mode shift -liberty $liberty_files_fast
  }
  set_scene slow
}

# find the pin that drives a net
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# tell whether a clock pin leads to flops, through buffers and clock gates
proc reaches_flops {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  if {[$iterm isClocked]} {
    return 1
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [reaches_flops $load]} {
        return 1
      }
    }
  }
  return 0
}

# count the input pins on a net and find their centre, in database units
proc sink_centre {net} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {0 0 0}
  }
  return [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# pick a percentile from a list of numbers
proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]]
}

# latency of a rising clock at a pin, midway between early and late
proc pin_latency {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# latencies of a clock at its flops and at its macros, in time units
proc clock_latencies {clock scene} {
  set flops {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set latency [pin_latency $pin $clock $scene]
    if {$latency eq ""} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $latency
    } else {
      lappend flops $latency
    }
  }
  return [list $flops $macros]
}

# worst slack of a clock's paths in a scene, setup (max) or hold (min)
proc clock_slack {clock scene side} {
  set paths [find_timing_paths -path_group $clock -path_delay $side -corner $scene -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# write insertion delay, skew and slack of each clock in each scene
proc report_clock_trees {report title} {
  puts $report $title
  puts $report [format "%-8s %-10s %9s %9s %9s %9s %11s %9s %9s" \
    clock scene insertion skew earliest latest "macros" setup hold]
  foreach scene {slow fast shift_slow shift_fast} {
    set_scene $scene
    foreach clock [all_clocks] {
      set name [get_name $clock]
      lassign [clock_latencies $name $scene] flops macros
      if {![llength $flops]} {
        error "no register latency of $name in $scene"
      }
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      set earliest [tcl::mathfunc::min {*}$flops]
      set latest [tcl::mathfunc::max {*}$flops]
      set macro_range "--"
      if {[llength $macros]} {
        set macro_range [format "%+.0f/%+.0f" [expr {[tcl::mathfunc::min {*}$macros] - $mean}] \
          [expr {[tcl::mathfunc::max {*}$macros] - $mean}]]
      }
      set line [format "%-8s %-10s %9.1f %9.1f %9.1f %9.1f %11s %9s %9s" $name $scene $mean \
        [expr {$latest - $earliest}] [expr {$earliest - $mean}] [expr {$latest - $mean}] $macro_range \
        [clock_slack $name $scene max] [clock_slack $name $scene min]]
      puts $report $line
      puts "clock: $line"
    }
  }
  set_scene slow
  puts $report ""
}
