# Spare cell groups

# group content
# A late change in control logic decodes, compares, adds and selects, and
# may need a register. Each entry is a type, its cell and its count.
set group_cells {
  inv   INVx2_ASAP7_75t_L   3
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  xor2  XOR2x1_ASAP7_75t_L  1
  xnor2 XNOR2x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  fa    FAx1_ASAP7_75t_L    1
  flop  SDFHx1_ASAP7_75t_R  2
  clk   BUFx4_ASAP7_75t_L   1
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
set target_pitch 20.0
set spare_limit_pct 2.5

# clock gate of the spare flops
set spare_clock_gate ICGx4_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# check that every cell is in the kit and allowed, and count a group
proc check_group_cells {banned} {
  global group_cells
  set group_size 0
  foreach {type master count} $group_cells {
    if {[[ord::get_db] findMaster $master] eq "NULL" || [get_lib_cells -quiet */$master] eq ""} {
      error "spares: $master is missing from the kit's LEF or Liberty"
    }
    if {$master in $banned} {
      error "spares: $master is banned by the kit update"
    }
    incr group_size $count
  }
  return $group_size
}

# area that a box takes of a row
proc overlap {box row} {
  lassign $box x_min y_min x_max y_max
  set width [expr {min($x_max, [$row xMax]) - max($x_min, [$row xMin])}]
  set height [expr {min($y_max, [$row yMax]) - max($y_min, [$row yMin])}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# add up the rows' area and the part of it that the keep-outs take
proc row_areas {rows keepouts} {
  set row_area 0.0
  foreach row $rows {
    set row_area [expr {$row_area + double([$row dx]) * [$row dy]}]
  }
  set keepout_area 0.0
  foreach keepout $keepouts {
    foreach row $rows {
      set keepout_area [expr {$keepout_area + [overlap $keepout $row]}]
    }
  }
  return [list $row_area $keepout_area]
}

# tell whether a point lies in a row and outside every keep-out
proc free_point {x y} {
  global rows keepouts
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return 0
    }
  }
  foreach row $rows {
    if {$x >= [$row xMin] && $x < [$row xMax] && $y >= [$row yMin] && $y < [$row yMax]} {
      return 1
    }
  }
  return 0
}

# lay the square grid over the core, skipping macros and keep-outs
# The grid's origin lies half a step inside the core unless given. Returns
# the sites and the count of grid points skipped.
proc grid_sites {core step {offset_x ""} {offset_y ""}} {
  if {$offset_x eq ""} {
    set offset_x [expr {$step / 2}]
  }
  if {$offset_y eq ""} {
    set offset_y [expr {$step / 2}]
  }
  set sites {}
  set skipped 0
  for {set y [expr {[$core yMin] + $offset_y}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $offset_x}]} {$x < [$core xMax]} {incr x $step} {
      if {[free_point $x $y]} {
        lappend sites [list $x $y]
      } else {
        incr skipped
      }
    }
  }
  return [list $sites $skipped]
}

# sort points into buckets of one pitch
proc bucket_points {points size} {
  set buckets [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend buckets [expr {$x / $size}],[expr {$y / $size}] $point
  }
  return $buckets
}

# list the cells further than reach from every site
proc uncovered_cells {cells sites reach} {
  set buckets [bucket_points $sites $reach]
  set reach_squared [expr {double($reach) * $reach}]
  set left {}
  foreach cell $cells {
    lassign $cell x y
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    set covered 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
          continue
        }
        foreach site [dict get $buckets [expr {$column + $dx}],[expr {$row + $dy}]] {
          lassign $site site_x site_y
          if {($x - $site_x) ** 2 + ($y - $site_y) ** 2 <= $reach_squared} {
            set covered 1
            break
          }
        }
        if {$covered} break
      }
      if {$covered} break
    }
    if {!$covered} {
      lappend left $cell
    }
  }
  return $left
}

# add sites until every point is within reach of one
# Each extra site goes where it covers the most of the points left, chosen
# among those points on a lattice of the given step.
proc cover_points {sites left reach lattice} {
  while {[llength $left]} {
    set candidates [dict create]
    foreach cell $left {
      lassign $cell x y
      dict set candidates [expr {$x / $lattice}],[expr {$y / $lattice}] $cell
    }
    set buckets [bucket_points $left $reach]
    set best ""
    set best_count 0
    dict for {key candidate} $candidates {
      lassign $candidate x y
      set column [expr {$x / $reach}]
      set row [expr {$y / $reach}]
      set count 0
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
            foreach cell [dict get $buckets [expr {$column + $dx}],[expr {$row + $dy}]] {
              lassign $cell cell_x cell_y
              if {($x - $cell_x) ** 2 + ($y - $cell_y) ** 2 <= double($reach) * $reach} {
                incr count
              }
            }
          }
        }
      }
      if {$count > $best_count} {
        set best $candidate
        set best_count $count
      }
    }
    lappend sites $best
    set left [uncovered_cells $left [list $best] $reach]
  }
  return $sites
}

# plan a group's cells around its site, a few rows deep
# The cells go in rows of about 3 um, so that each finds a legal place
# close by. Returns the name, cell and snapped place of each.
proc plan_group {group site_x site_y} {
  global group_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x0 [expr {$site_x - round(1.6 * $dbu)}]
  set x $x0
  set y [expr {$site_y - 2 * $row_height}]
  set plan {}
  foreach {type master count} $group_cells {
    set width [[[ord::get_db] findMaster $master] getWidth]
    for {set k 0} {$k < $count} {incr k} {
      set name [format "spare_g%02d_%s_%d" $group $type $k]
      if {$x + $width > $x0 + round(3.2 * $dbu)} {
        set x $x0
        incr y $row_height
      }
      set snap_x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
      set snap_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
      lappend plan [list $name $master $snap_x $snap_y]
      incr x $width
    }
  }
  return $plan
}

# find the centre of each group from its cells
proc group_centres {members count} {
  set block [ord::get_db_block]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    set cells [lmap name [dict get $members $index] {$block findInst $name}]
    foreach inst $cells {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}]]
  }
  return $centres
}

# measure the largest distance from a point to its nearest centre, in um
proc farthest_point {points centres step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0.0
  set buckets [bucket_points $centres $step]
  foreach cell $points {
    lassign $cell x y
    set column [expr {$x / $step}]
    set row [expr {$y / $step}]
    set nearest ""
    for {set ring 2} {$nearest eq "" || $nearest > ($ring - 1) * $step} {incr ring} {
      set nearest ""
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {![dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
            continue
          }
          foreach centre [dict get $buckets [expr {$column + $dx}],[expr {$row + $dy}]] {
            lassign $centre centre_x centre_y
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
              set nearest $distance
            }
          }
        }
      }
    }
    set farthest [expr {max($farthest, $nearest / $dbu)}]
  }
  return $farthest
}

# tie every input of a group low from the group's own tie cell
# The high tie drives a net of its own with no load, so that a change that
# uses it adds a load and no connection to an unconnected cell. The group's
# clock buffer and the flops' clock pins are left for the clock.
proc tie_group {index names} {
  set block [ord::get_db_block]
  set prefix [format "spare_g%02d" $index]
  make_net ${prefix}_low
  connect_pin ${prefix}_low ${prefix}_tielo_0/L
  make_net ${prefix}_high
  connect_pin ${prefix}_high ${prefix}_tiehi_0/H
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND CLOCK} && [$mterm getName] ne "CLK"
          && ![string match *_clk_* $name]} {
        connect_pin ${prefix}_low [$inst getName]/[$mterm getName]
      }
    }
  }
}

# keep every repair off the spares
# The flag is set once the cells are connected, because the database
# refuses a new connection to a cell that carries it.
proc keep_spares {} {
  set_dont_touch [get_cells spare_*]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
