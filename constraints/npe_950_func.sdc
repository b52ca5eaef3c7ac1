# Functional mode, 950 MHz core grade

# core clock, 950 MHz
# Every other figure is that of the 850 MHz block. The port budgets are wire
# delays across the cluster, so they stay absolute times.
set core_clk_period 1052
source [file join [file dirname [info script]] npe_func.sdc]
