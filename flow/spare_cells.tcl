# Spare cells

set block [ord::get_db_block]
set ::db [ord::get_db]
set ::dbu [expr {double([$block getDbUnitsPerMicron])}]

# Group contents by master stem, flip-flops first
set ::spare_cells [dict create \
  clk {SDFHx1 SDFHx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx2 BUFx2 XOR2x2 AOI22x1 OAI22x1} \
  ring {SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1 NAND2x1 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 NOR2x1
        INVx1 INVx1 INVx1 INVx2 INVx2 BUFx2 BUFx2 XOR2x2 XOR2x2 AOI22x1 AOI22x1 OAI22x1 OAI22x1}]
set ::spare_vt [dict create clk L ring R]
set ::spare_clock [dict create clk clk ring ring_clk]

# Reach of a clk group, widest grid pitch and group row length, in um
set spare_reach 20.0
set spare_pitch 28.0
set ::spare_row_length 3.5

# Sorted, merged spans
proc spans_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

proc spans_subtract {spans cuts} {
  foreach cut [spans_merge $cuts] {
    lassign $cut cut_low cut_high
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$cut_high <= $low || $cut_low >= $high} {
        lappend kept $span
        continue
      }
      if {$cut_low > $low} { lappend kept [list $low $cut_low] }
      if {$cut_high < $high} { lappend kept [list $cut_high $high] }
    }
    set spans $kept
  }
  return $spans
}

proc spans_intersect {first second} {
  set common {}
  foreach span $first {
    lassign $span low high
    foreach other $second {
      set start [expr {max($low, [lindex $other 0])}]
      set end [expr {min($high, [lindex $other 1])}]
      if {$start < $end} { lappend common [list $start $end] }
    }
  }
  return $common
}

# Row levels of the core
set level_rows [dict create]
set ::level_orient [dict create]
set ::site_width ""
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend level_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::level_orient [$box yMin] [$row getOrient]
  set ::row_height [expr {[$box yMax] - [$box yMin]}]
  if {$::site_width eq ""} {
    set ::site_width [$row getSpacing]
    set ::site_origin [lindex [$row getOrigin] 0]
  }
  if {[$row getSpacing] != $::site_width || ([lindex [$row getOrigin] 0] - $::site_origin) % $::site_width} {
    utl::error FLW 9050 "row [$row getName] is off the site grid of the first row"
  }
}
set ::level_ys [lsort -integer [dict keys $level_rows]]
set ::level_first [lindex $::level_ys 0]

# Levels that a box overlaps
proc box_levels {y_low y_high} {
  set first [expr {max(0, ($y_low - $::level_first) / $::row_height)}]
  set last [expr {min([llength $::level_ys] - 1, ($y_high - 1 - $::level_first) / $::row_height)}]
  set found {}
  for {set index $first} {$index <= $last} {incr index} {
    set y [lindex $::level_ys $index]
    if {$y < $y_high && $y + $::row_height > $y_low} { lappend found $y }
  }
  return $found
}

# Standard-cell area of each level: its rows less the placement blockages, which cover the SRAM halos and channels
set level_cuts [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [box_levels [$box yMin] [$box yMax]] { dict lappend level_cuts $y [list [$box xMin] [$box xMax]] }
}
set ::level_area [dict create]
foreach y $::level_ys {
  set cuts [expr {[dict exists $level_cuts $y] ? [dict get $level_cuts $y] : {}}]
  dict set ::level_area $y [spans_subtract [spans_merge [dict get $level_rows $y]] $cuts]
}

# Free spans: the area less fixed cells such as taps and SRAMs
set level_taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach y [box_levels [$box yMin] [$box yMax]] { dict lappend level_taken $y [list [$box xMin] [$box xMax]] }
}
set ::level_free [dict create]
foreach y $::level_ys {
  set taken [expr {[dict exists $level_taken $y] ? [dict get $level_taken $y] : {}}]
  dict set ::level_free $y [spans_subtract [dict get $::level_area $y] $taken]
}

# Pack a group's cells into rows, each led by its tie cell
proc spare_rows {domain} {
  set vt [dict get $::spare_vt $domain]
  set limit [expr {round($::spare_row_length * $::dbu)}]
  set rows {}
  set row {}
  set length 0
  foreach stem [dict get $::spare_cells $domain] {
    set master [$::db findMaster ${stem}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { utl::error FLW 9051 "no master ${stem}_ASAP7_75t_$vt is loaded" }
    if {[llength $row] && $length + [$master getWidth] > $limit} {
      lappend rows $row
      set row {}
      set length 0
    }
    lappend row $master
    incr length [$master getWidth]
  }
  lappend rows $row
  set tie [$::db findMaster TIELOx1_ASAP7_75t_$vt]
  lmap row $rows { linsert $row 0 $tie }
}

proc rows_width {rows} {
  tcl::mathfunc::max {*}[lmap row $rows { tcl::mathop::+ 0 {*}[lmap master $row { $master getWidth }] }]
}

# Nearest free place of a box of whole rows to a wanted centre, as {x level_index distance}, or {} where none fits
proc spare_place {centre_x centre_y width count} {
  set candidates {}
  for {set index 0} {$index + $count <= [llength $::level_ys]} {incr index} {
    set y [lindex $::level_ys $index]
    lappend candidates [list $index [expr {abs($y + $count * $::row_height / 2.0 - $centre_y)}]]
  }
  set best {}
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate index offset_y
    if {[llength $best] && $offset_y >= [lindex $best 2]} break
    set y [lindex $::level_ys $index]
    set spans [dict get $::level_free $y]
    for {set row 1} {$row < $count} {incr row} {
      set next [lindex $::level_ys [expr {$index + $row}]]
      if {$next != $y + $row * $::row_height} {
        set spans {}
        break
      }
      set spans [spans_intersect $spans [dict get $::level_free $next]]
    }
    foreach span $spans {
      lassign $span low high
      set x_low [expr {$::site_origin + int(ceil(double($low - $::site_origin) / $::site_width)) * $::site_width}]
      set x_high [expr {$::site_origin + int(floor(double($high - $width - $::site_origin) / $::site_width)) * $::site_width}]
      if {$x_low > $x_high} continue
      set x [expr {$::site_origin + round(($centre_x - $width / 2.0 - $::site_origin) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $x_low), $x_high)}]
      set distance [expr {hypot($x + $width / 2.0 - $centre_x, $offset_y)}]
      if {![llength $best] || $distance < [lindex $best 2]} { set best [list $x $index $distance] }
    }
  }
  return $best
}

# Largest distance from the standard-cell area to the nearest group centre, sampled about every um
proc spare_worst_distance {centres} {
  set worst 0.0
  set step [expr {round($::dbu)}]
  set level_step [expr {max(1, int(round($::dbu / $::row_height)))}]
  set last [expr {[llength $::level_ys] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    if {$index % $level_step && $index != $last} continue
    set y [expr {[lindex $::level_ys $index] + $::row_height / 2.0}]
    foreach span [dict get $::level_area [lindex $::level_ys $index]] {
      lassign $span low high
      set xs {}
      for {set x $low} {$x < $high} {incr x $step} { lappend xs $x }
      lappend xs $high
      foreach x $xs {
        set nearest ""
        foreach centre $centres {
          set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest ne "" && $nearest > $worst} { set worst $nearest }
      }
    }
  }
  expr {$worst / $::dbu}
}

# Lay the clk grid, narrowing the pitch until every point of the area is within reach
# A grid point in a keep-out moves to the nearest free place when that is within half a pitch, else it is dropped.
set clk_rows [spare_rows clk]
set clk_width [rows_width $clk_rows]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set pitch $spare_pitch
while {1} {
  set columns [expr {int(ceil($core_width / $::dbu / $pitch))}]
  set lines [expr {int(ceil($core_height / $::dbu / $pitch))}]
  set step_x [expr {$core_width / double($columns)}]
  set step_y [expr {$core_height / double($lines)}]
  set grid {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
      set place [spare_place $x $y $clk_width [llength $clk_rows]]
      if {![llength $place] || [lindex $place 2] > min($step_x, $step_y) / 2} continue
      lassign $place place_x index
      lappend grid [list $x $y [expr {$place_x + $clk_width / 2.0}] [expr {[lindex $::level_ys $index] + [llength $clk_rows] * $::row_height / 2.0}]]
    }
  }
  set worst [spare_worst_distance [lmap point $grid { lrange $point 2 3 }]]
  puts [format "Spare grid: %d x %d at %.2f x %.2f um, %d groups, worst distance %.2f um" $columns $lines \
    [expr {$step_x / $::dbu}] [expr {$step_y / $::dbu}] [llength $grid] $worst]
  if {$worst <= $spare_reach} break
  set pitch [expr {$pitch - 1.0}]
  if {$pitch < $spare_reach} { utl::error FLW 9052 "no grid of spare groups reaches every point within $spare_reach um" }
}

# Insert one group at the free place nearest a point, tie its inputs low and fix it
proc spare_group {domain number centre_x centre_y} {
  set block [ord::get_db_block]
  set rows [spare_rows $domain]
  set width [rows_width $rows]
  set place [spare_place $centre_x $centre_y $width [llength $rows]]
  if {![llength $place]} { utl::error FLW 9053 "no free place for spare group ${domain}_$number" }
  lassign $place x index
  set clock [[$block findBTerm [dict get $::spare_clock $domain]] getNet]
  if {$clock eq "NULL"} { utl::error FLW 9054 "no net on the [dict get $::spare_clock $domain] port" }
  set prefix spare_${domain}_$number
  set count 0
  set area 0.0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set y [lindex $::level_ys [expr {$index + $row}]]
    set low [odb::dbNet_create $block ${prefix}_low_$row]
    set cell_x $x
    foreach master [lindex $rows $row] {
      set name [expr {[string match TIELO* [$master getName]] ? "${prefix}_tie_$row" : "${prefix}_[incr count]"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $::level_orient $y]
      $inst setLocation $cell_x $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          if {[string match TIELO* [$master getName]]} { $iterm connect $low }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }

      # Keep gates and ties through repair. The flip-flops stay free, because the tree builder must connect them.
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
      incr cell_x [$master getWidth]
    }
    $low setDoNotTouch 1
    dict set ::level_free $y [spans_subtract [dict get $::level_free $y] [list [list $x $cell_x]]]
  }
  format "%s at %.3f %.3f um: %d cells and %d tie cells, %.4f um2" $prefix [expr {$x / $::dbu}] \
    [expr {[lindex $::level_ys $index] / $::dbu}] $count [llength $rows] $area
}

# Insert the clk groups
set report {}
set number 0
foreach point $grid {
  lappend report [spare_group clk [incr number] [lindex $point 0] [lindex $point 1]]
}

# Insert the ring group at the middle of the ring node's cells
set ring_x 0.0
set ring_y 0.0
set ring_count 0
foreach inst [$block getInsts] {
  if {![string match u_ring.* [$inst getName]]} continue
  set box [$inst getBBox]
  set ring_x [expr {$ring_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set ring_y [expr {$ring_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr ring_count
}
if {!$ring_count} { utl::error FLW 9055 "no cell of u_ring to place the ring spares by" }
lappend report [spare_group ring 1 [expr {$ring_x / $ring_count}] [expr {$ring_y / $ring_count}]]
global_connect

# Write the spare report
set summary [format "Spare cells: %d clk groups on a %d x %d grid of %.2f x %.2f um, worst distance %.2f um, and a ring group by %d cells of u_ring" \
  [llength $grid] $columns $lines [expr {$step_x / $::dbu}] [expr {$step_y / $::dbu}] $worst $ring_count]
set handle [open [file join $::env(REPORTS_DIR) spare_cells.txt] w]
puts $handle $summary
puts $handle [join $report \n]
close $handle
puts $summary
puts [join $report \n]
