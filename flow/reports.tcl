# Helpers of the layout reports

# name the unit of an instance, from the first level of its name
proc unit_of {name} {
  if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

# strip the bit index from a pin or port name
proc bus_of {name} {
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# name the unit of a pin, or port for a port
proc pin_unit {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [unit_of [get_full_name [get_cells -of_objects $pin]]]
}

# check that every net with a load has parasitics
# Extraction leaves out the nets of outputs that drive nothing (unused
# carry outputs and SRAM read bits), which the timer lists as unannotated.
proc check_parasitics {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
    error "reports: no count of unannotated drivers in:\n$text"
  }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    error "reports: no count of partially unannotated drivers in:\n$text"
  }
  if {$partial} {
    error "reports: $spef leaves $partial drivers partially unannotated"
  }
  set listed 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    incr listed
    set driver [[ord::get_db_block] findITerm $name]
    if {$driver eq "NULL"} {
      set driver [[ord::get_db_block] findBTerm $name]
    }
    if {$driver eq "NULL"} {
      error "reports: cannot find the unannotated driver $name"
    }
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      error "reports: $spef has no parasitics for [$net getName], which $name drives"
    }
  }
  if {$listed < $count} {
    error "reports: $count unannotated drivers counted but $listed listed"
  }
  puts "reports: parasitics from $spef, $count drivers without parasitics drive nothing"
}

# read the early or late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock side {scene ""}} {
  set command [list report_arrival -digits 3 $pin]
  if {$scene ne ""} {
    set command [linsert $command 1 -scene $scene]
  }
  with_output_to_variable text $command
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {$side eq "early" ? $early : $late}]
}
