# Hand-off status

source [file join [file dirname [info script]] handoff_check.tcl]

set level [handoff_setting HANDOFF_LEVEL]
set record [handoff_setting HANDOFF_RECORD]
set status [handoff_setting HANDOFF_STATUS]

# Read the run and verdict that the gate recorded
set pairs [handoff_read_pairs HANDOFF_RECORD]
foreach name {run verdict} {
  if {![dict exists $pairs $name]} {
    handoff_stop "$record names no $name, so the status has no run to report"
  }
}
set run [dict get $pairs run]
set verdict [dict get $pairs verdict]
if {$verdict ne "PASS"} {
  handoff_stop "$record gives the verdict $verdict, and only a run that ends in SIGNOFF PASS ships"
}

# Collect the level's rows of the pending lists
# A sign-off row's key begins with a configuration name, which may hold * and may be narrowed to NAME-VARIANT. A project
# row's key has no colon and ends with the level's name. Rows of early runs judge nothing in a whole run, so they are
# left out.
set rows {}
set lists {}
foreach path [handoff_setting HANDOFF_PENDING] {
  if {![file readable $path]} {
    handoff_stop "pending list $path is missing, so the level's open items are unknown"
  }
  lappend lists $path
  set handle [open $path]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S.*)$} $line -> key reason]} {
      handoff_stop "$path line $number is not a key and a reason"
    }
    if {[string match early/* $key]} continue
    if {[string first : $key] >= 0} {
      regsub -- {-.*$} [lindex [split $key :] 0] {} name
      set listed [string match $name $level]
    } else {
      set listed [string match *_$level $key]
    }
    if {$listed} {
      lappend rows "  $key  $reason"
    }
  }
  close $handle
}

# Write the status that ships with the views
# The level is signed off only where no pending list holds a row of it.
set sources "[join $lists { and }] [expr {[llength $lists] > 1 ? "list" : "lists"}]"
set lines [list "Ballarat-DPD hand-off views of $level from sign-off run $run, verdict $verdict"]
if {[llength $rows]} {
  lappend lines "$level passes the sign-off command but is not signed off at every target.\
    $sources [llength $rows] [expr {[llength $rows] > 1 ? "rows" : "row"}] for it:" {*}$rows
  set summary "not signed off at every target, [llength $rows] listed"
} else {
  lappend lines "Signed off: every check of the run passed or had nothing to judge, and $sources nothing for $level."
  set summary "signed off"
}
set handle [open $status w]
puts $handle [join $lines \n]
close $handle
puts "Handoff: status of $level written to $status, $summary"
puts "PASS: status of $level"
