# Settings of the derivative in the tall outline

# updated kit
source [file dirname [info script]]/kit_update.tcl

# outline of the tall slot
set fixed_core_size {168.48 266.490}
set die_size {172.80 270.81}

# macros and pins
set arrangement_script [file dirname [info script]]/floorplan_tall.tcl
set middle_row_gap 0.0
set queue_east_gap 20.0
set queue_south 30.0

# pin edges
# The shared-memory pins end at the staging stack's east edge, which the
# arrangement script checks against this span.
set pins_shared_memory {south 0.0 121.20}
set pins_descriptor {south 122.40 172.80}
set pins_axi {north 0.0 172.80}
set pins_control {east 90.27 180.54}

# spare groups, placed by the flow
set spare_groups 1
set spare_ban_list $kit_update_dir/ban_list.txt
set spare_grid_search 1

# a buffer beside each input pin whose first cell lies further inside
set port_buffer_reach 10.0

# input port registers clocked at the mean arrival
set port_clock_to_mean 1
