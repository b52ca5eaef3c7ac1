# Settings of the 950 MHz core grade

# updated kit
source [file dirname [info script]]/kit_update.tcl

# outline of the 850 MHz block
set fixed_core_size {266.490 168.48}

# macro power at the 950 MHz core clock
set macro_power_mw {fakeram_256x128 6.71 fakeram_256x64 3.36 fakeram7_256x34 3.36 fakeram7_64x28 3.36}

# pins of release 1.0, from its abstract
set pin_abstract views/pre_eco/npe.lef

# spare groups, placed by the flow
set spare_groups 1
set spare_ban_list $kit_update_dir/ban_list.txt

# input port registers clocked at the mean arrival
set port_clock_to_mean 1
