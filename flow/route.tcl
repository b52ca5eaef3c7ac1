# Routing

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the clocked design in both modes at both corners
read_corners
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $layout_dir/route.rpt w]

# route globally, and stop on overflow
# The router ends in an error while any gcell overflows, and the congestion
# report then lists them.
global_route -congestion_report_file $layout_dir/congestion_route.rpt
puts $report "global route: no overflow"
puts "route: global route ended with no overflow"

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_route.rpt
puts $report "global route after repair: no overflow"
puts "route: global route after repair ended with no overflow"
estimate_parasitics -global_routing
report_clock_trees $report "Global routes"

# check antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so the check finds nothing and there is nothing to repair with.
set antennas [check_antennas]
set line "antennas: $antennas violations (the kit has no antenna rules)"
puts "route: $line"
puts $report $line

# route in detail
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer \
  -output_drc $layout_dir/route_drc.rpt
set violations [detailed_route_num_drvs]
set line "detailed route: $violations violations left"
puts "route: $line"
puts $report $line

# fill every row, the pin keep-outs too
# The keep-outs in the macro channels cut the rows there, and the cells
# between them would be left with n-wells that reach no tap. Placement is
# over, so the keep-outs are lifted and filled like the rest of the row.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# save the routed design
write_db $layout_dir/route.odb

# time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
report_clock_trees $report "Extracted after detailed routing"
close $report
