# Layout flow

# The layout flow times the functional mode with scan_en free, so that the clock gates' registers and the
# shift paths stay timed and get their hold repair there too. Sign-off then holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] npe_func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan enable and test mode, from the tester
# test_mode is left free as well, because a net held constant gets no slew repair, and its input buffer
# drives both reset selects, 250 um apart.
set_input_delay {*}$core 0 [get_ports {scan_en test_mode}]
