# Congestion map of the placed block

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# route globally and write the congestion of every gcell
# Heat maps fill only with the viewer running, so this script runs in it
# and ends it here. The macros read high, because their obstructions take
# M1 to M4.
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(CSV)
puts "reports: wrote $::env(CSV)"
exit
