# Pin placement

source [file join [file dirname [info script]] plan.tcl]

# Die edges and pin groups
lassign [plan_core] left bottom right top
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
set groups [plan_pin_groups]
set pitch $::plan(pin_pitch)

# Place the west pins
set names [dict get $groups west]
set y [expr {($bottom + $top) / 2 + ([llength $names] - 1) * $pitch / 2}]
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list $die_left $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Place the east pins
set names [dict get $groups east]
set y [expr {($bottom + $top) / 2 + ([llength $names] - 1) * $pitch / 2}]
foreach name $names {
  place_pin -pin_name $name -layer M4 -location [list $die_right $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Place the south pins
set names [dict get $groups south]
set x [expr {$right - $::plan(corner_gap) / 2 - ([llength $names] - 1) * $pitch / 2}]
foreach name $names {
  place_pin -pin_name $name -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Place the north-west pins
set x [expr {($left + $right) / 2 - $pitch}]
foreach name [dict get $groups north_west] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x - $pitch}]
}

# Place the north-east pins
set x [expr {($left + $right) / 2 + $pitch}]
foreach name [dict get $groups north_east] {
  place_pin -pin_name $name -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Fail on an unplaced port
set placed [concat {*}[dict values $groups]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no edge in the floorplan" }
}
