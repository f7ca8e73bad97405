# Port registers at their edges

# Only a level that sets a band places its port registers before global placement. The block's layouts keep theirs
# where the placer put them, so this script leaves their databases untouched.
if {![info exists ::env(DPD_PORT_BAND)] || $::env(DPD_PORT_BAND) eq ""} {
  puts "Port band: none for this level"
  return
}

source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($::env(DPD_PORT_BAND) * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Find each port's register through buffers and inverters
proc port_register_of {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach load [net_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master] && [[$load getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    } else {
      set driver [net_driver $net]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$inst findITerm A] getNet]
      }
    }
  }
  return $found
}

# Pair every data port with its edge and registers
set wanted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|scan_in.*|scan_out.*)$} $name]} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    utl::error FLW 9060 "port $name is not on an edge of the die"
  }
  foreach inst [port_register_of $bterm] {
    lappend wanted [list $inst $name $side $pin_x $pin_y]
  }
}
if {![llength $wanted]} { utl::error FLW 9061 "no port register found" }

# Rows and the spans that fixed cells, SRAM halos and other blockages take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set taken [dict create]
proc take {y x_low x_high} {
  dict lappend ::taken $y [list $x_low $x_high]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} { take $y [$box xMin] [$box xMax] }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} { take $y [$box xMin] [$box xMax] }
  }
}
proc is_free {y x_low x_high} {
  if {![dict exists $::taken $y]} { return 1 }
  foreach span [dict get $::taken $y] {
    if {$x_low < [lindex $span 1] && [lindex $span 0] < $x_high} { return 0 }
  }
  return 1
}

# Place each register at the free site nearest its pin, moving inward from the core edge
# The search runs up to the band's depth and as far along the edge. The registers stay fixed from here on, so that
# the logic around them is placed toward the edge and no wire-length or timing pass pulls them back to it.
set placed 0
set deepest 0
foreach entry [lsort -index 1 -dictionary $wanted] {
  lassign $entry inst port side pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row y row_low row_high orient site
    set centre_y [expr {$y + $row_height / 2}]
    switch $side {
      west {
        set depth_y 0
        set x_low $row_low
        set x_high [expr {min($row_high - $width, [$core xMin] + $band)}]
      }
      east {
        set depth_y 0
        set x_low [expr {max($row_low, [$core xMax] - $width - $band)}]
        set x_high [expr {$row_high - $width}]
      }
      south {
        set depth_y [expr {$y - [$core yMin]}]
        set x_low [expr {max($row_low, $pin_x - $width / 2 - $band)}]
        set x_high [expr {min($row_high - $width, $pin_x - $width / 2 + $band)}]
      }
      north {
        set depth_y [expr {[$core yMax] - $y - $row_height}]
        set x_low [expr {max($row_low, $pin_x - $width / 2 - $band)}]
        set x_high [expr {min($row_high - $width, $pin_x - $width / 2 + $band)}]
      }
    }
    if {$depth_y > $band} continue
    if {$side in {west east} && abs($centre_y - $pin_y) > $band} continue
    set x_low [expr {$row_low + int(ceil(($x_low - $row_low) / double($site))) * $site}]
    for {set x $x_low} {$x <= $x_high} {incr x $site} {
      switch $side {
        west { set depth [expr {$x - [$core xMin]}]; set along [expr {abs($centre_y - $pin_y)}] }
        east { set depth [expr {[$core xMax] - $x - $width}]; set along [expr {abs($centre_y - $pin_y)}] }
        default { set depth $depth_y; set along [expr {abs($x + $width / 2 - $pin_x)}] }
      }
      set cost [expr {$depth + $along}]
      if {[llength $best] && $cost >= [lindex $best 0]} continue
      if {![is_free $y $x [expr {$x + $width}]]} continue
      set best [list $cost $x $y $orient $depth]
    }
  }
  if {![llength $best]} { utl::error FLW 9062 "no free site for [$inst getName] within [expr {$band / double($dbu)}] um of the $side edge" }
  lassign $best cost x y orient depth
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $y $x [expr {$x + $width}]
  set deepest [expr {max($deepest, $depth)}]
  incr placed
}
puts [format "Port band: %d port registers fixed within %.3f um of their own core edge, the deepest at %.3f um" \
  $placed [expr {$band / double($dbu)}] [expr {$deepest / double($dbu)}]]
