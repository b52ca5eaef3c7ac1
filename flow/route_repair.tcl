# Timing repair on the routed layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the routed design with its extracted wires
read_corners
read_db $layout_dir/route.odb
set ::clock_tree_built 1
read_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $layout_dir/route.spef
set report [open $layout_dir/route_repair.rpt w]
report_clock_trees $report "Extracted before the repair"

# note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair hold, then setup, on the extracted wires
# The earlier stages leave the endpoints that their estimates read too
# high, and this repair is the last that sees them.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $routed_hold_margin
repair_timing -setup -setup_margin 0
detailed_placement

# unroute the nets of every new, resized or moved cell
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set changed_nets [$net getName] $net
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set line [format "repair: %d cells new, resized or moved, %d nets routed again" $changed_cells [dict size $changed_nets]]
puts "route: $line"
puts $report $line

# route the changed nets
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer \
  -output_drc $layout_dir/route_repair_drc.rpt
set violations [detailed_route_num_drvs]
set line "detailed route after repair: $violations violations left"
puts "route: $line"
puts $report $line

# fill every row
filler_placement $filler_cells
global_connect
check_placement -verbose

# save the routed design
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $layout_dir/final.v

# time the extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_clock_trees $report "Extracted after the repair"
close $report
