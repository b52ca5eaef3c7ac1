# Metal-only change: the final database and its timing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_common.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the changed layout in both modes at three corners
read_eco_corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/final.def
set ::clock_tree_built 1
read_eco_modes
source $::env(ECO_RC)
write_db $layout_dir/final.odb
write_verilog -remove_cells [concat $tap_master $filler_cells] $layout_dir/final.v

# time the layout under the late capacitance
set report [open $layout_dir/metal.rpt w]
read_late_wires $layout_dir/final.spef
report_eco_slack $report "After the change, late capacitance"

# time the paths through the changed nets
set stream [open $layout_dir/changed_nets.txt]
set changed [get_nets [split [string trim [read $stream]] "\n"]]
close $stream
puts $report "Paths through the [llength $changed] changed nets"
puts $report [format "%-6s %-8s %10s %10s" mode corner setup hold]
foreach {mode corner scene} {
  func slow slow func typical typical func fast fast
  shift slow shift_slow shift typical shift_typical shift fast shift_fast
} {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -through $changed -path_delay $side -corner $scene -group_path_count 1 -sort_by_slack]
    lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  set line [format "%-6s %-8s %10s %10s" $mode $corner {*}$slacks]
  puts $report $line
  puts "metal: changed paths: $line"
}
close $report
foreach scene {slow fast} side {max min} {
  report_checks -through $changed -path_delay $side -corner $scene -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $layout_dir/metal.rpt
}
