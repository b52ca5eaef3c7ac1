# Layout flow, 950 MHz core grade

set core_clk_period 1052
source [file join [file dirname [info script]] npe_flow.sdc]
