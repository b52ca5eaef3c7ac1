# Static drop

# The kit gives M8 and M9 no resistance, so they take 0.4 ohm a square
# (0.01 kohm/um at the 0.04 um minimum width) as sign-off does.
source $rc_script
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# give each macro its fixed power
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
  }
}

# solve one supply net from its feed points and return its worst drop in volts
proc static_drop {net_name volts source_file voltage_file} {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file
  set worst 0.0
  set pins 0
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $volts))}]
    incr pins
  }
  close $stream
  if {$pins == 0} {
    error "no pin voltage of $net_name in $voltage_file"
  }
  return [list $worst $pins]
}
