# Settings of the 850 MHz block

# updated kit
source [file dirname [info script]]/kit_update.tcl

# outline fixed at RTL freeze
set fixed_core_size {266.490 168.48}

# pins of release 1.0, from its abstract
set pin_abstract views/pre_eco/npe.lef

# spare groups, placed by the flow
set spare_groups 1
set spare_ban_list $kit_update_dir/ban_list.txt

# input port registers clocked at the mean arrival
set port_clock_to_mean 1
