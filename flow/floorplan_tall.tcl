# Macros and pins of the tall outline

# staging stack at the west
# Group A's pairs (macros 0 to 3) lie along the south edge and group B's
# directly above them, so that each channel runs from the south edge to the
# top of the stack and holds the write and drain registers of both groups.
set staging_height [expr {[[[lindex $staging 0] getMaster] getHeight] / double($dbu)}]
set staging_west [snap [expr {$core_west + $staging_west_gap}] $track_step]
set y $core_south
foreach group [list [lrange $staging 0 3] [lrange $staging 4 7]] {
  set x $staging_west
  foreach {west east} $group {
    lassign [place_pair $west $east $x $y] channel pair_east
    lappend channels $channel
    set x [snap [expr {$pair_east + $macro_spacing}] $track_step]
  }
  set staging_north [expr {$y + $staging_height}]
  set y [snap [expr {$staging_north + $macro_spacing}] $track_step]
}
set staging_east $pair_east

# middle row on the stack: frontier pair at the west end, residency pairs east of it
# The tracker is placed north of the row, over the frontier pair, where the
# fetch unit under the AXI pins also pulls it.
set middle_y [snap [expr {$staging_north + $macro_spacing + $middle_row_gap}] $track_step]
set middle_height [expr {[[[lindex $residency 0] getMaster] getHeight] / double($dbu)}]
set x $staging_west
foreach {west east} [concat $frontier $residency] {
  lassign [place_pair $west $east $x $middle_y] channel middle_east
  lappend channels $channel
  set x [snap [expr {$middle_east + $macro_spacing}] $track_step]
}
if {$middle_east > $core_east - $macro_edge_clearance} {
  error "floorplan: the middle row ends [format %.2f [expr {$core_east - $middle_east}]] um from the east edge,\
    under $macro_edge_clearance um"
}
set middle_north [expr {$middle_y + $middle_height}]

# descriptor queue east of the stack, pins facing east
# Each macro spans one strap of either net on M8, one M8 pitch above the
# other, as in the 850 MHz block.
set queue_width [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set queue_x [snap [expr {$core_east - $queue_east_gap - $queue_width}] $track_step]
set queue_y [expr {$core_south + $m8_offset - 1.25 + $power_pitch * round($queue_south / $power_pitch)}]
foreach inst $queue {
  place_at $inst $queue_x [snap $queue_y $track_step] MY
  set queue_y [expr {$queue_y + $power_pitch}]
}

puts "floorplan: staging stack [format %.2f $staging_west]-[format %.2f $staging_east] um east,\
  up to [format %.2f $staging_north] um"
puts "floorplan: middle row [format %.2f $staging_west]-[format %.2f $middle_east] um east,\
  [format %.2f $middle_y]-[format %.2f $middle_north] um north,\
  [format %.2f [expr {$core_north - $middle_north}]] um below the north edge"

# pins on their edges
# The shared-memory pins lie under the stack, whose east edge must end
# their span, and the descriptor and completion pins east of it.
lassign $pins_shared_memory edge span_start span_end
if {abs($span_end - $staging_east) > 0.5} {
  error "floorplan: the shared-memory pins end at $span_end um, the staging stack at [format %.2f $staging_east] um"
}
set edge_names {south bottom north top east right west left}
foreach {setting ports} [list pins_shared_memory [port_names smem_*] \
    pins_descriptor [concat [port_names dsc_*] [port_names cpl_*]] \
    pins_axi [port_names axi_*] \
    pins_control [concat [port_names *_clk] [port_names *_rst_n] [port_names test_mode] [port_names scan_*]]] {
  lassign [set $setting] edge span_start span_end
  set_io_pin_constraint -pin_names $ports -region [dict get $edge_names $edge]:$span_start-$span_end
  puts "floorplan: [llength $ports] pins on the $edge edge from $span_start to $span_end um"
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
