# Read-back summary against the sign-off

source [file join [file dirname [info script]] handoff_check.tcl]
set work [handoff_setting HANDOFF_WORK]
set modes [handoff_setting HANDOFF_MODES]
set output [handoff_setting HANDOFF_SUMMARY]
set run [handoff_read_pairs HANDOFF_RECORD]
set lines {}
set problems {}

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
    handoff_fail "$::path holds no figure $name"
    lappend ::problems "$::path holds no figure $name"
    return ""
  }
  return [expr {$value * 1000.0}]
}

# Read-back figure of one session
proc readback_ps {figures name session} {
  if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
    handoff_fail "the $session read-back gave no $name"
    lappend ::problems "the $session read-back gave no $name"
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
  "Parasitics: ballarat_dpd_SS.spef and ballarat_dpd_FF.spef, copies of the run's parasitics/SS.spef and FF.spef" \
  "Read-back: ballarat_dpd.v with the shipped SPEF and each mode's shipped constraints, in OpenSTA, one session a mode and corner"

# Note whether the run's summary names the constraints that the hand-off wrote from
# The run hashes its inputs when it writes report.json, so a file edited during the run shows as the one read.
foreach mode $modes {
  set input constraints/$mode.sdc
  set here [lindex [exec sha256sum $input] 0]
  set there ""
  regexp "\"[string map {. \\.} $input]\":\\s*\"(\[0-9a-f\]+)\"" $summary -> there
  if {$there eq $here} {
    lappend lines "Constraints: report.json names this version of $input (sha256 [string range $here 0 15])"
  } else {
    lappend lines "Constraints: report.json names another version of $input than the hand-off's (sha256 [string range $here 0 15])"
  }
}

# Worst slack of each mode and corner, read back and signed off
# A difference over the limit is listed by name below the table.
set limit 0.5
set differences {}
lappend lines "" "Worst slack in ps. Difference: read-back less sign-off." \
  [string trimright [format "%-6s %-6s %-32s %-32s" "" "" "  setup" "  hold"]] \
  [format "%-6s %-6s %10s %10s %10s %10s %10s %10s" mode corner read-back sign-off difference read-back sign-off difference]
foreach mode $modes {
  foreach corner {SS FF} {
    set session "${mode} at $corner"
    set file [file join $work figures_netlist_${mode}_$corner.txt]
    set figures [expr {[file readable $file] ? [handoff_read_pairs_file $file] : [dict create]}]
    set row [format "%-6s %-6s" $mode $corner]
    foreach {check key} {setup setup hold hold} {
      set readback [readback_ps $figures ${key}_ps $session]
      set signoff [signoff_ps ${check}_slack_${mode}_${corner}_ns]
      set difference [expr {$readback ne "" && $signoff ne "" ? $readback - $signoff : ""}]
      append row [format " %10s %10s %10s" [shown $readback] [shown $signoff] [shown $difference]]
      if {$difference ne "" && abs($difference) > $limit} {
        set endpoint [expr {[dict exists $figures ${key}_endpoint] ? [dict get $figures ${key}_endpoint] : "unknown"}]
        lappend differences [format "%s %s at %s, %+.1f ps read back (worst at %s) against %+.1f ps signed off" \
          $check $mode $corner $readback $endpoint $signoff]
      }
    }
    lappend lines $row
  }
}
if {[llength $differences]} {
  lappend lines "" "The read-back differs from the sign-off by more than $limit ps in [llength $differences] figures:"
  foreach difference $differences {
    lappend lines "  $difference"
  }
} else {
  lappend lines "" "Every read-back figure lies within $limit ps of the sign-off's."
}

# Scan inputs at each mode and corner
lappend lines "" \
  "Scan inputs: hold slack at the port, and the earliest arrival that the port allows, in ps from the mean clock arrival of" \
  "its clock at that corner (the minimum input delay less the hold slack, moved from the reference register to the mean)." \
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

# Summary file, ending with what could not be read
foreach problem $problems {
  lappend lines "FAIL: $problem"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "Handoff check: summary written to $output"
handoff_finish "read-back summary against the sign-off"
