# Hold estimate error of the repair stages

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
set layout_dir $::env(LAYOUT_DIR)
set signoff_spef $::env(SIGNOFF_SPEF)
set out_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# read the routed design in both modes at both corners, as the repairs do
read_corners
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_modes
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# hold slack of every endpoint at the fast corner of each mode
proc endpoint_slacks {} {
  global clocks_of
  set slacks [dict create]
  foreach scene {fast shift_fast} {
    foreach path [find_timing_paths -path_delay min -corner $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1000] {
      set key "$scene [get_full_name [get_property $path endpoint]]"
      dict set slacks $key [get_property $path slack]
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set clocks_of($key) [list [expr {$launch eq "" ? "none" : [get_name $launch]}] [get_name $capture]]
    }
  }
  puts "reports: [dict size $slacks] endpoints timed"
  return $slacks
}

# time each stage's estimate of the same layout
# The clock tree stage estimates every wire from placement, its clock wires
# on M5. The routing stage estimates from the global routes, and the routed
# repair reads the flow's own extraction.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
puts "reports: placement estimate"
set estimates(cts) [endpoint_slacks]

source $rc_script
global_route -allow_congestion
estimate_parasitics -global_routing
puts "reports: global route estimate"
set estimates(route) [endpoint_slacks]

read_spef $layout_dir/final.spef
puts "reports: flow extraction"
set estimates(route_repair) [endpoint_slacks]

read_spef $signoff_spef
puts "reports: sign-off extraction"
set reference [endpoint_slacks]

# write each endpoint's slack under every estimate
set table [open $out_dir/hold_estimates.tsv w]
puts $table "scene\tendpoint\tlaunch\tcapture\tsignoff\tcts\troute\troute_repair"
dict for {key slack} $reference {
  lassign $key scene endpoint
  set row [list $scene $endpoint {*}$clocks_of($key) [format %.2f $slack]]
  foreach stage {cts route route_repair} {
    lappend row [expr {[dict exists $estimates($stage) $key] ? [format %.2f [dict get $estimates($stage) $key]] : "none"}]
  }
  puts $table [join $row \t]
}
close $table
puts "reports: wrote $out_dir/hold_estimates.tsv"
