# Port register clocks

# The port budgets count from the mean clock arrival at the registers. A
# register that takes an input port sees the early arrival at the reference
# register against its own late arrival in the hold check, so even at the
# mean it needs hold buffers for the derates of two unshared clock paths,
# and more for any lateness of its own. Each such register, or the clock gate
# in front of it, is moved up its branch to the net whose arrival brings it
# nearest a small lead on the mean at the fast corner. Sourced by the clock
# tree stage once the trees are timed.

# find the registers that an input port reaches through buffers alone
proc port_registers {port_name} {
  global block
  set registers {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# find the clock pin that moves: a clock gate's input, else the register's own
proc moving_clock_pin {register} {
  set driver [driver_iterm [[$register findITerm CLK] getNet]]
  while {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {![string match clkbuf* [$inst getName]]} {
      break
    }
    set driver [driver_iterm [[$inst findITerm A] getNet]]
  }
  return [$register findITerm CLK]
}

# arrival at a database pin in a scene
proc iterm_latency {iterm clock scene} {
  return [pin_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock $scene]
}

# collect the pins to move, with the latest of their port registers
set moving [dict create]
foreach pattern {dsc_* cpl_* smem_* axi_*} {
  foreach port [get_ports -filter "direction == input" $pattern] {
    set port_name [get_full_name $port]
    foreach register [port_registers $port_name] {
      set clock [get_name [lindex [get_property [get_pins [$register getName]/CLK] clocks] 0]]
      set latency [pin_latency [get_pins [$register getName]/CLK] $clock fast]
      set pin [moving_clock_pin $register]
      set key [[$pin getInst] getName]
      if {![dict exists $moving $key] || [lindex [dict get $moving $key] 2] < $latency} {
        dict set moving $key [list $pin $clock $latency]
      }
    }
  }
}

# move each pin up its branch
set moved 0
set offsets_before {}
set offsets_after {}
dict for {key entry} $moving {
  lassign $entry pin clock latency
  set mean [mean_clock_arrival $clock fast]
  set late [expr {$latency - $mean}]
  lappend offsets_before $late
  set arrival [iterm_latency $pin $clock fast]

  # walk up the buffers of the branch, noting the arrival at each one's input
  set target [expr {-$port_clock_lead}]
  set best_net ""
  set best_offset $late
  set driver [driver_iterm [$pin getNet]]
  while {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
    set input [[$driver getInst] findITerm A]
    set offset [expr {$late - ($arrival - [iterm_latency $input $clock fast])}]
    if {abs($offset - $target) < abs($best_offset - $target)} {
      set best_net [$input getNet]
      set best_offset $offset
    }
    set driver [driver_iterm [$input getNet]]
  }
  if {$best_net eq "" || abs($late - $target) - abs($best_offset - $target) < $port_clock_window} {
    lappend offsets_after $late
    continue
  }
  $pin disconnect
  $pin connect $best_net
  incr moved
  lappend offsets_after $best_offset
  puts $report [format "  %s/%s to %s, %+.1f ps to %+.1f ps" $key [[$pin getMTerm] getName] [$best_net getName] \
    $late $best_offset]
}
estimate_parasitics -placement

set line [format "port registers: %d clock pins, %d moved up their branch; register arrival less the mean at FF\
  median %+.1f ps and latest %+.1f ps before, about %+.1f ps and %+.1f ps after" \
  [dict size $moving] $moved [percentile $offsets_before 0.5] [tcl::mathfunc::max {*}$offsets_before] \
  [percentile $offsets_after 0.5] [tcl::mathfunc::max {*}$offsets_after]]
puts "cts: $line"
puts $report $line
