# Read-back summary against the sign-off

source [file join [file dirname [info script]] handoff_check.tcl]
set work [handoff_setting HANDOFF_WORK]
set modes [handoff_setting HANDOFF_MODES]
set output [handoff_setting HANDOFF_SUMMARY]
set run [handoff_read_pairs HANDOFF_RECORD]
set lines {}
set problems {}

# Print a failure and keep it for the end of the summary file
proc summary_fail {message} {
  handoff_fail $message
  lappend ::problems $message
}

# Sign-off figures in ps, searched as text like the run's layout hash
set path [file join [dict get $run run] report.json]
if {![file readable $path]} {
  handoff_stop "sign-off summary $path is missing"
}
set handle [open $path]
set summary [read $handle]
close $handle
proc signoff_ps {name} {
  if {![regexp "\"$name\":\\s*(-?\[0-9.\]+(\[eE\]\[-+\]?\[0-9\]+)?)\[,\\s\}\]" $::summary -> value]} {
    summary_fail "$::path holds no figure $name"
    return ""
  }
  return [expr {$value * 1000.0}]
}

# Endpoint of one worst sign-off slack, from the items of the run's slack check
# A figure is the least of several items (setup and output_setup, for example), each naming its path's start and end.
# The items carry five digits, so the one with the figure's slack is found within that precision.
proc signoff_endpoint {check mode corner figure} {
  set pattern "\"name\":\\s*\"(?:\[a-z_\]+_)?$check/$mode/$corner\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(\[^\"\]*)\""
  set least ""
  set endpoint ""
  foreach {match text} [regexp -all -inline $pattern $::summary] {
    if {![regexp {^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns .* (\S+) to (\S+)$} $text -> value start end]} {
      summary_fail "$::path has a $check item for $mode at $corner that names no path: $text"
      return ""
    }
    set value [expr {$value * 1000.0}]
    if {$least eq "" || $value < $least} {
      set least $value
      set endpoint $end
    }
  }
  if {$endpoint eq ""} {
    summary_fail "$::path has no $check item for $mode at $corner"
    return ""
  }
  if {$figure ne "" && abs($least - $figure) > max(0.01, 1e-4 * abs($figure))} {
    summary_fail [format "the worst %s item for %s at %s, %.1f ps, is not the figure's %.1f ps" $check $mode $corner $least $figure]
    return ""
  }
  return $endpoint
}

# Read-back figure of one session
proc readback_ps {figures name session} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    summary_fail "the $session read-back gave no $name"
    return ""
  }
  return [dict get $figures $name]
}

# Value to one decimal, with no negative zero
proc shown {value {format %+.1f}} {
  if {$value eq ""} {
    return none
  }
  format $format [expr {round($value * 10) / 10.0}]
}

# Header
lappend lines "Hand-off read-back against sign-off run [dict get $run run] (verdict [dict get $run verdict], report.json of [dict get $run report_date] UTC)" \
  "Layout: [dict get $run layout], sha256 [string range [dict get $run layout_sha256] 0 15], the one that the run read" \
  "Parasitics: $::env(HANDOFF_TOP)_SS.spef and $::env(HANDOFF_TOP)_FF.spef, copies of the run's parasitics/SS.spef and FF.spef" \
  "Read-back: $::env(HANDOFF_TOP).v with the shipped SPEF and each mode's shipped constraints, in OpenSTA, one session a mode and corner"

# Constraints that the run read, as checked before any view was written
foreach mode $modes {
  set input constraints/$mode.sdc
  if {![dict exists $run ${input}_sha256]} {
    summary_fail "[handoff_setting HANDOFF_RECORD] names no sha256 of $input"
    continue
  }
  set variables [lmap name [lsort [dict keys $run ${mode}_*]] { string cat [string range $name [string length ${mode}_] end] = [dict get $run $name] }]
  if {![llength $variables]} {
    summary_fail "[handoff_setting HANDOFF_RECORD] names no vars of mode $mode"
    continue
  }
  lappend lines "Constraints: $input, sha256 [string range [dict get $run ${input}_sha256] 0 15], with [join $variables {, }], as the run read them"
}

# Differences allowed over the tolerance, by mode, corner, check and endpoint, each with its cause
set limit 0.5
set list_path [handoff_input HANDOFF_DIFFERENCES]
set handle [open $list_path]
set list_lines [split [string trimright [read $handle]] \n]
close $handle
set header [join {mode corner check endpoint allowed_ps cause} \t]
if {![string match {#*} [lindex $list_lines 0]] || [lindex $list_lines 1] ne $header} {
  handoff_stop "$list_path must begin with a title line and the header '[string map {\t " "} $header]', tab-separated"
}
set listed [dict create]
set number 2
foreach line [lrange $list_lines 2 end] {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    summary_fail "line $number of $list_path has [llength $fields] tab-separated fields, not 6"
    continue
  }
  lassign $fields mode corner check endpoint allowed cause
  if {$mode ni $modes || $corner ni {SS FF} || $check ni {setup hold} || $endpoint eq ""
      || ![string is double -strict $allowed] || $allowed <= $limit || [string trim $cause] eq ""} {
    summary_fail "line $number of $list_path is not a mode, SS or FF, setup or hold, an endpoint, an allowed difference over $limit ps and a cause"
    continue
  }
  set key [list $mode $corner $check]
  if {[dict exists $listed $key]} {
    summary_fail "line $number of $list_path lists $check $mode at $corner a second time"
    continue
  }
  dict set listed $key [list $endpoint $allowed $cause $number]
}

# Worst slack of each mode, corner and check, read back and signed off, with its endpoint
# A difference over the tolerance fails unless it is listed at the endpoint that the read-back reports and stays
# within the listed amount. A listed difference that is not found fails as well.
set used {}
set notes {}
lappend lines "" "Worst slack in ps, with its endpoint. Difference: read-back less sign-off." \
  [format "%-6s %-6s %-6s %10s %10s %10s  %s" mode corner check read-back sign-off difference endpoint]
foreach mode $modes {
  foreach corner {SS FF} {
    set session "${mode} at $corner"
    set file [file join $work figures_netlist_${mode}_$corner.txt]
    set figures [expr {[file readable $file] ? [handoff_read_pairs_file $file] : [dict create]}]
    foreach check {setup hold} {
      set readback [readback_ps $figures ${check}_ps $session]
      set here [expr {[dict exists $figures ${check}_endpoint] ? [dict get $figures ${check}_endpoint] : ""}]
      if {$here eq ""} {
        summary_fail "the $session read-back gave no ${check}_endpoint"
      }
      set signoff [signoff_ps ${check}_slack_${mode}_${corner}_ns]
      set there [signoff_endpoint $check $mode $corner $signoff]
      set difference [expr {$readback ne "" && $signoff ne "" ? $readback - $signoff : ""}]
      set endpoint [expr {$here eq $there ? $here : "$here (sign-off: $there)"}]
      lappend lines [format "%-6s %-6s %-6s %10s %10s %10s  %s" $mode $corner $check \
        [shown $readback] [shown $signoff] [shown $difference] $endpoint]
      if {$difference eq "" || abs($difference) <= $limit} continue
      set key [list $mode $corner $check]
      set found [format "%s %s at %s, %+.1f ps at %s" $check $mode $corner $difference $here]
      if {![dict exists $listed $key]} {
        summary_fail "$found, over $limit ps and not listed in $list_path"
        continue
      }
      lappend used $key
      lassign [dict get $listed $key] endpoint allowed cause number
      if {$endpoint ne $here} {
        summary_fail "$found, where line $number of $list_path lists $endpoint"
      } elseif {abs($difference) > $allowed} {
        summary_fail "$found, over the $allowed ps that line $number of $list_path allows"
      } else {
        lappend notes "  $found, within the $allowed ps listed: $cause"
      }
    }
  }
}
dict for {key row} $listed {
  if {$key ni $used} {
    lassign $key mode corner check
    summary_fail "line [lindex $row 3] of $list_path lists $check $mode at $corner at [lindex $row 0], but the read-back lies within $limit ps there"
  }
}
if {[llength $notes]} {
  lappend lines "" "Differences over $limit ps, listed with their causes in $list_path:" {*}$notes
} elseif {![llength $problems]} {
  lappend lines "" "Every read-back figure lies within $limit ps of the sign-off's."
}

# Scan inputs at each mode and corner
lappend lines "" \
  "Scan inputs: hold slack at the port, and the earliest arrival that the port allows, in ps (the minimum input delay less" \
  "the hold slack, counted from the clock arrival at the reference register, as the input delay is)." \
  [format "%-11s %-9s %-6s %-6s %10s %10s %10s" port clock mode corner "min delay" "hold" "earliest"]
for {set index 0} {$index < 8} {incr index} {
  foreach mode $modes {
    foreach corner {FF SS} {
      set session "${mode} at $corner"
      set file [file join $work figures_netlist_${mode}_$corner.txt]
      set figures [expr {[file readable $file] ? [handoff_read_pairs_file $file] : [dict create]}]
      set clock [expr {[dict exists $figures scan_in_${index}_clock] ? [dict get $figures scan_in_${index}_clock] : "none"}]
      set delay [readback_ps $figures scan_in_${index}_min_delay_ps $session]
      set hold [readback_ps $figures scan_in_${index}_hold_ps $session]
      set earliest [readback_ps $figures scan_in_${index}_earliest_ps $session]
      lappend lines [format "%-11s %-9s %-6s %-6s %10s %10s %10s" "scan_in\[$index\]" $clock $mode $corner \
        [shown $delay %.1f] [shown $hold] [shown $earliest]]
    }
  }
}

# Minimum period of each timing model
set periods {}
foreach corner {SS FF} {
  set file [file join $work figures_$corner.txt]
  set figures [expr {[file readable $file] ? [handoff_read_pairs_file $file] : [dict create]}]
  foreach clock {clk ring_clk} {
    lappend periods [format "%s %s at %s" $clock [shown [readback_ps $figures minimum_period_${clock}_ps "model at $corner"] %.1f] $corner]
  }
}
lappend lines "" "Timing models, minimum period in ps: [join $periods {, }]"

# Summary file, ending with every failure
foreach problem $problems {
  lappend lines "FAIL: $problem"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "Handoff check: summary written to $output"
handoff_finish "read-back summary against the sign-off"
