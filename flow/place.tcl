# Placement

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the design and its constraints
read_db $layout_dir/pdn.odb
foreach lib $liberty_files {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late [expr {1.0 + $ocv_derate}]

# first global placement, for the scan chains
global_placement -density $place_density

# stitch the chains by location
source [file dirname [info script]]/scan_stitch.tcl

# stop on an unconstrained endpoint, an unclocked register or a loop
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  error "place: the constraints leave parts of the design untimed"
}

# spare cell groups, fixed before the timing-driven placement
# The timer of this check counts a register behind a held-off clock gate as
# unclocked, so the groups go in after it.
if {$spare_groups} {
  source [file dirname [info script]]/place_spares.tcl
}

# timing-driven placement
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# save the placed design
write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog -remove_cells $tap_master $layout_dir/place.v

# slack per clock at the slow corner
set report [open $layout_dir/place.rpt w]
estimate_parasitics -placement
puts $report "Placement at the slow corner, OCV [expr {int(100 * $ocv_derate)}] %, ideal clocks"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -path_delay max]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  set line [format "%s: worst slack %s ps, total negative slack %.1f ps, %d failing endpoints" \
    $name $wns $tns $failing]
  puts "place: $line"
  puts $report $line
}

# utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set line [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f %% of the core,\
  cells fill %.1f %% of the free area" $cell_area $macro_area $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts "place: $line"
puts $report $line

# routing overflow estimate
# The router stops on overflow unless it is told to accept it. It is then run
# again to accept it and to list the congested gcells.
set congestion_file $layout_dir/congestion.rpt
file delete $congestion_file
if {[catch {global_route} message]} {
  puts "place: global route left overflow: $message"
  global_route -allow_congestion -congestion_report_file $congestion_file
  set stream [open $congestion_file]
  set overflow [llength [regexp -all -inline {violation} [read $stream]]]
  close $stream
  set line "overflow: $overflow congested gcells, listed in congestion.rpt"
} else {
  set line "overflow: none, global route completed"
}
puts "place: $line"
puts $report $line

# static drop with the placed cells
# Cell power comes from the timer's default switching activity, so this is
# an estimate. The feed points are those of the power grid stage.
source [file dirname [info script]]/ir.tcl
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
  lassign [static_drop $net_name $volts $layout_dir/ir/$net_name.vsrc $layout_dir/ir/$net_name.placed.csv] worst pins
  set drop_pct [expr {100.0 * $worst / $supply_voltage}]
  set line [format "static drop %s: %d pins, worst %.2f mV, %.2f %%, %s the limit of %.1f %% (estimate)" \
    $net_name $pins [expr {1000 * $worst}] $drop_pct [expr {$drop_pct <= $ir_limit_pct ? "within" : "OVER"}] $ir_limit_pct]
  puts "place: $line"
  puts $report $line
}
close $report
