# Power of the hold buffers by class

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set reports_dir $::env(REPORTS_DIR)

# read the typical corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "reports: expected one typical $group $vt library, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# read the final layout with its extracted wires
read_db $layout_dir/final.odb
read_sdc $::env(SDC)
read_spef $layout_dir/final.spef

# take each buffer's class from the timing report
set class_of [dict create]
set table [open $reports_dir/hold_buffers.tsv]
gets $table
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set class_of [lindex $fields 0] [list [lindex $fields 4] [lindex $fields 2]]
}
close $table
if {![dict size $class_of]} {
  error "reports: $reports_dir/hold_buffers.tsv lists no hold buffer"
}

# list the standard cells
set cells {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni [concat $macro_masters $tap_master $filler_cells]} {
    lappend cells $cell
  }
}

# sum the power of each window by class
# Every pin must take its activity from the window's file, or the figures
# would rest on default activities.
set classes {sram input_port flop_to_flop scan other untimed}
foreach window {busy idle} {
  set saif $::env([string toupper $window]_SAIF)
  puts "reports: $window window from $saif"
  read_saif -scope $::env(SAIF_SCOPE) $saif
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
    error "reports: no count of unannotated pins in:\n$annotation"
  }
  if {$unannotated != 0} {
    error "reports: $unannotated pins have no activity from $saif"
  }
  set scene [sta::cmd_scene]
  set cell_total($window) 0.0
  foreach class $classes {
    set class_total($window,$class) 0.0
  }
  foreach cell $cells {
    set power [lindex [sta::instance_power $cell $scene] 3]
    set cell_total($window) [expr {$cell_total($window) + $power}]
    set name [get_full_name $cell]
    if {[dict exists $class_of $name]} {
      set class [lindex [dict get $class_of $name] 0]
      set class_total($window,$class) [expr {$class_total($window,$class) + $power}]
    }
  }
  puts [format "reports: %s window, %.3f mW in %d standard cells" $window [expr {$cell_total($window) * 1e3}] [llength $cells]]
}

# count the buffers and their area by class
foreach class [concat $classes all] {
  set count($class) 0
  set area($class) 0.0
}
dict for {name entry} $class_of {
  lassign $entry class cell_area
  foreach key [list $class all] {
    incr count($key)
    set area($key) [expr {$area($key) + $cell_area}]
  }
}
foreach window {busy idle} {
  set class_total($window,all) [tcl::mathop::+ {*}[lmap class $classes {set class_total($window,$class)}]]
}

# write the report
set report [open $reports_dir/hold_power.rpt w]
puts $report "Power of the hold buffers in $layout_dir/final.odb at the typical corner"
puts $report "Activities from $::env(BUSY_SAIF) (busy) and $::env(IDLE_SAIF) (idle), every pin annotated"
puts $report "Constraints $::env(SDC), parasitics $layout_dir/final.spef"
puts $report [format "Standard cells: %.3f mW busy, %.3f mW idle (%.1f%% of busy)" \
  [expr {$cell_total(busy) * 1e3}] [expr {$cell_total(idle) * 1e3}] [expr {100 * $cell_total(idle) / $cell_total(busy)}]]
puts $report ""
puts $report [format "%-13s %7s %9s %9s %7s %9s %7s" class buffers "area um2" "busy uW" "busy %" "idle uW" "idle %"]
foreach class [concat $classes all] {
  if {$count($class) == 0} {
    continue
  }
  set line [format "%-13s %7d %9.1f %9.1f %7.2f %9.2f %7.2f" $class $count($class) $area($class) \
    [expr {$class_total(busy,$class) * 1e6}] [expr {100 * $class_total(busy,$class) / $cell_total(busy)}] \
    [expr {$class_total(idle,$class) * 1e6}] [expr {100 * $class_total(idle,$class) / $cell_total(idle)}]]
  puts $report $line
  puts "reports: $line"
}
close $report
puts "reports: wrote $reports_dir/hold_power.rpt"
