# Settings of the 950 MHz core grade

# the 850 MHz block's outline, pins, spares and kit
source [file dirname [info script]]/block_850.tcl

# macro power at the 950 MHz core clock
set macro_power_mw {fakeram_256x128 6.71 fakeram_256x64 3.36 fakeram7_256x34 3.36 fakeram7_64x28 3.36}
