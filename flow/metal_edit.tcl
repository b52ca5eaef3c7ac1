# Metal-only change: connect the spares

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
read_db $::env(METAL_START_DIR)/final.odb
set block [ord::get_db_block]

# note the pins of each signal net before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# find an instance's pin, or stop
proc find_pin {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# apply the plan
# A spare that the change uses is ordinary logic from then on, so it loses
# its dont_touch. Its pins leave their tie net before they join the change. The
# joined net's loads move to the change's output, all but the change's own
# inputs.
set plan [open $::env(METAL_PLAN)]
set edits 0
while {[gets $plan line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - inst_name pin_name net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal: no net $net_name"
      }
      set iterm [find_pin $block $inst_name $pin_name]
      [$iterm getInst] setDoNotTouch 0
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    loads {
      lassign $line - from_name to_name skip
      set from [$block findNet $from_name]
      set to [$block findNet $to_name]
      if {$from eq "NULL" || $to eq "NULL"} {
        error "metal: no net $from_name or $to_name"
      }
      foreach iterm [$from getITerms] {
        if {[[$iterm getInst] getName] in $skip} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          continue
        }
        $iterm disconnect
        $iterm connect $to
      }
    }
    default {
      error "metal: cannot read the plan line '$line'"
    }
  }
  incr edits
}
close $plan
puts "metal: $edits edits applied"

# Unroute every net whose pins changed, and list them.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend changed $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set list [open $layout_dir/changed_nets.txt w]
puts $list [join [lsort $changed] "\n"]
close $list
puts "metal: [llength $changed] nets changed and unrouted"
write_db $layout_dir/metal_edit.odb
write_def $layout_dir/metal_edit.def

# Hold every other net as it is: its wires become special wiring in a
# scratch copy, so that the router sees them as fixed shapes of their net
# and routes the changed nets alone. Routing from this database itself
# crashes, so the copy goes out as DEF.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  foreach bterm [$net getBTerms] {
    $bterm setSpecial
  }
  incr held
}
puts "metal: $held nets held as special wiring in the scratch copy"
write_def $layout_dir/metal_scratch.def
