# Net queries for the ECO rounds

# Net pins and places
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Drop the wires of every net whose pins changed or moved, so that the incremental route takes them again
proc unroute_touched {before after} {
  set block [ord::get_db_block]
  set touched {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend touched $name }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $touched
}

# Hold start cells in place and size while the ECO places and repairs new cells, and give them back afterwards
proc hold_start_cells {names} {
  set block [ord::get_db_block]
  set ::held_cells [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    dict set ::held_cells $name [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  return [dict size $::held_cells]
}

proc release_start_cells {} {
  set block [ord::get_db_block]
  dict for {name state} $::held_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $state dont_touch status
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
  }
}
