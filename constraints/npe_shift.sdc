# Scan shift mode

set sdc_dir [file dirname [info script]]

# Both clock pins are driven in phase by the tester at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# The clocks are in phase here, so paths between them, the lockup latches included, are timed as on one clock.

# Pass each reset pin straight through its synchronizer, so that scan controls the resets.
set_case_analysis 1 [get_ports test_mode]
# Select the scan input of every scan flop and hold every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir common.sdc]
source /opt/signoff/sdc.tcl

# ports on core_clk, with core_rst_n and the scan ports
set core [at_mean_arrival core_clk]
set core_inputs [get_ports -filter "direction == input" {dsc_* cpl_* smem_* core_rst_n scan_in*}]
set core_outputs [get_ports -filter "direction == output" {dsc_* cpl_* smem_* scan_out*}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports on fab_clk, with fab_rst_n
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports -filter "direction == input" {axi_* fab_rst_n}]
set fabric_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# D pins fed from the other clock
# scan_en selects SI in this mode, so no D pin is read while the chains shift, and a capture never
# pulses core_clk and fab_clk together (integration notes, section Scan). A D pin fed from the other
# clock's flops therefore has no hold relation here, although the flop's hold arc at D holds no
# condition on SE. SI pins, lockup latches, ports and paths within one clock stay timed, and the scan
# check shifts with each clock 2 ns ahead of the other.
set core_d_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "lib_pin_name == D"]
set fabric_d_pins [get_pins -of_objects [all_registers -clock fab_clk -edge_triggered] -filter "lib_pin_name == D"]
# D pins of core_clk flops fed by fab_clk flops: no hold relation in shift, as above.
set_false_path -hold -from [all_registers -clock fab_clk -edge_triggered] -to $core_d_pins
# D pins of fab_clk flops fed by core_clk flops: no hold relation in shift, as above.
set_false_path -hold -from [all_registers -clock core_clk -edge_triggered] -to $fabric_d_pins
