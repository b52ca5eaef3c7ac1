# Boundary timing of the hand-off views

source [file dirname [info script]]/../../flow/view_libraries.tcl
set side $::env(BOUNDARY_SIDE)
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set view_dir $::env(VIEW_DIR)
set out_dir $::env(BOUNDARY_OUT)
set liberty $view_dir/npe_$corner.lib
if {[info exists ::env(BOUNDARY_LIBERTY)]} {
  set liberty $::env(BOUNDARY_LIBERTY)
}
set constraints constraints/npe_$mode.sdc
if {[info exists ::env(BOUNDARY_SDC)] && $::env(BOUNDARY_SDC) ne ""} {
  set constraints $::env(BOUNDARY_SDC)
}
file mkdir $out_dir

# The view is held to the flat block timed without the credit of the clock
# path that a register shares with the reference register, because the view
# has no clock path inside to share. The tolerance covers the interpolation
# of the view's tables between their slew and load points, up to 1.7 ps on
# the routed block, and lies well below the error of a view of another
# corner or of one with the input driver counted into its arcs, 10 ps and more.
set tolerance 3.0

# The reset pins are bounded by a largest delay that leaves out the clock
# latency inside the block, which the view's setup arcs hold, so that bound
# is not compared.
set uncompared {{reset in_to_reg setup}}

# port groups by interface
set groups {
  dsc {dsc_*}
  cpl {cpl_*}
  smem {smem_*}
  axi {axi_*}
  reset {core_rst_n fab_rst_n}
  scan {scan_in* scan_out*}
}

proc fail {message} {
  puts "boundary: FAIL, $message"
  exit 1
}

# worst slack of each kind of path from or to a set of ports
# Every endpoint is taken, so that a path between ports can be told apart
# from a path to or from a register.
proc port_paths {ports direction check} {
  set found {}
  if {$direction eq "input"} {
    set paths [find_timing_paths -path_delay $check -from $ports -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set paths [find_timing_paths -path_delay $check -to $ports -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {$direction eq "input"} {
      set kind [expr {[$end is_top_level_port] ? "in_to_out" : "in_to_reg"}]
    } elseif {[$start is_top_level_port]} {
      continue
    } else {
      set kind reg_to_out
    }
    set slack [get_property $path slack]
    if {![dict exists $found $kind] || $slack < [dict get $found $kind]} {
      dict set found $kind $slack
    }
  }
  return $found
}

# rows of group, kind, check and slack for every port group
proc boundary_rows {} {
  global groups
  set rows {}
  foreach {group patterns} $groups {
    foreach direction {input output} {
      set ports [get_ports -quiet -filter "direction == $direction" $patterns]
      if {![llength $ports]} {
        continue
      }
      foreach check {max min} {
        dict for {kind slack} [port_paths $ports $direction $check] {
          lappend rows [list $group $kind [dict get {max setup min hold} $check] $slack]
        }
      }
    }
  }
  return $rows
}

# worst and total negative setup and hold of the whole block, and the worst of each capturing clock
proc block_rows {} {
  set rows {}
  foreach check {max min} {
    set name [dict get {max setup min hold} $check]
    set paths [find_timing_paths -path_delay $check -group_path_count 1]
    lappend rows [list block all $name [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
    lappend rows [list block total_negative $name [total_negative_slack -$check]]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set paths [find_timing_paths -path_delay $check -to [get_clocks $clock] -group_path_count 1]
      if {[llength $paths]} {
        lappend rows [list block $clock $name [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
      }
    }
  }
  return $rows
}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file [join [lmap value $row {expr {[string is double -strict $value] ? [format %.3f $value] : $value}}] \t]
  }
  close $file
}

proc read_rows {path} {
  if {![file exists $path]} {
    fail "no results in $path"
  }
  set file [open $path]
  set rows {}
  foreach line [split [string trim [read $file]] \n] {
    lappend rows [split $line \t]
  }
  close $file
  return $rows
}

# clock arrival at the reference register of each clock, from the view's table
proc view_reference {view_dir mode corner} {
  set file [open $view_dir/npe_clocks.csv]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines 0] ne "mode,corner,clock,mean_ps,reference_pin,early_ps,late_ps"} {
    fail "$view_dir/npe_clocks.csv has an unknown header"
  }
  set found {}
  foreach line [lrange $lines 1 end] {
    lassign [split $line ,] row_mode row_corner clock mean pin early late
    if {$row_mode eq $mode && $row_corner eq $corner} {
      dict set found $clock [list $pin $early $late]
    }
  }
  if {![dict size $found]} {
    fail "$view_dir/npe_clocks.csv has no clock of $mode at $corner"
  }
  return $found
}

# the SDC view's commands, continuation lines joined
proc sdc_commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set commands {}
  foreach line [split [string map [list \\\n " "] $text] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    lappend commands $line
  }
  return $commands
}

set results $out_dir/${side}_${mode}_$corner.tsv
puts "boundary: $side timing of $mode at $corner"
if {$side in {flat sdc}} {
  # the flat block with its extracted wires
  foreach lib [corner_liberty_files $corner] {
    read_liberty $lib
  }
  read_verilog $view_dir/npe.v
  link_design npe
  read_spef $view_dir/npe_$corner.spef
  set ::clock_tree_built 1
  if {$side eq "flat"} {
    puts "boundary: constraints $constraints"
    read_sdc $constraints
  } else {
    # The SDC view must read alone, so nothing else is sourced.
    foreach command [sdc_commands $view_dir/npe_$mode.sdc] {
      if {[regexp {^\s*source\s} $command]} {
        fail "$view_dir/npe_$mode.sdc sources a file: $command"
      }
    }
    read_sdc $view_dir/npe_$mode.sdc
  }
  read_spef $view_dir/npe_$corner.spef

  set rows [concat [boundary_rows] [block_rows]]
  if {$side eq "flat"} {
    # the same without the credit of shared clock paths, which the view can't take
    set sta_crpr_enabled 0
    foreach row [boundary_rows] {
      lappend rows [lreplace $row 1 1 [lindex $row 1]/shared_clock_off]
    }
    set sta_crpr_enabled 1

    # the reference registers that the constraints chose
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      lassign [at_mean_arrival $clock] -> name -> pin
      with_output_to_variable arrival [list report_arrival -digits 3 $pin]
      if {![regexp -- [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $arrival -> early late]} {
        fail "no rising arrival of $clock at [get_full_name $pin]"
      }
      lappend rows [list reference $clock early $early] [list reference $clock late $late]
    }
  }
  write_rows $results $rows
  puts "boundary: wrote [llength $rows] figures to $results"
  if {$side eq "flat"} {
    exit 0
  }

  # the SDC view must time the block exactly as the constraints do
  set flat [read_rows $out_dir/flat_${mode}_$corner.tsv]
  set expected {}
  foreach row $flat {
    if {[lindex $row 0] ne "reference" && ![string match */shared_clock_off [lindex $row 1]]} {
      dict set expected [join [lrange $row 0 2] " "] [lindex $row 3]
    }
  }
  set differences 0
  set compared 0
  foreach row [read_rows $results] {
    set key [join [lrange $row 0 2] " "]
    if {![dict exists $expected $key]} {
      puts "boundary: $key only with the SDC view"
      incr differences
      continue
    }
    incr compared
    if {abs([lindex $row 3] - [dict get $expected $key]) > 0.0015} {
      puts "boundary: $key [lindex $row 3] ps with the SDC view, [dict get $expected $key] ps with the constraints"
      incr differences
    }
    dict unset expected $key
  }
  dict for {key value} $expected {
    puts "boundary: $key only with the constraints"
    incr differences
  }
  if {$differences} {
    fail "the SDC view of $mode times the block otherwise than the constraints at $corner, in $differences of [expr {$compared + [dict size $expected]}] figures"
  }
  puts "boundary: pass, the SDC view of $mode gives the same $compared figures as the constraints at $corner"
  exit 0
}

# one-cell top around the Liberty view
if {$mode ne "func"} {
  fail "the Liberty views hold the functional mode only"
}
foreach lib [corner_liberty_files $corner] {
  read_liberty $lib
}
read_liberty $liberty
set widths {}
set directions {}
foreach pin [get_lib_pins -of_objects [get_lib_cells */npe]] {
  set name [get_property $pin name]
  set direction [get_property $pin direction]
  if {$direction ni {input output}} {
    continue
  }
  set index ""
  regexp {^(\w+)\[(\d+)\]$} $name -> name index
  dict set directions $name $direction
  if {$index ne ""} {
    dict lappend widths $name $index
  }
}
set top $out_dir/npe_top_$corner.v
set file [open $top w]
puts $file "module npe_top ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range ""
  if {[dict exists $widths $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $widths $name]]:0\] "
  }
  puts $file "  $direction $range$name;"
}
puts $file "  npe u_npe ([join [lmap name [dict keys $directions] {format .%s(%s) $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design npe_top

# apply the SDC view with the budgets moved to the clock pins
# The view's arcs hold the block's clock tree, so each budget gets the
# arrival of its reference register in place of the register itself. The
# derates stay: the view's setup and hold arcs carry the block's derates
# already, and its clock-to-output arcs are derated by the top like any cell.
set reference [view_reference $view_dir $mode $corner]
set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (-min |-max )?-add_delay -reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
set moved 0
set skipped 0
foreach command [sdc_commands $view_dir/npe_$mode.sdc] {
  if {[regexp {^current_design } $command]} {
    incr skipped
    continue
  }
  if {[regexp -- $pattern $command -> direction value clock side rest]} {
    if {![dict exists $reference $clock]} {
      fail "no reference arrival of $clock at $corner"
    }
    lassign [dict get $reference $clock] pin early late
    set sides [expr {$side eq "" ? {max min} : [string range [string trim $side] 1 end]}]
    foreach side $sides {
      set shift [dict get [list input,max $late input,min $early output,max [expr {-$early}] output,min [expr {-$late}]] \
        $direction,$side]
      set_${direction}_delay [expr {$value + $shift}] -clock [get_clocks $clock] -$side -add_delay {*}[eval list $rest]
    }
    incr moved
    continue
  }
  eval $command
}
puts "boundary: moved $moved budgets to the clock pins, left out $skipped commands"
if {!$moved} {
  fail "no budget of the SDC view has a reference register"
}
set rows [boundary_rows]
write_rows $results $rows
puts "boundary: wrote [llength $rows] figures to $results"

# compare with the flat block
set flat {}
foreach row [read_rows $out_dir/flat_${mode}_$corner.tsv] {
  dict set flat [join [lrange $row 0 2] " "] [lindex $row 3]
}
dict for {clock values} $reference {
  lassign $values pin early late
  foreach {edge value} [list early $early late $late] {
    set key "reference $clock $edge"
    if {![dict exists $flat $key] || abs([dict get $flat $key] - $value) > 0.0015} {
      fail "the view's $edge arrival of $clock at $corner, $value ps, is not the flat block's"
    }
  }
}
set report [open $out_dir/boundary_$corner.rpt w]
set header [format "%-6s %-11s %-5s %9s %9s %9s %8s" group kind check view flat "flat(1)" diff]
puts $report "Boundary timing at $corner, $mode mode: $liberty against the flat block"
puts $report $header
puts "boundary: $header"
set failures 0
set view_keys {}
foreach row $rows {
  lassign $row group kind check slack
  set key "$group $kind $check"
  lappend view_keys $key
  set credit_off "$group $kind/shared_clock_off $check"
  if {![dict exists $flat $key] || ![dict exists $flat $credit_off]} {
    puts "boundary: $key has a path in the view and none in the flat block"
    incr failures
    continue
  }
  set full [dict get $flat $key]
  set plain [dict get $flat $credit_off]
  set difference [expr {$slack - $plain}]
  set line [format "%-6s %-11s %-5s %9.1f %9.1f %9.1f %8.1f" $group $kind $check $slack $plain $full $difference]
  if {$key in $uncompared} {
    append line "  not compared, a bound without clock latency"
  } elseif {abs($difference) > $tolerance || $slack > $full + $tolerance} {
    append line "  beyond $tolerance ps"
    incr failures
  }
  puts $report $line
  puts "boundary: $line"
}
foreach group {dsc cpl smem axi} {
  foreach key [list "$group in_to_reg setup" "$group in_to_reg hold" "$group reg_to_out setup" "$group reg_to_out hold"] {
    if {$key ni $view_keys} {
      puts "boundary: $key has no path in the view"
      incr failures
    }
  }
}
dict for {key value} $flat {
  lassign $key group kind check
  if {$group ni {reference block} && ![string match */shared_clock_off $kind] && $key ni $view_keys} {
    puts "boundary: $key has a path in the flat block and none in the view"
    incr failures
  }
}
if {![llength [lsearch -all -index 1 $rows in_to_out]]} {
  puts $report "No path runs from an input to an output, in the view or in the flat block."
  puts "boundary: no path runs from an input to an output"
}
puts $report "(1) with the credit of clock paths that a register shares with the reference register"
close $report
if {$failures} {
  fail "the Liberty view $liberty differs from the flat block at $corner in $failures figures, beyond $tolerance ps"
}
puts "boundary: pass, the Liberty view agrees with the flat block at $corner within $tolerance ps in [llength $rows] figures"
