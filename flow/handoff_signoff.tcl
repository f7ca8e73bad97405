# Sign-off run behind the shipped parasitics

source [file join [file dirname [info script]] handoff_check.tcl]

# Read the line that a pending reason accepts
# It runs from accepts: " to the reason's last quote, so it may hold quotes. A reason with no such part, or with two,
# accepts nothing.
proc accepted_line {reason} {
  set marker {accepts: "}
  set first [string first $marker $reason]
  if {$first < 0 || [string first $marker $reason [expr {$first + 1}]] >= 0 || [string index $reason end] ne "\""} {
    return ""
  }
  return [string range $reason [expr {$first + [string length $marker]}] end-1]
}

# Tell why a failed bench log does not stand under an accepted line, or return nothing
# Every mismatch counts, those shown must be all that the bench counted, and the bench must have printed its own end.
proc bench_log_problem {path accepted} {
  if {![file readable $path]} {
    return "its log $path is missing"
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set messages {}
  foreach line $lines {
    if {[regexp {^MISMATCH at \d+ ps: (.*)$} $line -> message]} {
      lappend messages $message
    }
  }
  if {![llength $messages]} {
    return "$path has no MISMATCH line (a crash, a time-out or no BENCH PASS)"
  }
  set others [lsearch -all -inline -exact -not $messages $accepted]
  if {[llength $others]} {
    return "$path shows [llength $others] of [llength $messages] mismatches other than the accepted one, the first \"[lindex $others 0]\""
  }
  set end [lsearch -exact $lines "BENCH FAIL"]
  if {[llength [lsearch -all -exact $lines "BENCH FAIL"]] != 1 || $end < 1 || ![regexp {^(\d+) mismatches$} [lindex $lines $end-1] -> counted]} {
    return "$path does not hold the bench's mismatch count and BENCH FAIL once, so the run did not end as the bench ends it"
  }
  if {$counted != [llength $messages]} {
    return "the bench counted $counted mismatches and $path shows [llength $messages], so some are not seen"
  }
  return ""
}

# Tell why a failed item does not stand under an accepted line, or return nothing
# A bench failure's text gives only the line before the failure and the log of one start, so the mismatches are read
# from the log of every start that the text says failed. Any other item fails on its text.
proc item_problem {text accepted} {
  if {![regexp {(?:^|: )BENCH FAIL, after: .*; see (\S+\.log)} $text -> log]} {
    if {$text ne $accepted} {
      return "its text differs from the accepted line"
    }
    return ""
  }
  set logs [list $log]
  if {[regexp {fails from ([a-z0-9, ]+): } $text -> starts]} {
    set starts [split [string map {" " ""} $starts] ,]
    if {![regexp {^(.*)\.([a-z0-9]+)\.log$} $log -> stem named] || $named ni $starts} {
      return "its text names the log $log, which belongs to none of the starts [join $starts {, }]"
    }
    set logs [lmap start $starts { string cat $stem . $start .log }]
  }
  foreach log $logs {
    set problem [bench_log_problem $log $accepted]
    if {$problem ne ""} {
      return $problem
    }
  }
  return ""
}

set run [handoff_setting HANDOFF_SIGNOFF]
set layout [handoff_setting HANDOFF_DEF]
set record [handoff_setting HANDOFF_RECORD]
set constraints [handoff_setting HANDOFF_CONSTRAINTS]

# Summary of the run
# It is searched as text, as the accumulator loop report does, since tclsh has no JSON package.
set path [file join $run report.json]
if {![file readable $path]} {
  handoff_stop "sign-off run $run has no report.json, so there are no signed-off parasitics to ship; run the sign-off of the final layout, or name its folder with SIGNOFF_OUT"
}
set handle [open $path]
set summary [read $handle]
close $handle
set verdicts [regexp -all -inline {"verdict":\s*"([A-Z]+)"} $summary]
if {[llength $verdicts] != 2} {
  handoff_stop "$path does not hold exactly one verdict"
}
set verdict [lindex $verdicts 1]
puts "Handoff: sign-off run $run, verdict $verdict"

# Require a passed sign-off, or an open one where the grade allows it
# PARTIAL and FAIL leave checks unrun or failed. OPEN means that every failed item stands in a pending row; a grade
# whose open items are listed may ship such views, marked as not signed off, so each check must then be passed, N/A
# or open, and each failed item of an open check must carry its pending reason. The reason's accepted line must be
# the item's failure, so that a run listed for one failure does not ship with another.
set accept_open [handoff_setting HANDOFF_ACCEPT_OPEN]
set signed_off 1
if {$verdict eq "OPEN" && $accept_open eq "1"} {
  set signed_off 0
  set open_checks {}
  foreach {- check status} [regexp -all -inline {"([a-z_]+)":\s*\{\s*"status":\s*"([a-z/]+)"} $summary] {
    if {$status ni {pass n/a open}} {
      handoff_stop "check $check of sign-off run $run is $status, which no pending row covers"
    }
    if {$status eq "open"} {
      lappend open_checks $check
    }
  }
  if {![llength $open_checks]} {
    handoff_stop "sign-off run $run is OPEN, but no check of it is open"
  }

  # Hold each failed item of each check to the accepted line of its row
  # The failed items are also counted by status alone, so that an item that the pattern misses stops the hand-off.
  set check_starts [regexp -all -indices -inline {"([a-z_]+)":\s*\{\s*"status":\s*"[a-z/]+"} $summary]
  set open_items {}
  foreach {whole name_range} $check_starts {next_whole -} [lrange $check_starts 2 end] {
    set check [string range $summary {*}$name_range]
    set last [expr {$next_whole eq "" ? "end" : [lindex $next_whole 0] - 1}]
    set body [string range $summary [lindex $whole 0] $last]
    set failed_items [regexp -all -inline {"name":\s*"((?:[^"\\]|\\.)*)",\s*"status":\s*"(?:fail|error)",\s*"text":\s*"((?:[^"\\]|\\.)*)"(?:,\s*"pending":\s*"((?:[^"\\]|\\.)*)")?} $body]
    set failed_count [regexp -all {"status":\s*"(?:fail|error)"} $body]
    if {$failed_count != [llength $failed_items] / 4} {
      handoff_stop "check $check of $path holds $failed_count failed items, of which [expr {[llength $failed_items] / 4}] were read with their name and text"
    }
    foreach {- name text pending} $failed_items {
      lassign [lmap field [list $name $text $pending] { subst -nocommands -novariables $field }] name text pending
      if {$pending eq ""} {
        handoff_stop "item $name of check $check of sign-off run $run failed without a pending reason"
      }
      set accepted [accepted_line $pending]
      if {$accepted eq ""} {
        handoff_stop "item $name of check $check of sign-off run $run failed on \"$text\", and its pending row carries no accepted line (accepts: \"LINE\" at the end of its reason)"
      }
      set problem [item_problem $text $accepted]
      if {$problem ne ""} {
        handoff_stop "item $name of check $check of sign-off run $run failed on \"$text\", which its pending row does not accept: $problem; the row accepts \"$accepted\""
      }
      puts "Handoff: item $name of check $check failed as its pending row accepts, on \"$accepted\""
      lappend open_items "$name: $pending"
    }
  }
  if {![llength $open_items]} {
    handoff_stop "sign-off run $run is OPEN, but no failed item with a pending reason was found in $path"
  }
  puts "Handoff: NOT SIGNED OFF: sign-off run $run is OPEN, with [llength $open_items] failed items in pending rows, in the open checks [join $open_checks {, }]"
} elseif {$verdict ne "PASS"} {
  handoff_stop "sign-off run $run has the verdict $verdict, not PASS[expr {$accept_open eq "1" ? " or OPEN" : ""}], so its views are not signed off; ship only a run that ends in SIGNOFF PASS"
}

# Require the final layout that the run read
# The parasitics are shipped with the netlist and models of this layout, so a run of any other layout stops the hand-off.
if {![file readable $layout]} {
  handoff_stop "final layout $layout is missing"
}
set hash [lindex [exec sha256sum $layout] 0]
set signed ""
regexp "\"[string map {. \\.} $layout]\":\\s*\"(\[0-9a-f\]+)\"" $summary -> signed
if {$signed eq ""} {
  handoff_stop "$path names no sha256 of $layout, so the run cannot be tied to this layout"
}
if {$signed ne $hash} {
  handoff_stop "sign-off run $run read another layout than $layout (sha256 [string range $signed 0 15] there,\
    [string range $hash 0 15] here); sign off this layout first, or name its run with SIGNOFF_OUT"
}
puts "Handoff: the run read $layout, sha256 [string range $hash 0 15], as here"

# Require each mode's constraints as the run read them
# The shipped constraints and the models are written from these files, so one edited after the run ships budgets
# that were never signed off.
set pairs [dict create]
foreach input $constraints {
  if {![file readable $input]} {
    handoff_stop "constraints $input are missing"
  }
  set here [lindex [exec sha256sum $input] 0]
  set found [regexp -all -inline "\"[string map {. \\.} $input]\":\\s*\"(\[0-9a-f\]+)\"" $summary]
  if {[llength $found] != 2} {
    handoff_stop "$path names [expr {[llength $found] / 2}] sha256 of $input, not one, so the run cannot be shown to have read these constraints"
  }
  set there [lindex $found 1]
  if {$there ne $here} {
    handoff_stop "sign-off run $run read another $input (sha256 [string range $there 0 15] there,\
      [string range $here 0 15] here); sign off these constraints first, or restore the ones that the run read"
  }
  dict set pairs ${input}_sha256 $here
  puts "Handoff: the run read $input, sha256 [string range $here 0 15], as here"
}

# Require the grade's vars of each mode as the run set them
# The constraints take the period and the port budgets from these vars, so the same files read with other values
# are other constraints. The run keeps the vars that it set in the timing script of each mode and corner.
dict for {mode wanted} [handoff_setting HANDOFF_VARIABLES] {
  if {![llength $wanted]} {
    handoff_stop "this build gives mode $mode no constraint vars"
  }
  set here [dict create]
  foreach pair $wanted {
    if {![regexp {^([A-Z][A-Z0-9_]*)=(.+)$} $pair -> name value]} {
      handoff_stop "constraint var $pair of mode $mode is not NAME=VALUE"
    }
    dict set here $name $value
  }
  set scripts [lsort [glob -nocomplain -directory [file join $run timing $mode] */sta.tcl]]
  if {![llength $scripts]} {
    handoff_stop "sign-off run $run kept no timing script of mode $mode, so the vars that it set are unknown"
  }
  foreach script $scripts {
    set handle [open $script]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set ::so::vars \[list (.*)\]$} $text -> words] || [catch {dict size $words}]} {
      handoff_stop "$script holds no list of the vars that the run set"
    }
    set there [dict filter $words script {name value} { expr {![string match SIGNOFF_* $name]} }]
    if {[lsort -stride 2 $there] ne [lsort -stride 2 $here]} {
      handoff_stop "sign-off run $run set other vars in $script ([join [lmap {name value} [lsort -stride 2 $there] {list $name=$value}] {, }])\
        than this build gives mode $mode ([join [lmap {name value} [lsort -stride 2 $here] {list $name=$value}] {, }]); sign off\
        this grade's constraints first, or name its run with SIGNOFF_OUT"
    }
  }
  dict for {name value} $here {
    dict set pairs ${mode}_$name $value
  }
  puts "Handoff: the run set [join [lmap {name value} [lsort -stride 2 $here] {list $name=$value}] {, }] in mode $mode at [llength $scripts] corners, as here"
}

# Parasitics of both corners
foreach corner {SS FF} {
  set spef [file join $run parasitics $corner.spef]
  if {![file readable $spef] || [file size $spef] == 0} {
    handoff_stop "sign-off run $run has no parasitics $spef"
  }
  if {[file mtime $spef] < [file mtime $layout] || [file mtime $spef] > [file mtime $path]} {
    handoff_stop "$spef was not written between the layout and the run's report.json, so it may not be the one that the run timed"
  }
  puts "Handoff: shipping $spef"
}

# Write the status that ships with the views
set status_lines [list "Ballarat-DPD hand-off views from sign-off run $run, verdict $verdict"]
if {$signed_off} {
  lappend status_lines "Signed off: every check of the run passed or had nothing to judge."
} else {
  lappend status_lines "NOT SIGNED OFF: the checks [join $open_checks {, }] are open, with these failed items in pending rows:" {*}[lmap item $open_items { string cat "  " $item }]
}
set handle [open [handoff_setting HANDOFF_STATUS] w]
puts $handle [join $status_lines \n]
close $handle

# Record the run, rewritten only when it changes, so that the views are made again only for another run
set pairs [dict merge $pairs [dict create run $run verdict $verdict signed_off [expr {$signed_off ? "yes" : "no"}] layout $layout layout_sha256 $hash \
  report_date [clock format [file mtime $path] -format %Y-%m-%dT%H:%M -gmt 1]]]
handoff_write_pairs $record.new $pairs
if {[file exists $record] && [exec cat $record] eq [exec cat $record.new]} {
  file delete $record.new
} else {
  file rename -force $record.new $record
}
puts "PASS: sign-off run $run of the final layout, verdict $verdict, signed off: [expr {$signed_off ? "yes" : "no"}]"
