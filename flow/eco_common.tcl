# ECO corners, reports and incremental routing

# read the libraries of the three corners
# The repair stages of the layout flow time slow and fast only. The ECO
# also times the typical corner, which sign-off judges too.
proc read_eco_corners {} {
  global liberty_files liberty_files_fast liberty_files_typical
  set liberty_files_typical [lmap lib $liberty_files_fast {string map {_FF_ _TT_} $lib}]
  define_corners slow typical fast
  foreach corner {slow typical fast} list {liberty_files liberty_files_typical liberty_files_fast} {
    foreach lib [set $list] {
      read_liberty -corner $corner $lib
    }
  }
}

# read both modes, with the shift mode at the typical corner too
proc read_eco_modes {} {
  global liberty_files_typical
  read_modes
  if {"shift_typical" ni [lmap scene [get_scenes] {get_name $scene}]} {
    define_scene shift_typical -mode shift -liberty $liberty_files_typical
  }
  set_scene slow
}

# read the banned cells, one a line, with # comments
proc read_ban_list {path} {
  set file [open $path]
  set names {}
  foreach line [split [read $file] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  if {![llength $names]} {
    error "the ban list $path names no cell"
  }
  return $names
}

# extract with the late rules and hand the wires to the timer
proc read_late_wires {spef} {
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  read_spef $spef
}

# write worst setup and hold slack of each mode and corner
proc report_eco_slack {report title} {
  puts $report $title
  puts $report [format "%-6s %-8s %10s %10s %10s" mode corner setup hold "hold misses"]
  foreach {mode corner scene} {
    func slow slow func typical typical func fast fast
    shift slow shift_slow shift typical shift_typical shift fast shift_fast
  } {
    set setup [scene_slack $scene max]
    set hold [scene_slack $scene min]
    set failing [llength [find_timing_paths -path_delay min -corner $scene -slack_max -0.001 \
      -group_path_count 100000 -endpoint_path_count 1]]
    set line [format "%-6s %-8s %10s %10s %10d" $mode $corner $setup $hold $failing]
    puts $report $line
    puts "eco: $title: $line"
  }
  set_scene slow
  puts $report ""
}

# worst slack of a scene, or of every scene, setup (max) or hold (min)
proc scene_slack {scene side} {
  set scenes [expr {$scene eq "all" ? {} : [list -corner $scene]}]
  set paths [find_timing_paths -path_delay $side {*}$scenes -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# note each cell's master and place, fillers aside
proc note_cells {} {
  global filler_cells
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $filler_cells} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
    }
  }
  return $cells
}

# sort the cells into added, removed, resized and moved since a note
# A cell that was resized and moved counts in both.
proc changed_cells {before} {
  set after [note_cells]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y
    lassign $entry master x y
    if {$old_master ne $master} {
      dict lappend changes resized $name
    }
    if {$old_x != $x || $old_y != $y} {
      dict lappend changes moved $name
    }
  }
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# legalize only the given cells
# Every other placed cell is LOCKED for the legalizer and then PLACED
# again, so that a grown or new cell never pushes a signed-off one aside.
proc legalize_only {names} {
  set block [ord::get_db_block]
  set free [dict create]
  foreach name $names {
    dict set free $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# note the pins on each signal net
proc note_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# unroute every net whose pins changed, and every net of the given cells
# Comparing the pins also catches what a repair rewires without changing a
# cell, such as a load moved to a new buffer.
proc unroute_changed {nets_before names} {
  set block [ord::get_db_block]
  set touched [dict create]
  dict for {name pins} [note_nets] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

# route the unrouted nets in detail, fill and check
proc route_changed_nets {report stage} {
  global signal_layers top_signal_layer filler_cells
  set layout_dir $::env(LAYOUT_DIR)
  global_route -end_incremental -congestion_report_file $layout_dir/congestion_$stage.rpt
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal_layer \
    -output_drc $layout_dir/${stage}_drc.rpt
  set violations [detailed_route_num_drvs]
  set line "detailed route: $violations violations left"
  puts "eco: $stage: $line"
  puts $report $line
  if {$violations > 0} {
    error "the router left $violations violations, see $layout_dir/${stage}_drc.rpt"
  }
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}
