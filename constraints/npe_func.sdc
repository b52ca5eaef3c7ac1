# Functional mode

set sdc_dir [file dirname [info script]]

# core clock, 850 MHz unless a grade's constraints set the period first
if {![info exists core_clk_period]} {
  set core_clk_period 1176
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, 1 GHz
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Select the synchronized resets, as in normal operation.
set_case_analysis 0 [get_ports test_mode]
# Select the functional data input of every scan flop and let each clock gate follow its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir common.sdc]
source /opt/signoff/sdc.tcl

# SM descriptor and completion channels, across the crossbar
set core [at_mean_arrival core_clk]
set sm_inputs [get_ports -filter "direction == input" {dsc_* cpl_*}]
set sm_outputs [get_ports -filter "direction == output" {dsc_* cpl_*}]
set_input_delay {*}$core -max 590 $sm_inputs
set_input_delay {*}$core -min 0 $sm_inputs
set_output_delay {*}$core -max 590 $sm_outputs
set_output_delay {*}$core -min 0 $sm_outputs

# shared-memory write port, adjacent
set_input_delay {*}$core -max 470 [get_ports smem_credit]
set_input_delay {*}$core -min 0 [get_ports smem_credit]
set smem_outputs [get_ports -filter "direction == output" smem_*]
set_output_delay {*}$core -max 470 $smem_outputs
set_output_delay {*}$core -min 0 $smem_outputs

# AXI read master, across the cluster
set fabric [at_mean_arrival fab_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fabric -max 550 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 550 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# crossings between core_clk and fab_clk
# Core to fabric passes Gray pointers or two-flop synchronizers only, so bound it to one fabric period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk] 1000
# Fabric to core passes Gray pointers or two-flop synchronizers only, so bound it to one fabric period.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk] 1000
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# asynchronous resets
# An input delay of 0 gives each reset a start point for its bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
# core_rst_n is asynchronous and enters through a reset synchronizer, so bound it like a crossing.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
# fab_rst_n is asynchronous and enters through a reset synchronizer, so bound it like a crossing.
set_max_delay -ignore_clock_latency -from [get_ports fab_rst_n] 1000
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# scan ports, idle in this mode
set_input_delay {*}$core 0 [get_ports scan_in*]
set_output_delay {*}$core 0 [get_ports scan_out*]
# The chains shift only in the shift mode, which holds the scan inputs to their budget, so bound them loosely here.
set_max_delay 1000 -from [get_ports scan_in*]
# The chains shift only in the shift mode, which holds the scan outputs to their budget, so leave them untimed here.
set_false_path -to [get_ports scan_out*]
