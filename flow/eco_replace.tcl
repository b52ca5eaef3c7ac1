# ECO: replace the banned cells

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/eco_common.tcl
set layout_dir $::env(LAYOUT_DIR)
set banned [read_ban_list $::env(ECO_BAN_LIST)]

# read the signed-off design in both modes at three corners
read_eco_corners
read_db $::env(ECO_START_DIR)/final.odb
set ::clock_tree_built 1
read_eco_modes
source $::env(ECO_RC)
set_dont_use [concat $dont_use_cells $banned]
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $layout_dir/eco_replace.rpt w]

# time the signed-off layout under the late capacitance
read_late_wires $layout_dir/start.spef
report_eco_slack $report "Signed-off layout, late capacitance"

# Replacements by family
# A family is a cell name without its drive and flavour. A banned inverter
# or buffer takes the smallest legal drive of the listed families that is no
# weaker than its own. A banned inverting gate becomes its non-inverting twin
# with the same pins and an inverter behind it, or else the gate pair given
# here: the first gate drives a new net (@) into the second, which drives
# the old output. AOI331 takes a pair because its twin names one pin C, not
# C1.
set repeater_families {
  INV {INV} CKINVDC {CKINVDC INV}
  BUF {BUF} HB1 {BUF} HB2 {BUF} HB3 {BUF} HB4 {BUF}
}
set gate_pairs {
  AOI311 {AND3 {A A1 B A2 C A3} NOR3 {A @ B B C C}}
  OAI311 {OR3 {A A1 B A2 C A3} NAND3 {A @ B B1 C C1}}
  AOI321 {AND3 {A A1 B A2 C A3} AOI211 {A1 B1 A2 B2 B @ C C}}
  OAI321 {OR3 {A A1 B A2 C A3} OAI211 {A1 B1 A2 B2 B @ C C}}
  OAI322 {OA22 {A1 B1 A2 B2 B1 C1 B2 C2} OAI31 {A1 A1 A2 A2 A3 A3 B @}}
  OAI32 {OR2 {A B1 B B2} OAI31 {A1 A1 A2 A2 A3 A3 B @}}
  AOI331 {AO33 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3} NOR2 {A @ B C1}}
  A2O1A1O1I {AO21 {A1 A1 A2 A2 B B} AOI21 {A1 @ A2 C B D}}
}

# split a kit cell name into family, drive and flavour
proc cell_parts {name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  if {[regexp {^(.+?)x(\d*)p(\d+)$} $base -> family whole fraction]} {
    set drive [expr {[scan 0$whole %d] + [scan "0.$fraction" %f]}]
  } elseif {![regexp {^(.+?)x(\d+)f?$} $base -> family drive]} {
    return {}
  }
  return [list $family $drive $flavour]
}

# find the legal cells of a family in one flavour, smallest area first
# Only the ban decides here. The flow's own don't-use list bars the xp sizes
# of every gate from repair, but a banned gate's pair may need one.
set legal [dict create]
proc legal_cells {family flavour} {
  global banned legal
  if {[dict exists $legal $family,$flavour]} {
    return [dict get $legal $family,$flavour]
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      set parts [cell_parts $name]
      if {![llength $parts] || [lindex $parts 0] ne $family || [lindex $parts 2] ne $flavour || $name in $banned} {
        continue
      }
      lappend found [list $name [lindex $parts 1] [expr {[$master getWidth] * [$master getHeight]}]]
    }
  }
  set found [lsort -real -index 2 $found]
  dict set legal $family,$flavour $found
  return $found
}

proc smallest_cell {family flavour} {
  set cells [legal_cells $family $flavour]
  if {![llength $cells]} {
    error "no legal $family cell in flavour $flavour"
  }
  return [lindex $cells 0 0]
}

proc master_pins {name} {
  set master [[ord::get_db] findMaster $name]
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
  }
  return [lsort $pins]
}

proc master_output {name} {
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      return [$mterm getName]
    }
  }
  error "$name has no output"
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# put a new cell down where it is to be legalized from
proc place_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# list the banned instances by cell
set block [ord::get_db_block]
set targets {}
set by_cell [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned} {
    lappend targets $inst
    dict incr by_cell $master
  }
}
puts $report "Banned instances in the signed-off layout: [llength $targets]"
foreach master [lsort [dict keys $by_cell]] {
  puts $report [format "  %-28s %6d" $master [dict get $by_cell $master]]
}
puts $report ""
puts "eco: [llength $targets] banned instances of [dict size $by_cell] cells"

# note each cell's master and place, then free the rows
set before [note_cells]
set nets_before [note_nets]
remove_fillers
global_route -start_incremental

# replace each banned instance where it stands
set csv [open $layout_dir/replaced.csv w]
puts $csv "old_instance,old_master,new_instances,new_masters"
set freed {}
set count 0
foreach inst $targets {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [cell_parts $master] family drive flavour
  set tag eco_[regsub -all {[^A-Za-z0-9]+} [string trim $name _] _]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  incr count

  # inverter or buffer: the same function at a legal drive
  if {[dict exists $repeater_families $family]} {
    set choice ""
    foreach other [dict get $repeater_families $family] {
      foreach cell [legal_cells $other $flavour] {
        lassign $cell cell_name cell_drive
        if {$cell_drive >= $drive && ($choice eq "" || $cell_drive < [lindex $choice 1])} {
          set choice $cell
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq "" || [master_pins [lindex $choice 0]] ne [master_pins $master]} {
      error "$name: no legal cell of the same function and pins for $master"
    }
    replace_cell $name [lindex $choice 0]
    lappend freed $name
    puts $csv "$name,$master,$name,[lindex $choice 0]"
    continue
  }

  # inverting gate with a non-inverting twin: the twin and an inverter
  set output [output_pin $inst]
  set output_net [[$output getNet] getName]
  set output_name [[$output getMTerm] getName]
  set twin ""
  if {[regexp {^(AO|OA)I(\d+)$} $family -> stem digits]} {
    set twin $stem$digits
  }
  if {$twin ne "" && [llength [legal_cells $twin $flavour]]
      && [master_pins [smallest_cell $twin $flavour]] eq [master_pins $master]} {
    set gate [smallest_cell $twin $flavour]
    set inverter [smallest_cell INV $flavour]
    replace_cell $name $gate
    make_net ${tag}_n
    disconnect_pin $output_net $name/$output_name
    connect_pin ${tag}_n $name/$output_name
    make_instance ${tag}_inv $inverter
    connect_pin ${tag}_n ${tag}_inv/A
    connect_pin $output_net ${tag}_inv/[master_output $inverter]
    place_at ${tag}_inv [expr {$x + [[$inst getMaster] getWidth]}] $y $orient
    lappend freed $name ${tag}_inv
    puts $csv "$name,$master,$name ${tag}_inv,$gate $inverter"
    continue
  }

  # inverting gate without a twin: a legal gate pair
  if {![dict exists $gate_pairs $family]} {
    error "$name: no replacement for $master"
  }
  lassign [dict get $gate_pairs $family] first_family first_pins second_family second_pins
  set first [smallest_cell $first_family $flavour]
  set second [smallest_cell $second_family $flavour]
  set nets [dict create @ ${tag}_n]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  delete_instance $name
  make_net ${tag}_n
  make_instance ${tag}_a $first
  make_instance ${tag}_b $second
  foreach {pin source} $first_pins {
    connect_pin [dict get $nets $source] ${tag}_a/$pin
  }
  connect_pin ${tag}_n ${tag}_a/[master_output $first]
  foreach {pin source} $second_pins {
    connect_pin [dict get $nets $source] ${tag}_b/$pin
  }
  connect_pin [dict get $nets $output_name] ${tag}_b/[master_output $second]
  place_at ${tag}_a $x $y $orient
  place_at ${tag}_b [expr {$x + [[[ord::get_db] findMaster $first] getWidth]}] $y $orient
  lappend freed ${tag}_a ${tag}_b
  puts $csv "$name,$master,${tag}_a ${tag}_b,$first $second"
}
close $csv
global_connect
puts "eco: replaced $count banned instances"

# make sure no banned cell is left
set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr left
  }
}
if {$left} {
  error "$left banned instances are left"
}

# legalize the new and replaced cells alone
legalize_only $freed
set changes [changed_cells $before]
set nets [unroute_changed $nets_before [concat {*}[dict values $changes]]]
foreach kind {added removed resized moved} {
  set line [format "replacement: %-8s %6d cells" $kind [llength [dict get $changes $kind]]]
  puts $report $line
  puts "eco: $line"
}
puts $report "replacement: $nets nets routed again"

# route the changed nets, fill and save
route_changed_nets $report eco_replace
write_db $layout_dir/eco_replace.odb

# time the replaced layout under the late capacitance
read_late_wires $layout_dir/eco_replace.spef
report_eco_slack $report "After replacement, late capacitance"
close $report
