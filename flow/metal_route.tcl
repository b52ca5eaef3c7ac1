# Metal-only change: route the changed nets alone

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the scratch copy, in which every held net is special wiring
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/metal_scratch.def
set_routing_layers -signal $signal_layers -clock $clock_layers

# route in the signal layers
global_route -congestion_report_file $layout_dir/metal_congestion.rpt
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_signal_layer \
  -output_drc $layout_dir/metal_route_drc.rpt
set violations [detailed_route_num_drvs]
puts "metal: detailed route: $violations violations left"
if {$violations > 0} {
  error "the router left $violations violations, see $layout_dir/metal_route_drc.rpt"
}
write_def $layout_dir/metal_routed_scratch.def
