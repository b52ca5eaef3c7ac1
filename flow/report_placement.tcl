# Bands and path classes of the placed block

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set out $::env(OUT)
set strip_height $::env(STRIP_HEIGHT)

# read the placed block at the slow corner
read_db $layout_dir/place.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $rc_script
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out w]
puts $report "Placement of $layout_dir/place.odb at the slow corner, OCV [expr {int(100 * $ocv_derate)}] %, ideal clocks"

# name the unit of an instance
# Synthesis keeps the hierarchy in register names only, so cells without a
# unit are counted apart. The tracker's entries are a unit of their own.
proc unit_of {name} {
  if {[regexp {^u_dedup\.g_entry} $name]} {
    return tracker
  }
  if {[regexp {^u_dedup\.u_res_way} $name]} {
    return residency
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return [string range $unit 2 end]
  }
  if {[string match spare_* $name]} {
    return spares
  }
  return other
}

# cell area and flops of each unit in strips from south to north
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set strips [expr {int(ceil($die_height / $strip_height))}]
set units {}
set area [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set strip [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $strip_height)}]
  set unit [unit_of [$inst getName]]
  if {$unit ni $units} {
    lappend units $unit
  }
  dict incr area $strip,all [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match SDF* [$master getName]]} {
    dict incr flops $strip,$unit
    dict incr flops all,$unit
  }
}
set units [lsort $units]
puts $report ""
puts $report "Cell area (um2) and flops by unit in strips of $strip_height um, north at the top"
puts $report [format "%-12s %8s %s" strip area [join [lmap unit $units {format %9s $unit}] " "]]
for {set strip [expr {$strips - 1}]} {$strip >= 0} {incr strip -1} {
  set cell_area [expr {[dict exists $area $strip,all] ? [dict get $area $strip,all] / double($dbu) / $dbu : 0.0}]
  set counts [lmap unit $units {format %9d [expr {[dict exists $flops $strip,$unit] ? [dict get $flops $strip,$unit] : 0}]}]
  puts $report [format "%5.1f-%-6.1f %8.1f %s" [expr {$strip * $strip_height}] [expr {($strip + 1) * $strip_height}] \
    $cell_area [join $counts " "]]
}
puts $report [format "%-12s %8s %s" all "" [join [lmap unit $units {format %9d [expr {[dict exists $flops all,$unit] ? [dict get $flops all,$unit] : 0}]}] " "]]

# worst setup path of each class, by the units at its ends
# Ports, clock-gate enables and the tracker's own loop count apart.
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    return gate
  }
  return [unit_of [get_full_name $cell]]
}

set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set class "[end_class [get_property $path startpoint]] -> [end_class [get_property $path endpoint]]"
  set slack [get_property $path slack]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts $report ""
puts $report "Worst setup slack by class, start unit -> end unit (endpoints counted among the 20,000 worst)"
foreach class [lsort -real -index 1 [lmap {class value} $worst {list $class [lindex $value 0]}]] {
  lassign $class name slack
  lassign [dict get $worst $name] slack start end
  puts $report [format "%-26s %8.1f ps %6d  %s -> %s" $name $slack [dict get $count $name] $start $end]
}
close $report
puts "reports: wrote $out"
