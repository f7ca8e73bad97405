# Spare cell count from the spare grid

# Count the groups before layout, since the core's derivation needs their cells. The grid, the SRAM places and
# the keep-outs follow flow/spare_cells.tcl and flow/plan.tcl, and welltaps are left out, because they stand about
# 25 um apart in a row and move a group by its width at most.
# Arguments: netlist, core width and height in um
lassign $argv netlist core_width core_height
set home [file dirname [file dirname [file normalize [info script]]]]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

proc stop {message} {
  puts stderr "spare count: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} handle]} { stop "cannot read $path" }
  set text [read $handle]
  close $handle
  return $text
}

# Read one value that a script sets
proc script_value {text path name} {
  if {![regexp -line "^\\s*set (?:::)?[string map {( \\( ) \\)} $name] (\\S+)\\s*$" $text -> value]} {
    stop "$path sets no $name"
  }
  return $value
}

# Read the group contents, Vt and grid of the spare placement
set path $home/flow/spare_cells.tcl
set text [read_file $path]
if {![regexp {set ::spare_cells \[dict create((?:[^\]])*)\]} $text -> contents]} { stop "$path gives no group contents" }
set contents [string map [list "\\\n" " "] $contents]
if {![regexp {set ::spare_vt \[dict create ([^\]]*)\]} $text -> vts]} { stop "$path gives no Vt of each domain" }
set reach [script_value $text $path spare_reach]
set pitch [script_value $text $path spare_pitch]
set row_length [script_value $text $path spare_row_length]

# Read the SRAM gaps and halo of the floorplan and the row of the core
set path $home/flow/plan.tcl
set text [read_file $path]
foreach name {channel row_halo corner_gap north_gap pin_pitch site_width back_gap} {
  set plan($name) [script_value $text $path ::plan($name)]
}
set path $home/flow/core_size.tcl
set row_height [script_value [read_file $path] $path row_height]

# Read cell sizes from LEF
set sizes [dict create]
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef $lef_dir/fakeram_256x64.lef] {
  set name ""
  foreach line [split [read_file $lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height] && $name ne ""} {
      dict set sizes $name [list $width $height]
    }
  }
}
proc width_of {master} {
  if {![dict exists $::sizes $master]} { stop "$master is not in the kit's LEF" }
  lindex [dict get $::sizes $master] 0
}
lassign [dict get $sizes fakeram_256x64] sram_width sram_height
set tap_width [width_of TAPCELL_ASAP7_75t_L]

# Count the term SRAMs and the pins of the north-east group in the netlist
set text [read_file $netlist]
set srams [regexp -all -line {^\s*fakeram_256x64\s} $text]
set terms [expr {$srams - 3}]
if {$terms < 1} { stop "$netlist has $srams SRAMs, fewer than the x buffer, a term and the capture pair" }
set east_pins 0
foreach {- msb lsb port} [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  if {[string match ring_out_data* $port] || [string match scan_out* $port] || $port in {ring_out_frame scan_en}} {
    incr east_pins [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  }
}

# Snap to the site grid of the core, whose origin is 0
proc snap {x {direction floor}} {
  set sites [expr {$x / $::plan(site_width)}]
  set sites [expr {$direction eq "floor" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  expr {$sites * $::plan(site_width)}
}

# Place the SRAMs as the floorplan does, as boxes {x_low y_low x_high y_high orientation}
set boxes {}
set x [expr {$core_width - $plan(corner_gap)}]
for {set index 0} {$index <= $terms} {incr index} {
  set x [snap [expr {$x - $sram_width}]]
  lappend boxes [list $x 0.0 [expr {$x + $sram_width}] $sram_height [expr {$index % 2 ? "MY" : "R0"}]]
  if {$index % 2 == 0 && $index < $terms} {
    set x [expr {$x - $plan(channel)}]
  } elseif {$index % 2 == 1} {
    set x [expr {$x - $plan(back_gap)}]
  }
}
if {$x < 0} { stop "the south SRAM row is wider than the core" }
set pins_end [expr {$core_width / 2 + ($east_pins + 1) * $plan(pin_pitch)}]
set x [snap [expr {$pins_end + $plan(north_gap)}] ceil]
set x [expr {min($x, [snap [expr {$core_width - 2 * $sram_width - $plan(channel)}]])}]
set y [expr {$core_height - $sram_height}]
lappend boxes [list $x $y [expr {$x + $sram_width}] $core_height MY]
set x [snap [expr {$x + $sram_width + $plan(channel)}] ceil]
lappend boxes [list $x $y [expr {$x + $sram_width}] $core_height R0]

# Keep-outs: each SRAM with its halo, which also cuts the rows, and the channel between facing SRAMs
set halos {}
foreach box $boxes {
  lassign $box x_low y_low x_high y_high
  lappend halos [list [expr {max(0.0, $x_low - $plan(row_halo))}] [expr {max(0.0, $y_low - $plan(row_halo))}] \
    [expr {min($core_width, $x_high + $plan(row_halo))}] [expr {min($core_height, $y_high + $plan(row_halo))}]]
}
set channels {}
foreach box $boxes {
  lassign $box x_low y_low x_high y_high orientation
  if {$orientation ne "MY"} continue
  foreach other $boxes {
    lassign $other other_low other_y - - other_orientation
    set gap [expr {$other_low - $x_high}]
    if {$other_orientation eq "R0" && $other_y == $y_low && $gap > 0 && $gap < 2 * $plan(channel)} {
      lappend channels [list $x_high $y_low $other_low $y_high]
    }
  }
}

# Spans of a row less a list of boxes, each box cutting the rows that it overlaps
proc spans_less {spans boxes y} {
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    if {$y + $::row_height <= $y_low + 1e-6 || $y >= $y_high - 1e-6} continue
    set kept {}
    foreach span $spans {
      lassign $span low high
      if {$x_high <= $low || $x_low >= $high} {
        lappend kept $span
        continue
      }
      if {$x_low > $low} { lappend kept [list $low $x_low] }
      if {$x_high < $high} { lappend kept [list $x_high $high] }
    }
    set spans $kept
  }
  return $spans
}

# Free spans of each row: segments between the halos on the site grid, less their end caps and the channels
set levels [expr {int(round($core_height / $row_height))}]
set area {}
set free {}
for {set level 0} {$level < $levels} {incr level} {
  set y [expr {$level * $row_height}]
  set segments {}
  foreach span [spans_less [list [list 0.0 $core_width]] $halos $y] {
    lassign $span low high
    set low [snap $low ceil]
    set high [snap $high]
    if {$high - $low >= 2 * $tap_width} { lappend segments [list $low $high] }
  }
  lappend area [spans_less $segments $channels $y]
  lappend free [spans_less [lmap span $segments { list [expr {[lindex $span 0] + $tap_width}] [expr {[lindex $span 1] - $tap_width}] }] $channels $y]
}

# Rows of one group, each led by its tie cell, packed to the placement's row length
proc group_rows {domain} {
  set vt [dict get $::vts $domain]
  set rows {}
  set row {}
  set length 0.0
  foreach stem [dict get $::contents $domain] {
    set width [width_of ${stem}_ASAP7_75t_$vt]
    if {[llength $row] && $length + $width > $::row_length + 1e-6} {
      lappend rows $row
      set row {}
      set length 0.0
    }
    lappend row $stem
    set length [expr {$length + $width}]
  }
  lappend rows $row
  return $rows
}
set clk_rows [group_rows clk]
set tie_width [width_of TIELOx1_ASAP7_75t_[dict get $vts clk]]
set group_width [tcl::mathfunc::max {*}[lmap row $clk_rows {
  expr {$tie_width + [tcl::mathop::+ 0 {*}[lmap stem $row { width_of ${stem}_ASAP7_75t_[dict get $::vts clk] }]]} }]]
set group_levels [llength $clk_rows]

# Nearest free place of a group to a point, as its distance and centre, or {} where none fits
proc group_place {centre_x centre_y} {
  set best {}
  for {set level 0} {$level + $::group_levels <= [llength $::free]} {incr level} {
    set offset [expr {abs(($level + $::group_levels / 2.0) * $::row_height - $centre_y)}]
    if {[llength $best] && $offset >= [lindex $best 0]} continue
    set spans [lindex $::free $level]
    for {set row 1} {$row < $::group_levels} {incr row} {
      set common {}
      foreach span $spans {
        foreach other [lindex $::free [expr {$level + $row}]] {
          set low [expr {max([lindex $span 0], [lindex $other 0])}]
          set high [expr {min([lindex $span 1], [lindex $other 1])}]
          if {$low < $high} { lappend common [list $low $high] }
        }
      }
      set spans $common
    }
    foreach span $spans {
      lassign $span low high
      set x_low [snap $low ceil]
      set x_high [snap [expr {$high - $::group_width}]]
      if {$x_low > $x_high + 1e-6} continue
      set x [expr {min(max(round(($centre_x - $::group_width / 2) / $::plan(site_width)) * $::plan(site_width), $x_low), $x_high)}]
      set distance [expr {hypot($x + $::group_width / 2 - $centre_x, $offset)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [expr {$x + $::group_width / 2}] [expr {($level + $::group_levels / 2.0) * $::row_height}]]
      }
    }
  }
  return $best
}

# Lay the grid at the first pitch and keep the points with a free place within half a step
# The SRAMs' snap to the M4 tracks can move a halo's edge across a row, so a point within half a um of the limit
# stops the count.
set columns [expr {int(ceil($core_width / $pitch))}]
set lines [expr {int(ceil($core_height / $pitch))}]
set step_x [expr {$core_width / $columns}]
set step_y [expr {$core_height / $lines}]
set limit [expr {min($step_x, $step_y) / 2}]
set guard 0.5
set centres {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {($column + 0.5) * $step_x}]
    set y [expr {($line + 0.5) * $step_y}]
    set place [group_place $x $y]
    set distance [expr {[llength $place] ? [lindex $place 0] : "none"}]
    if {$distance ne "none" && abs($distance - $limit) < $guard} {
      stop [format "the grid point at %.2f %.2f um has its nearest free place %.2f um away, too near the limit of %.2f um to count without the layout" \
        $x $y $distance $limit]
    }
    if {$distance ne "none" && $distance <= $limit} { lappend centres [lrange $place 1 2] }
  }
}

# Stop where the placement would narrow the grid, sampling the area as it does
set worst 0.0
set level_step [expr {max(1, int(round(1.0 / $row_height)))}]
for {set level 0} {$level < $levels} {incr level} {
  if {$level % $level_step && $level != $levels - 1} continue
  set y [expr {($level + 0.5) * $row_height}]
  foreach span [lindex $area $level] {
    lassign $span low high
    set xs {}
    for {set x $low} {$x < $high} {set x [expr {$x + 1.0}]} { lappend xs $x }
    lappend xs $high
    foreach x $xs {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres { expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])} }]]
      set worst [expr {max($worst, $nearest)}]
    }
  }
}
if {$worst > $reach} {
  stop [format "the grid of %d x %d leaves a point %.2f um from its nearest group, beyond the reach of %.1f um, so the placement narrows it" \
    $columns $lines $worst $reach]
}

# Count each master: the group's gates in their order, its flip-flops, then a tie cell a row
set pairs {}
foreach {domain groups} [list clk [llength $centres] ring 1] {
  set vt [dict get $vts $domain]
  set counts [dict create]
  foreach stem [lsort -command {apply {{a b} { expr {[string match SDF* $a] - [string match SDF* $b]} }}} [dict get $contents $domain]] {
    dict incr counts ${stem}_ASAP7_75t_$vt $groups
  }
  dict set counts TIELOx1_ASAP7_75t_$vt [expr {$groups * [llength [group_rows $domain]]}]
  lappend pairs {*}$counts
}
puts stderr [format "Spare count: %d x %d grid of %.2f x %.2f um with %d clk groups, worst distance %.2f um, and a ring group; %d cells" \
  $columns $lines $step_x $step_y [llength $centres] $worst [tcl::mathop::+ {*}[dict values $pairs]]]
puts $pairs
