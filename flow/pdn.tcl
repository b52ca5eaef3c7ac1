# Power grid

source [file dirname [info script]]/settings.tcl
set layout_dir $::env(LAYOUT_DIR)

read_db $layout_dir/scan.odb
foreach lib $liberty_files {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 and M8 both run east to west. The M8 straps lie between the M6 straps,
# and each crossing of an M5 and an M8 strap gets a via stack through M6 and
# M7, so M7 carries no straps and keeps its tracks for signals. M8 and M9
# carry no signals, so both take their straps at the half pitch over the
# whole core: the staging macros draw 4.3 W/mm2 against 1.6 W/mm2 for the
# block, and the descriptor queue macros lie midway between VSS bumps.
set dense_pitch [expr {$power_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.212 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch $dense_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch $dense_pitch -offset $m9_offset

# vias, with cut pitches that keep the V6, V7 and V8 spacing rules
# A stack from M5 to M8 has at most eight rows of cuts, so that its M6 pad
# stays 0.6 um tall: a pad as tall as the 1.4 um M8 strap breaks M6's
# largest width of 0.64 um (rule M6.W.2).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# M5 straps cross each macro's horizontal M4 supply pins. The grids' halo is
# narrower than the rows' so that the rails beside a macro keep their vias.
# The descriptor queue macros are short and meet few M8 straps, so their M5
# straps are wider to spread the current.
set grid_halo [list [expr {$macro_halo / 2}] [expr {$macro_halo / 2}]]
define_pdn_grid -name macros -macro -halo $grid_halo -voltage_domains CORE \
  -cells {fakeram_256x128|fakeram_256x64|fakeram7_256x34}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

define_pdn_grid -name queue -macro -halo $grid_halo -voltage_domains CORE \
  -cells fakeram7_64x28
add_pdn_stripe -grid queue -layer M5 -width 0.504 -spacing 0.576 -pitch 2.16 -offset 0.6
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/pdn.odb
write_def $layout_dir/pdn.def

# static drop on this floorplan, from the macros alone
source [file dirname [info script]]/ir.tcl
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

# feed points along each M9 strap under the bump pads
# Each rail has its bumps on a 50 um grid, VSS at the block's origin and VDD
# offset by half a pitch in both directions. Bumps whose pads overlap the
# block's edge count too. A strap under a pad gets a point every 2 um.
set ir_dir $layout_dir/ir
file mkdir $ir_dir
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set report [open $layout_dir/ir_floorplan.rpt w]
puts $report "Static drop on the floorplan, macros only"
puts $report "bump pitch $bump_pitch um, pad $bump_pad um, supply $supply_voltage V"
foreach {net_name origin} [list VDD [expr {$bump_pitch / 2}] VSS 0.0] {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set points {}
  for {set bump_x $origin} {$bump_x < $die_width + $bump_pad / 2} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y $origin} {$bump_y < $die_height + $bump_pad / 2} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_west strap_south strap_east strap_north
        set strap_x [expr {($strap_west + $strap_east) / 2}]
        if {abs($strap_x - $bump_x) > $bump_pad / 2} {
          continue
        }
        for {set y [expr {$bump_y - $bump_pad / 2}]} {$y <= $bump_y + $bump_pad / 2} {set y [expr {$y + 2.0}]} {
          if {$y >= $strap_south && $y <= $strap_north} {
            lappend points [format {%.3f %.3f %.3f} $strap_x $y [expr {$strap_east - $strap_west}]]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "pdn: no feed point for $net_name"
  }
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set sources_toml [open $ir_dir/$net_name.sources.toml w]
  puts $sources_toml "sources.$net_name = \[[join [lmap point $points {format {["M9", %s, %s]} {*}[lrange $point 0 1]}] ", "]\]"
  close $sources_toml
  set source_file $ir_dir/$net_name.vsrc
  set stream [open $source_file w]
  foreach point $points {
    lassign $point x y width
    puts $stream "$x, $y, $width, $volts"
  }
  close $stream
  lassign [static_drop $net_name $volts $source_file $ir_dir/$net_name.voltage.csv] worst pins
  set drop_pct [expr {100.0 * $worst / $supply_voltage}]
  set line [format "%s: %d feed points, %d pins, worst drop %.2f mV, %.2f %% of %.2f V, %s the limit of %.1f %%" \
    $net_name [llength $points] $pins [expr {1000 * $worst}] $drop_pct $supply_voltage \
    [expr {$drop_pct <= $ir_limit_pct ? "within" : "OVER"}] $ir_limit_pct]
  puts "pdn: $line"
  puts $report $line
}
close $report
