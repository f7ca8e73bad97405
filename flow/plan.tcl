# Floorplan of Ballarat-DPD

# Sizes in microns
set ::plan(channel) 18.036
set ::plan(row_halo) 2.0
set ::plan(corner_gap) 30.024
set ::plan(north_gap) 5.4
set ::plan(pin_pitch) 0.576
set ::plan(site_width) 0.054

# SRAMs back to back stand apart by more than the M4 spacing, since their supply pins run to both edges.
set ::plan(back_gap) 0.1

# Core box in microns
proc plan_core {} {
  set block [ord::get_db_block]
  set box [$block getCoreArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Snap to the site grid
proc plan_snap {x origin {direction floor}} {
  set sites [expr {($x - $origin) / $::plan(site_width)}]
  set sites [expr {$direction eq "floor" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  expr {round(($origin + $sites * $::plan(site_width)) * 1000) / 1000.0}
}

# Find the SRAMs by name
proc plan_srams {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set name [$inst getName]
    if {[regexp {u_align[./]u_xbuffer[./]u_ram$} $name]} {
      dict set found xbuffer $inst
    } elseif {[regexp {u_align[./]g_term\\?\[(\d+)\\?\][./]u_buffer[./]u_ram$} $name -> term]} {
      dict set found term $term $inst
    } elseif {[regexp {u_capture[./]u_xmem[./]u_ram$} $name]} {
      dict set found xmem $inst
    } elseif {[regexp {u_capture[./]u_obsmem[./]u_ram$} $name]} {
      dict set found obsmem $inst
    } else {
      error "SRAM $name has no place in the floorplan"
    }
  }
  foreach role {xbuffer term xmem obsmem} {
    if {![dict exists $found $role]} { error "no SRAM found for $role" }
  }
  return $found
}

# Ports by name pattern
proc plan_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  lsort -dictionary -decreasing $names
}

# Pin order of each edge
proc plan_pin_groups {} {
  dict create \
    west [list clk {*}[plan_ports x_in_data*] x_in_valid rst_n] \
    east [list {*}[plan_ports y_out_data*] y_out_valid] \
    south [list {*}[plan_ports obs_in_data*] obs_in_valid] \
    north_west [list {*}[plan_ports scan_in*] ring_rst_n ring_clk ring_in_frame {*}[plan_ports ring_in_data*]] \
    north_east [list {*}[lreverse [plan_ports ring_out_data*]] ring_out_frame scan_en {*}[lreverse [plan_ports scan_out*]]]
}

# Move y to the nearest spot that puts the SRAM's pins on their tracks. The router finds no access
# point on a pin between two tracks, and the core edge is off the M4 track grid.
proc plan_track_y {master y direction} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set mpin [lindex [$mterm getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [$shape getTechLayer]
    set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
    break
  }
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set offset [expr {round($y * $dbu) + $center - $origin}]
  set steps [expr {$direction eq "up" ? int(ceil($offset / double($step))) : int(floor($offset / double($step)))}]
  expr {($origin + $steps * $step - $center) / $dbu}
}

# Macro places {instance x y orientation}
proc plan_macro_places {} {
  lassign [plan_core] left bottom right top
  set srams [plan_srams]
  set master [[dict get $srams xbuffer] getMaster]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set width [expr {[$master getWidth] / $dbu}]
  set height [expr {[$master getHeight] / $dbu}]
  set places {}

  # Line up the south row
  set row [list [dict get $srams xbuffer]]
  foreach term [lsort -integer -decreasing [dict keys [dict get $srams term]]] {
    lappend row [dict get $srams term $term]
  }
  set south_y [plan_track_y $master $bottom up]
  set x [expr {$right - $::plan(corner_gap)}]
  for {set index 0} {$index < [llength $row]} {incr index} {
    set x [plan_snap [expr {$x - $width}] $left]
    set orient [expr {$index % 2 == 0 ? "R0" : "MY"}]
    lappend places [list [lindex $row $index] $x $south_y $orient]
    if {$index % 2 == 0 && $index + 1 < [llength $row]} {
      set x [expr {$x - $::plan(channel)}]
    } elseif {$index % 2 == 1} {
      set x [expr {$x - $::plan(back_gap)}]
    }
  }
  if {$x < $left} { error "the south SRAM row is [expr {$left - $x}] um wider than the core" }

  # Place the north pair
  set east_pins [llength [dict get [plan_pin_groups] north_east]]
  set pins_end [expr {($left + $right) / 2 + ($east_pins + 1) * $::plan(pin_pitch)}]
  set x [plan_snap [expr {$pins_end + $::plan(north_gap)}] $left ceil]
  set x [expr {min($x, [plan_snap [expr {$right - 2 * $width - $::plan(channel)}] $left])}]
  if {$x < $pins_end} { error "the north SRAM pair overlaps the north pins by [expr {$pins_end - $x}] um" }
  set y [plan_track_y $master [expr {$top - $height}] down]
  lappend places [list [dict get $srams xmem] $x $y MY]
  set x [plan_snap [expr {$x + $width + $::plan(channel)}] $left ceil]
  lappend places [list [dict get $srams obsmem] $x $y R0]
  return $places
}

# Channels between facing SRAMs
proc plan_channels {} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set boxes {}
  foreach place [plan_macro_places] { lappend boxes [lindex $place 3] [[lindex $place 0] getBBox] }
  set channels {}
  foreach {orient box} $boxes {
    if {$orient ne "MY"} continue
    foreach {other_orient other} $boxes {
      if {$other_orient ne "R0" || [$other yMin] != [$box yMin]} continue
      set gap [expr {[$other xMin] - [$box xMax]}]
      if {$gap > 0 && $gap < 2 * $::plan(channel) * $dbu} {
        lappend channels [list [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$other xMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  return $channels
}
