# Spare cell groups at placement

source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/spare_groups.tcl
set spare_report [open $layout_dir/spares.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# report a line to the log and to the spare report
proc spare_note {line} {
  global spare_report
  puts $spare_report $line
  puts "place: spares: $line"
}

# check that every cell is in the kit and allowed
set banned [read_ban_list $spare_ban_list]
set group_size [check_group_cells $banned]
foreach master [list $spare_clock_gate $spare_tie_low $spare_tie_high] {
  if {[[ord::get_db] findMaster $master] eq "NULL" || $master in $banned} {
    error "spares: $master is missing from the kit or banned by the kit update"
  }
}

# measure the free standard-cell area
# The rows leave out the macros and their halos, and the floorplan's
# blockages keep the macros' pin edges clear.
set rows [lmap row [$block getRows] {$row getBBox}]
set keepouts [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
lassign [row_areas $rows $keepouts] row_area keepout_area
set free_area [expr {($row_area - $keepout_area) / $dbu / $dbu}]

# derive the pitch from the free area
set grid_groups [expr {int($free_area / ($target_pitch * $target_pitch))}]
set pitch [expr {sqrt($free_area / $grid_groups)}]
spare_note [format "free standard-cell area %.1f um2 (rows %.1f, %d pin keep-outs %.1f), pitch %.2f um" \
  $free_area [expr {$row_area / $dbu / $dbu}] [llength $keepouts] [expr {$keepout_area / $dbu / $dbu}] $pitch]

set step [expr {round($pitch * $dbu)}]

# list the free places in the rows on a 1 um lattice
# The cells still move in the timing-driven placement and repair, so the
# groups must reach every place in the rows that a cell can take. Each point
# stands for the square of the lattice around it, so a cell lies within
# 0.71 um of the point of the square that holds its centre.
set lattice_points [dict create]
foreach row $rows {
  set y [expr {([$row yMin] + [$row yMax]) / 2}]
  for {set x [$row xMin]} {$x < [$row xMax]} {incr x [expr {$dbu / 4}]} {
    set column [expr {$x / $dbu}]
    set line [expr {$y / $dbu}]
    if {[dict exists $lattice_points $column,$line]} {
      continue
    }
    set inside 0
    foreach keepout $keepouts {
      lassign $keepout x_min y_min x_max y_max
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set lattice_points $column,$line [list [expr {$column * $dbu + $dbu / 2}] [expr {$line * $dbu + $dbu / 2}]]
    }
  }
}
set free_points [dict values $lattice_points]

# lay the square grid over the core, skipping macros and keep-outs, and
# cover the places that it leaves out of reach
# The places beside the macros and in the channels between them can be
# further than the pitch from every site, because the sites over the macros
# are skipped. The reach is 1 um short of the pitch, as in the ECO. In an
# outline cut up by channels the grid's origin decides how many sites that
# takes, so the settings can ask for the origin, in quarter steps of the
# pitch, that needs the fewest.
set reach [expr {round(($pitch - 1.0) * $dbu)}]
set quarters [expr {$spare_grid_search ? {2 3 0 1} : {2}}]
set best {}
foreach quarter_x $quarters {
  foreach quarter_y $quarters {
    lassign [grid_sites $core $step [expr {$step * $quarter_x / 4}] [expr {$step * $quarter_y / 4}]] grid grid_skipped
    set left [uncovered_cells $free_points $grid $reach]
    set covered [cover_points $grid $left $reach $dbu]
    if {[llength $quarters] > 1} {
      spare_note [format "grid origin at %d/4 and %d/4 of the pitch: %d grid sites and %d extra" \
        $quarter_x $quarter_y [llength $grid] [expr {[llength $covered] - [llength $grid]}]]
    }
    if {$best eq {} || [llength $covered] < [llength [lindex $best 0]]} {
      set best [list $covered $grid $grid_skipped [llength $left]]
    }
  }
}
lassign $best sites grid skipped uncovered_at_grid
set grid_sites [llength $grid]
set extra_sites [expr {[llength $sites] - $grid_sites}]
spare_note [format "%d grid sites, %d skipped in macros and keep-outs, %d extra sites for %d of %d places out of reach" \
  $grid_sites $skipped $extra_sites $uncovered_at_grid [llength $free_points]]

# note the rows and what already takes room in them
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]

# mark a box as taken in every row that it crosses
proc take {x_min y_min x_max y_max} {
  global taken core row_height
  set y [expr {[$core yMin] + (($y_min - [$core yMin]) / $row_height) * $row_height}]
  for {} {$y < $y_max} {incr y $row_height} {
    dict lappend taken $y [list $x_min $x_max]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach keepout $keepouts {
  take {*}$keepout
}

# find the free site nearest x in the row at y for a cell of this width
# Returns the place and the row's orientation, or nothing.
proc free_spot {y x width} {
  global row_spans taken site_width
  if {![dict exists $row_spans $y]} {
    return {}
  }
  set intervals [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set best {}
  foreach span [dict get $row_spans $y] {
    lassign $span span_min span_max orient
    set start $span_min
    foreach interval [concat $intervals [list [list $span_max $span_max]]] {
      lassign $interval low high
      set first [expr {$span_min + (($start - $span_min + $site_width - 1) / $site_width) * $site_width}]
      set last [expr {$span_min + ((min($low, $span_max) - $width - $span_min) / $site_width) * $site_width}]
      if {$last >= $first} {
        set spot [expr {$span_min + round(double($x - $span_min) / $site_width) * $site_width}]
        set spot [expr {max($first, min($last, $spot))}]
        if {$best eq {} || abs($spot - $x) < abs([lindex $best 0] - $x)} {
          set best [list $spot $orient]
        }
      }
      set start [expr {max($start, $high)}]
      if {$start >= $span_max} {
        break
      }
    }
  }
  return $best
}

# put a new cell on the free site nearest a point, searching nearby rows
proc put_cell {name x y status} {
  global block core row_height
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set row_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set best {}
  for {set offset 0} {$offset <= 20} {incr offset} {
    if {$best ne {} && $offset * $row_height > [lindex $best 0]} {
      break
    }
    foreach candidate_y [lsort -unique [list [expr {$row_y - $offset * $row_height}] [expr {$row_y + $offset * $row_height}]]] {
      set spot [free_spot $candidate_y $x $width]
      if {$spot eq {}} {
        continue
      }
      set distance [expr {hypot([lindex $spot 0] - $x, $candidate_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $spot 0] $candidate_y [lindex $spot 1]]
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free site near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for $name"
  }
  lassign $best distance spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus $status
  take $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $row_height}]
  return $distance
}

# put each group down around its site, fixed
# The placer then places the logic around the groups.
set spares {}
set members [dict create]
set group 0
set largest_move 0.0
proc put_groups {sites} {
  global spares members group largest_move dbu
  foreach site $sites {
    foreach cell [plan_group $group {*}$site] {
      lassign $cell name master x y
      make_instance $name $master
      set largest_move [expr {max($largest_move, [put_cell $name $x $y FIRM] / $dbu)}]
      lappend spares $name
      dict lappend members $group $name
    }
    incr group
  }
}
put_groups $sites

# add groups for the places that the groups left out of reach
# A group beside a macro or a keep-out can land a few microns from its site,
# and its centre then moves away from places at the edge of its reach.
set limit [expr {round(($pitch - 0.75) * $dbu)}]
for {set round 1} {$round <= 3} {incr round} {
  set left [uncovered_cells $free_points [group_centres $members $group] $limit]
  if {[llength $left] == 0} {
    break
  }
  set added [cover_points {} $left $reach $dbu]
  spare_note "[llength $added] more groups for [llength $left] places out of reach of the placed groups"
  put_groups $added
  set sites [concat $sites $added]
}
set centres [group_centres $members $group]
set farthest [farthest_point $free_points $centres $step]
spare_note [format "largest move from the planned place %.2f um, largest distance from a free place to a group %.2f um" \
  $largest_move $farthest]
if {$farthest > $pitch - 0.75} {
  error "spares: a free place lies [format %.2f $farthest] um from every group, over the pitch less 0.75 um"
}

# tie every input low from the group's own tie cell
for {set index 0} {$index < $group} {incr index} {
  tie_group $index [dict get $members $index]
}

# clock the groups in squares of three pitches through held-off clock gates
# Each gate hangs on core_clk, so that the clock tree takes its clock pin as
# a sink, and drives the clock buffer of each of its groups, which drives
# the group's flops. Both enables are tied low, so that the spare flops take
# no clock in any mode and stay out of the scan chains. A change that uses a
# spare flop ties its gate's enable high.
set core_clock [[[$block findBTerm core_clk] getNet] getName]
set squares [dict create]
for {set index 0} {$index < $group} {incr index} {
  lassign [lindex $sites $index] x y
  dict lappend squares [expr {($x - [$core xMin]) / (3 * $step)}],[expr {($y - [$core yMin]) / (3 * $step)}] $index
}
set gates {}
set most 0
dict for {square indexes} $squares {
  set name [format "spare_clk_%02d" [llength $gates]]
  lappend gates $name
  make_instance $name $spare_clock_gate
  make_instance ${name}_tielo $spare_tie_low
  make_instance ${name}_tiehi $spare_tie_high
  make_net ${name}_clock
  make_net ${name}_low
  make_net ${name}_high
  connect_pin $core_clock $name/CLK
  connect_pin ${name}_low ${name}_tielo/L
  connect_pin ${name}_low $name/ENA
  connect_pin ${name}_low $name/SE
  connect_pin ${name}_high ${name}_tiehi/H
  connect_pin ${name}_clock $name/GCLK
  set sum_x 0.0
  set sum_y 0.0
  foreach index $indexes {
    set prefix [format "spare_g%02d" $index]
    connect_pin ${name}_clock ${prefix}_clk_0/A
    make_net ${prefix}_clock
    connect_pin ${prefix}_clock ${prefix}_clk_0/Y
    connect_pin ${prefix}_clock ${prefix}_flop_0/CLK
    connect_pin ${prefix}_clock ${prefix}_flop_1/CLK
    lassign [[$block findInst ${prefix}_clk_0] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }

  # start the gate and its ties amid the groups' clock buffers
  # They stay movable: the clock tree stage moves every gate to the middle
  # of its loads.
  set x [expr {round($sum_x / [llength $indexes])}]
  set y [expr {round($sum_y / [llength $indexes])}]
  foreach cell [list $name ${name}_tielo ${name}_tiehi] {
    put_cell $cell $x $y PLACED
    lappend spares $cell
  }
  set most [expr {max($most, [llength $indexes])}]
}
global_connect

# count the spares by type
# The instances grow in repair and the clock tree stage, so the share here
# is an upper bound. The own spare check holds the final layout to the limit.
spare_note [format "%d groups of %d cells, %d flops behind %d held-off clock gates, at most %d groups on one" \
  $group $group_size [expr {2 * $group}] [llength $gates] $most]
foreach {type master count} $group_cells {
  spare_note [format "  %-6s %-22s %5d" $type $master [llength [lsearch -all $spares spare_g*_${type}_*]]]
}
spare_note [format "  %-6s %-22s %5d, with a tie cell of each value" clock $spare_clock_gate [llength $gates]]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr standard_cells
  }
}
spare_note [format "  %-6s %-22s %5d, %.2f %% of %d instances before repair, limit %.1f %%" all "" [llength $spares] \
  [expr {100.0 * [llength $spares] / $standard_cells}] $standard_cells $spare_limit_pct]
close $spare_report

# keep every repair off the spares, now that they are connected
keep_spares
