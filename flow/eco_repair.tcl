# ECO: timing repair under the late capacitance

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_common.tcl
set layout_dir $::env(LAYOUT_DIR)
set banned [read_ban_list $::env(ECO_BAN_LIST)]

# read the replaced design with its late extracted wires
read_eco_corners
read_db $layout_dir/eco_replace.odb
set ::clock_tree_built 1
read_eco_modes
source $::env(ECO_RC)
set_dont_use [concat $dont_use_cells $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $layout_dir/eco_replace.spef
set report [open $layout_dir/eco_repair.rpt w]
report_eco_slack $report "Before the repair"

# note each cell and net, then free the rows
set before [note_cells]
set nets_before [note_nets]
remove_fillers
global_route -start_incremental

# repair setup by sizing alone, then hold
# Cells keep their places and pins here, so that the repair changes as few
# signed-off cells as it can. Only the cells it adds or resizes are
# legalized after it. Hold repair pads only the ends under the margin,
# since the router would else pad every narrow end against coupling, which
# took 1,670 buffers on a layout that met the margin.
set repair_options {-skip_cell_moves -skip_placing_again}
repair_timing -setup -setup_margin 0 -sequence size {*}$repair_options
repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only {*}$repair_options
report_eco_slack $report "After sizing and hold repair, estimated"

# repair what sizing left with buffers too
if {[scene_slack all max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_remap {*}$repair_options
}

# legalize the new and resized cells alone
set changes [changed_cells $before]
legalize_only [concat [dict get $changes added] [dict get $changes resized]]
set changes [changed_cells $before]
set nets [unroute_changed $nets_before [concat {*}[dict values $changes]]]
foreach kind {added removed resized moved} {
  set line [format "repair: %-8s %6d cells" $kind [llength [dict get $changes $kind]]]
  puts $report $line
  puts "eco: $line"
}
puts $report "repair: $nets nets routed again"

# route the changed nets, fill and save
route_changed_nets $report eco_repair
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $layout_dir/final.v

# time the final layout under the late capacitance
read_late_wires $layout_dir/final.spef
report_eco_slack $report "After the repair, late capacitance"
close $report
