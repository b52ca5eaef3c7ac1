# Layout flow

# The layout flow times the functional mode with scan_en free, so that the clock gates' registers and the
# shift paths stay timed and get their hold repair there too. Sign-off then holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] npe_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan enable, from the tester
set_input_delay {*}$core 0 [get_ports scan_en]
