# Scan flop swap

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# rebuild one instance on a new master, keeping its name and nets
# The kit's flops and scan flops differ in pin count, so the master cannot
# be swapped in place. Only the pins named in dropped may go unmatched.
proc rebuild {inst master dropped} {
  global block
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    set iterm [$new findITerm $pin]
    if {$iterm ne "NULL"} {
      $iterm connect $net
    } elseif {$pin ni $dropped} {
      error "scan_swap: [$master getName] has no pin $pin for $name"
    }
  }
  return $new
}

# swap every flop for its scan twin
# SDFH has QN only. A DFFHQN keeps its polarity as it is. A DFFHQ gets an
# inverter behind QN that drives the old Q net.
set swapped 0
set inverted 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    rebuild $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt] {}
    incr swapped
  } elseif {[regexp {^DFFHQx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set name [$inst getName]
    set q_net [[$inst findITerm Q] getNet]
    set new [rebuild $inst [$db findMaster SDFHx${size}_ASAP7_75t_$vt] Q]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$new findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr swapped
    incr inverted
  } elseif {[string match DFF* $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}
puts "scan_swap: $swapped flops swapped, $inverted of them with an inverter on Q"
if {[llength $unswapped] > 0} {
  error "scan_swap: [llength $unswapped] flops have no scan twin, such as [lindex $unswapped 0]"
}
if {$swapped == 0} {
  error "scan_swap: no flop found"
}

write_db $layout_dir/scan.odb
write_def $layout_dir/scan.def
