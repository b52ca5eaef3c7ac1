# Floorplan

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

# read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design npe

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measure the netlist
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# size the core from the measured area
# The height is a whole number of 2.16 um steps, so that both edges lie on
# the row pair pitch (0.54 um) and on the M4 track pitch (0.048 um), and a
# macro flush with the north edge keeps its M4 pins on track.
set height_step 2.16
set site_width 0.054
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
  puts "floorplan: $cell_count cells of [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
  puts "floorplan: core [format %.3f $core_width] x [format %.2f $core_height] um, fixed by the settings"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $height_step) * $height_step}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  puts "floorplan: $cell_count cells of [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
  puts "floorplan: core area = ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization\
    = [format %.1f $core_area] um2"
  puts "floorplan: height = sqrt(core area / $aspect_ratio) to a $height_step um step = [format %.2f $core_height] um"
  puts "floorplan: width = core area / height to a site = [format %.3f $core_width] um,\
    ratio [format %.3f [expr {$core_width / $core_height}]]"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "floorplan: utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]] %"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# find the macros by master, in the order of their names
proc macros_of {block master} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

set staging [macros_of $block fakeram_256x128]
set residency [macros_of $block fakeram_256x64]
set frontier [macros_of $block fakeram7_256x34]
set queue [macros_of $block fakeram7_64x28]
foreach {name list count} [list staging $staging 8 residency $residency 4 frontier $frontier 2 queue $queue 2] {
  if {[llength $list] != $count} {
    error "floorplan: expected $count $name macros, found [llength $list]"
  }
}

# place one macro, lower left at x y in microns, on the M4 track grid
# Macros placed back to back keep the wide-metal spacing of M4 (0.072 um)
# between their obstructions.
set track_step 0.048
set macro_spacing 0.072
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_at {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at [format {%.3f %.3f} $x $y] $orient"
}

# place a pair whose pin edges face a shared channel
# The western macro is mirrored so that its pins face east. Returns the
# channel box and the east edge of the pair.
proc place_pair {west east x y} {
  global dbu channel_width track_step
  set west_width [expr {[[$west getMaster] getWidth] / double($dbu)}]
  set east_width [expr {[[$east getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
  place_at $west $x $y MY
  set channel_west [expr {$x + $west_width}]
  set channel_east [snap [expr {$channel_west + $channel_width}] $track_step]
  place_at $east $channel_east $y R0
  set pair_east [expr {$channel_east + $east_width}]
  return [list [list $channel_west $y $channel_east [expr {$y + $height}]] $pair_east]
}

set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set channels {}

# ports of an interface
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# macros
# A block in another outline arranges its macros and pins in a script of
# its own, which its settings name.
if {[info exists arrangement_script]} {
  source $arrangement_script
} else {
  # staging row along the south edge, group A (macros 0 to 3) to the west
  set x [snap [expr {$core_west + $staging_west_gap}] $track_step]
  set staging_west $x
  foreach {west east} $staging {
    lassign [place_pair $west $east $x $core_south] channel pair_east
    lappend channels $channel
    set x [snap [expr {$pair_east + $macro_spacing}] $track_step]
  }
  set staging_east $pair_east
  set east_gap [expr {$core_east - $staging_east}]
  if {$east_gap < $macro_edge_clearance} {
    error "floorplan: staging row ends [format %.2f $east_gap] um from the east edge,\
      under $macro_edge_clearance um"
  }

  # residency and frontier pairs along the north edge, centred
  set north_row [concat $residency $frontier]
  set row_width 0.0
  foreach {west east} $north_row {
    set row_width [expr {$row_width + $channel_width + $track_step \
      + ([[$west getMaster] getWidth] + [[$east getMaster] getWidth]) / double($dbu)}]
  }
  set north_height [expr {[[[lindex $residency 0] getMaster] getHeight] / double($dbu)}]
  set north_y [expr {$core_north - $north_height}]
  set x [snap [expr {$core_west + ($core_width - $row_width) / 2}] $track_step]
  set north_west $x
  foreach {west east} $north_row {
    lassign [place_pair $west $east $x $north_y] channel pair_east
    lappend channels $channel
    set x [snap [expr {$pair_east + $macro_spacing}] $track_step]
  }
  set north_east $pair_east
  if {$north_east > $core_east - $macro_edge_clearance} {
    error "floorplan: north row does not fit between the edges"
  }

  # descriptor queue near the west edge's northern half, pins facing east
  # The macros are only 6 um tall, and the power grid reaches them through the
  # M8 straps alone. Each is placed one M8 pitch above the other, at the height
  # where it spans a strap of either net.
  set queue_x [snap [expr {$core_west + $macro_edge_clearance + 2.0}] $track_step]
  set queue_y [expr {$core_south + $m8_offset - 1.25 \
    + $power_pitch * round(0.7 * $core_height / $power_pitch)}]
  foreach inst $queue {
    place_at $inst $queue_x [snap $queue_y $track_step] MY
    set queue_y [expr {$queue_y + $power_pitch}]
  }
}

# rows, endcaps and taps
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# keep the pin edges clear in the channels
# A hard strip along each pin edge, beyond the endcaps, keeps cells and their
# M1 to M3 pins out of the way of the routes into the macros' M4 pins. The
# middle of the channel stays open for the data registers and the hold
# buffers of the macro inputs. Partial blockages are not used, because the
# global placer then left cells over the macros, far from any legal row.
set endcap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set inset [expr {$macro_halo + $endcap_width + $site_width}]
foreach channel $channels {
  lassign $channel west south east north
  create_blockage -region [list [expr {$west + $inset}] $south [expr {$west + $inset + $pin_keepout}] $north]
  create_blockage -region [list [expr {$east - $inset - $pin_keepout}] $south [expr {$east - $inset}] $north]
}

# pins by interface
if {[info exists arrangement_script]} {
  puts "floorplan: pins placed by $arrangement_script"
} elseif {[info exists pin_abstract]} {
  # place every signal pin where a released abstract has it
  # A grade that drops into the same slot takes its pins, layers and order
  # from the abstract rather than from its own placement. The shapes are
  # copied exactly, since a pin placer centres them and rounds odd widths.
  set stream [open $pin_abstract]
  set pin ""
  set placed 0
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $pin ni {VDD VSS}} {
          set box [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]
          set shape [odb::dbBPin_create [$block findBTerm $pin]]
          odb::dbBox_create $shape [[ord::get_db_tech] findLayer $layer] {*}$box
          $shape setPlacementStatus PLACED
          incr placed
          set pin ""
        }
      }
    }
  }
  close $stream
  set ports [llength [get_ports *]]
  if {$placed != $ports} {
    error "floorplan: $pin_abstract places $placed pins, the netlist has $ports ports"
  }
  puts "floorplan: $placed pins placed as in $pin_abstract"
} else {
  set die_middle [expr {$die_height / 2}]
  set_io_pin_constraint -pin_names [concat [port_names dsc_*] [port_names cpl_*]] \
    -region left:[format %.3f $die_middle]-[format %.3f $die_height]
  set_io_pin_constraint -pin_names [port_names smem_*] \
    -region left:0-[format %.3f $die_middle]
  set_io_pin_constraint -pin_names [port_names axi_*] \
    -region right:*
  set south_pins [concat [port_names *_clk] [port_names *_rst_n] [port_names test_mode] [port_names scan_*]]
  set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[format %.3f [expr {$staging_east + 1.0}]]-[format %.3f [expr {$die_width - 1.0}]]
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

# report
set free_area [expr {$core_width * $core_height - $macro_area}]
puts "floorplan: free area [format %.1f $free_area] um2, cells fill [format %.1f [expr {100.0 * $cell_area / $free_area}]] %"
puts "floorplan: with 5 % more cells for the late ECO they fill\
  [format %.1f [expr {105.0 * $cell_area / $free_area}]] %, under the placement density of [expr {int(100 * $place_density)}] %"
if {![info exists arrangement_script]} {
  puts "floorplan: staging row [format %.2f $staging_west]-[format %.2f $staging_east] um,\
    north row [format %.2f $north_west]-[format %.2f $north_east] um"
}

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
