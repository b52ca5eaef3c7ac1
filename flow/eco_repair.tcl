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

# repair setup by sizing alone
repair_timing -setup -setup_margin 0 -sequence sizeup

# repair hold only where an end misses the margin
# The repair also pads ends that meet the margin narrowly, against
# coupling: in a trial on the r07 layout it added 1,670 buffers where no end
# missed the margin.
if {[scene_slack all min] < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin
}
report_eco_slack $report "After sizing and hold repair, estimated"

# repair what sizing left with pin swaps and buffers
if {[scene_slack all max] < 0} {
  repair_timing -setup -setup_margin 0 -sequence sizeup,swap,buffer
}

# legalize the new and changed cells alone
set changes [changed_cells $before]
legalize_only [concat {*}[dict values $changes]]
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
write_db $layout_dir/eco_repair.odb
write_def $layout_dir/eco_repair.def

# time the repaired layout under the late capacitance
read_late_wires $layout_dir/eco_repair.spef
report_eco_slack $report "After the repair, late capacitance"
close $report
