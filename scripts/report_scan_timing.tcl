# Scan timing report

source [file join [file dirname [info script]] report_common.tcl]

set corner [report_setting REPORT_CORNER]
if {$corner ni {SS FF}} {
  report_stop "corner $corner is neither SS nor FF"
}
set mode [report_setting REPORT_MODE]
if {$mode ni {func shift}} {
  report_stop "mode $mode is neither func nor shift"
}
lassign [dict get {SS {setup max} FF {hold min}} $corner] key side
set session "$mode $corner"
set def [report_setting REPORT_DEF]
set sdc [report_setting REPORT_SDC]
set records {}

# Record a result for the report, which may be written by a later session
proc record {args} {
  lappend ::records $args
}

# Check the sign-off run, then read the layout and timing
if {[info exists ::env(REPORT_SIGNOFF)] && $::env(REPORT_SIGNOFF) ne ""} {
  foreach line [report_signoff_inputs $def [list $sdc]] {
    record note $session $line
  }
}
report_read_timing [list $corner] $def
puts "Parasitics $::report_parasitics"
record note $session "Parasitics: $::report_parasitics"

# Constraints as the timer holds them
set written [file rootname [report_setting REPORT_OUT]]_constraints.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
record note $session "Constraints: $sdc, as the timer holds them ($written)"
set handle [open $written]
set constraint_lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle

# Input and output delays of each port and clock
set port_delays [dict create]
foreach line $constraint_lines {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+(.*)$} $line -> direction value rest]} continue
  if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $rest -> clock]} {
    report_stop "set_${direction}_delay without a clock not understood: $line"
  }
  set sides [expr {[string match "* -min *" " $rest "] ? "min" : [string match "* -max *" " $rest "] ? "max" : "min max"}]
  foreach {match braced bare} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\s\]\{]+))} $rest] {
    foreach port [concat $braced $bare] {
      foreach delay_side $sides {
        dict set port_delays $port $clock $delay_side $value
      }
    }
  }
}

# Path exceptions of this mode, for the reader
foreach line $constraint_lines {
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\s} $line]} {
    set line [regsub -all {\s+} $line " "]
    record note $session "  [expr {[string length $line] > 150 ? "[string range $line 0 146] ..." : $line}]"
  }
}

# Worst path from or to a scan port at this corner
# Every path must be an ordinary check between two edges of one clock, so a crossing, a path delay or an
# unconstrained path fails.
proc port_paths {port direction} {
  set name [get_full_name $port]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $::side -unconstrained -group_path_count 100000 -endpoint_path_count 8]
  } else {
    set ends [find_timing_paths -to $port -path_delay $::side -unconstrained -group_path_count 100000 -endpoint_path_count 8]
  }
  set clocks {}
  set slacks {}
  set crossings 0
  foreach end $ends {
    set other [get_full_name [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]]
    if {[$end is_unconstrained]} {
      report_fail "$::session: the $::key path between $name and $other is unconstrained"
      continue
    }
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
    lappend clocks $start_clock $end_clock
    if {$start_clock ne $end_clock} {
      incr crossings
      report_fail "$::session: the $::key path between $name and $other crosses from $start_clock to $end_clock"
    }
    if {[$end is_path_delay] || !([$end is_check] || [$end is_output_delay])} {
      report_fail "$::session: the $::key path between $name and $other is no ordinary check"
      continue
    }
    lappend slacks [get_property $end slack]
  }
  set clocks [lsort -unique $clocks]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  if {$worst ne "" && $worst < 0} {
    report_fail [format "%s: %s %s slack %.1f ps" $::session $name $::key $worst]
  }
  puts [format "%s: %s, %d paths, clocks %s, worst %s slack %s" $::session $name [llength $ends] [join $clocks {, }] $::key \
    [expr {$worst eq "" ? "none" : [format %.1f $worst]}]]
  return [list [llength $ends] $clocks $worst $crossings]
}

# Order ports by their index
proc indexed_ports {pattern} {
  set ranked {}
  foreach port [get_ports -quiet $pattern] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> index
    lappend ranked [list $index $port]
  }
  lmap pair [lsort -integer -index 0 $ranked] {lindex $pair 1}
}

# Scan inputs
set scan_inputs [indexed_ports {scan_in[*]}]
if {![llength $scan_inputs]} {
  report_stop "no port matches scan_in"
}
foreach port $scan_inputs {
  set name [get_full_name $port]
  lassign [port_paths $port input] count clocks worst crossings
  if {!$count} {
    report_fail "$session: no $key path from $name"
  }
  set delays {}
  foreach clock $clocks {
    if {[dict exists $port_delays $name $clock min]} {
      lappend delays [dict get $port_delays $name $clock min]
    }
  }
  set delay [expr {[llength $delays] == 1 ? [lindex $delays 0] : ""}]
  record port $mode $key $name $clocks $worst $delay $count $crossings
}

# Scan outputs, held constant where scan_en is held low
set scan_outputs [indexed_ports {scan_out[*]}]
if {![llength $scan_outputs]} {
  report_stop "no port matches scan_out"
}
foreach port $scan_outputs {
  set name [get_full_name $port]
  lassign [port_paths $port output] count clocks worst crossings
  set value [sta::pin_sim_logic_value [sta::find_pin $name]]
  if {!$count && $value ni {0 1}} {
    report_fail "$session: no $key path to $name, which is not held constant"
  }
  set delay ""
  foreach clock $clocks {
    if {[dict exists $port_delays $name $clock min]} {
      set delay [dict get $port_delays $name $clock min]
    }
  }
  record port $mode $key $name $clocks $worst $delay $count $crossings $value
}

# Lockup latch of chain 0 in the shift mode
# The latch is the one place where a chain passes from ring_clk to clk, so both of its paths must be ordinary
# checks between the two in-phase clocks.
proc lockup_path {label ends start_clock end_clock} {
  set constrained {}
  foreach end $ends {
    if {![$end is_unconstrained]} {
      lappend constrained $end
    }
  }
  if {[llength $ends] != 1 || [llength $constrained] != 1} {
    report_fail "$::session: [llength $ends] paths $label, [llength $constrained] of them constrained, instead of one"
    record lockup $::key $label "" "" "" "" ""
    return
  }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set clocks [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
  set slack [get_property $end slack]
  if {$clocks ne [list $start_clock $end_clock]} {
    report_fail "$::session: the path $label runs from [lindex $clocks 0] to [lindex $clocks 1], not from $start_clock to $end_clock"
  }
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
    report_fail "$::session: the $::key path $label is no ordinary check"
  }
  set period [get_property [$end target_clk] period]
  set capture [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end target_clk_delay]]}]
  if {$capture < -$period / 2.0 || $capture > $period} {
    report_fail [format "%s: the %s check %s captures at about %.0f ps, outside one period" $::session $::key $label $capture]
  }
  if {$slack < 0} {
    report_fail [format "%s: the %s path %s has %.1f ps slack" $::session $::key $label $slack]
  }
  puts [format "%s: %s %s from %s (%s) to %s (%s), slack %.1f ps" $::session $::key $label $start [lindex $clocks 0] \
    $finish [lindex $clocks 1] $slack]
  record lockup $::key $label $start [lindex $clocks 0] $finish [lindex $clocks 1] $slack
}

if {$mode eq "shift"} {
  set latch [get_cells -quiet scan_lockup_0]
  if {[llength $latch] != 1} {
    report_fail "$session: the lockup latch scan_lockup_0 is missing"
  } else {
    set latch_data [get_pins -of_objects $latch -filter "lib_pin_name == D"]
    set latch_output [get_pins -of_objects $latch -filter "direction == output"]

    # Path from the last ring_clk cell into the latch
    lockup_path "into scan_lockup_0" [find_timing_paths -to $latch_data -path_delay $side -unconstrained \
      -group_path_count 10 -endpoint_path_count 1] ring_clk ring_clk

    # Path from the latch to the first clk cell of the chain
    set receivers [get_fanout -from $latch_output -endpoints_only -flat]
    if {[llength $receivers] != 1} {
      report_fail "$session: scan_lockup_0 reaches [llength $receivers] endpoints instead of one scan input"
      record lockup $key "from scan_lockup_0" "" "" "" "" ""
    } else {
      lockup_path "from scan_lockup_0" [find_timing_paths -from $latch -to $receivers -path_delay $side -unconstrained \
        -group_path_count 10 -endpoint_path_count 1] ring_clk clk
    }
  }
}

# Scan cells of the kit with their pins and next state
# The Liberty text is read, since the timer keeps no next-state function.
proc liberty_cells {corner} {
  set cells [dict create]
  foreach flavour {LVT SLVT RVT} {
    set path [report_sequential_view $flavour $corner]
    if {![file readable $path]} {
      report_stop "Liberty view $path is missing"
    }
    set handle [open $path]
    set cell ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        dict set cells $cell [dict create pins {} next_state {} file $path]
      } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        dict with cells $cell {lappend pins $pin}
      } elseif {$cell ne "" && [regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> function]} {
        dict with cells $cell {lappend next_state $function}
      }
    }
    close $handle
  }
  return $cells
}

# Value of a Liberty function for the given inputs; an operator outside !, *, &, +, | and juxtaposition is an error
proc liberty_value {function values} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|]|\S} $function]
  set text ""
  set previous ""
  foreach token $tokens {
    if {[regexp {^[A-Za-z_01(!]} $token] && [regexp {^[A-Za-z_0-9)]} $previous]} {
      append text " && "
    }
    switch -regexp -- $token {
      {^[01]$} {append text $token}
      {^[A-Za-z_]} {
        if {![dict exists $values $token]} {
          error "function $function names $token, which has no value"
        }
        append text [dict get $values $token]
      }
      {^[*&]$} {append text " && "}
      {^[+|]$} {append text " || "}
      {^[!()]$} {append text $token}
      default {error "function $function has the operator $token, which is not handled"}
    }
    set previous $token
  }
  expr "!!($text)"
}

# Whether the next state follows SI alone, for every value of the other inputs, while SE is 1
proc takes_scan_input {function} {
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  if {"SE" ni $names || "SI" ni $names} {
    return 0
  }
  set others [lsearch -all -inline -not -regexp $names {^S[EI]$}]
  foreach scan_input {0 1} {
    set results {}
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
      set values [dict create SE 1 SI $scan_input]
      foreach name $others {
        dict set values $name [expr {$code >> [lsearch $others $name] & 1}]
      }
      lappend results [liberty_value $function $values]
    }
    if {[llength [lsort -unique $results]] != 1} {
      return 0
    }
    set state($scan_input) [lindex $results 0]
  }
  expr {$state(0) != $state(1)}
}

# Record the fields of a path exception
proc cut_fields {args} {
  set fields [dict create from {} to {} through {}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[regexp {^-(from|to|through)$} $word -> field]} {
      incr index
      dict lappend fields $field {*}[concat {*}[lindex $args $index]]
    } elseif {$word ni {-hold -setup}} {
      report_stop "word $word of a path exception is not understood"
    }
  }
  return $fields
}

# Shift-mode hold cut from ring_clk, one proof per endpoint
# The cut is taken from the constraints as the timer holds them. Its endpoints are the named pins that a ring_clk
# path reaches, found from the setup paths, which the cut leaves in place.
if {$mode eq "shift" && $corner eq "FF"} {
  set cut_pins {}
  set cut_count 0
  foreach line $constraint_lines {
    if {![regexp {^set_false_path\s+-hold\s+-from\s+\[get_clocks \{?ring_clk\}?\]\s+-to\s} $line]} continue
    incr cut_count
    set fields [uplevel #0 "cut_fields [string range $line [string length set_false_path] end]"]
    lappend cut_pins {*}[dict get $fields to]
  }
  record cut "Cut: $cut_count hold-only false paths from ring_clk, naming [llength $cut_pins] pins"
  set endpoints [dict create]
  if {[llength $cut_pins]} {
    foreach end [find_timing_paths -from [get_clocks ring_clk] -to $cut_pins -path_delay max -group_path_count 1000000 \
        -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [get_name [get_property $end startpoint_clock]] ne "ring_clk"} continue
      dict set endpoints [get_full_name [$end pin]] [$end pin]
    }
  }
  set unreached [expr {[llength $cut_pins] - [dict size $endpoints]}]
  puts "Hold cut: [llength $cut_pins] pins named, [dict size $endpoints] reached by ring_clk"
  if {![dict size $endpoints]} {
    report_fail "$session: the hold cut from ring_clk covers no endpoint"
  }

  # Hold paths from ring_clk that the timer still checks there
  set held 0
  if {[dict size $endpoints]} {
    foreach end [find_timing_paths -from [get_clocks ring_clk] -to [dict values $endpoints] -path_delay min \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_unconstrained]} {
        incr held
      }
    }
  }

  # Prove each endpoint
  set cells [liberty_cells $corner]
  set proven 0
  set rows {}
  foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    set problems {}
    set function ""
    if {[get_property $pin lib_pin_name] ne "D"} {
      lappend problems "not a D pin"
    }
    if {![dict exists $cells $master]} {
      lappend problems "$master has no sequential Liberty entry at $corner"
    } else {
      set pins [dict get $cells $master pins]
      set functions [dict get $cells $master next_state]
      foreach needed {SE SI} {
        if {$needed ni $pins} {
          lappend problems "$master has no $needed pin"
        }
      }
      if {[llength $functions] != 1} {
        lappend problems "$master has [llength $functions] next_state functions"
      } else {
        set function [lindex $functions 0]
        if {[catch {takes_scan_input $function} takes]} {
          lappend problems $takes
        } elseif {!$takes} {
          lappend problems "next_state \"$function\" does not follow SI alone when SE is 1"
        }
      }
    }
    set enable [get_pins -quiet -of_objects $instance -filter "lib_pin_name == SE"]
    set value [expr {[llength $enable] == 1 ? [sta::pin_sim_logic_value $enable] : "none"}]
    if {$value ne "1"} {
      lappend problems "SE is $value, not held at 1"
    }
    if {[llength $problems]} {
      report_fail "$session: hold cut endpoint $name: [join $problems {; }]"
    } else {
      incr proven
    }
    lappend rows [format "%-56s %-22s %-3s %s" $name $master $value [expr {[llength $problems] ? "FAIL [join $problems {; }]" : "SI when SE is 1: $function"}]]
  }
  record cut "Endpoints: [dict size $endpoints] named pins reached by ring_clk, $proven proven, $unreached named pins reached by no ring_clk path,\
hold from ring_clk still timed at $held"
  record cut "Proof: the pin is the D pin of a cell whose Liberty next_state follows SI alone when SE is 1, and the timer holds SE at 1"
  record cut ""
  record cut [format "%-56s %-22s %-3s %s" endpoint cell SE result]
  foreach row $rows {
    record cut $row
  }
  record cutdone [dict size $endpoints] $proven
}

# Keep this session's results and failures for the last session
set handle [open [file rootname [report_setting REPORT_OUT]].tsv w]
foreach item $records {
  puts $handle $item
}
foreach message $::report_messages {
  puts $handle [list fail $message]
}
close $handle

# Results of the earlier sessions
set sessions [list $session]
if {[info exists ::env(REPORT_SCAN_EARLIER)] && $::env(REPORT_SCAN_EARLIER) ne ""} {
  set earlier {}
  foreach path $::env(REPORT_SCAN_EARLIER) {
    if {![file readable $path] || [file mtime $path] < [file mtime $def]} {
      report_stop "results of an earlier session $path are missing or older than the layout"
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] \n] {
      if {[catch {llength $line}] || [lindex $line 0] ni {note port lockup cut cutdone fail}} {
        report_stop "line of $path not understood: $line"
      }
      if {[lindex $line 0] eq "fail"} {
        report_fail [lindex $line 1]
      } else {
        lappend earlier $line
      }
      if {[lindex $line 0] eq "note" && [lindex $line 1] ni $sessions} {
        lappend sessions [lindex $line 1]
      }
    }
    close $handle
  }
  set records [concat $earlier $records]
  foreach needed {{func SS} {func FF} {shift SS} {shift FF}} {
    if {$needed ni $sessions} {
      report_fail "the $needed session is missing from the report"
    }
  }
}

proc shown {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

# Header and the notes of each session
set lines [list "Layout: $def"]
foreach name [lsort $sessions] {
  lappend lines "Session $name:"
  foreach item $records {
    if {[lindex $item 0] eq "note" && [lindex $item 1] eq $name} {
      lappend lines "  [lindex $item 2]"
    }
  }
}

# Hold cut section
set cut_lines {}
set lockups {}
foreach item $records {
  switch -- [lindex $item 0] {
    cut {lappend cut_lines [lindex $item 1]}
    lockup {lappend lockups $item}
  }
}
if {[llength $cut_lines]} {
  lappend lines "" "Shift-mode hold cut from ring_clk, at FF" {*}$cut_lines
} elseif {[lsearch -exact $sessions {shift FF}] >= 0} {
  report_fail "the hold cut proof did not run"
}

# Lockup latch section
if {[llength $lockups]} {
  lappend lines "" "Lockup latch of chain 0 in the shift mode, slack in ps" \
    [format "%-5s %-20s %-44s %-9s %-44s %-9s %9s" check path start clock end clock slack]
  foreach item $lockups {
    lassign $item kind check label start start_clock finish end_clock slack
    lappend lines [format "%-5s %-20s %-44s %-9s %-44s %-9s %9s" $check $label $start $start_clock $finish $end_clock [shown $slack]]
  }
}

# Scan port section
set ports [dict create]
foreach item $records {
  if {[lindex $item 0] ne "port"} continue
  lassign $item kind port_mode port_key name clocks worst delay count crossings value
  dict set ports [list $port_mode $name] $port_key [dict create clocks $clocks worst $worst delay $delay count $count \
    crossings $crossings value $value]
}
lappend lines "" "Scan ports, slack in ps. Earliest: the -min input delay less the hold slack, the earliest arrival that the port\
needs after the clock's mean arrival (the reference pin that at_mean_arrival chose)." \
  [format "%-6s %-12s %-15s %8s %8s %8s %9s %6s %9s" mode port clock "setup SS" "hold FF" "min delay" earliest paths crossings]
foreach row [lsort -index 0 [dict keys $ports]] {
  lassign $row port_mode name
  set clocks {}
  set crossings 0
  set counts {}
  foreach port_key {setup hold} {
    if {[dict exists $ports $row $port_key]} {
      lappend clocks {*}[dict get $ports $row $port_key clocks]
      incr crossings [dict get $ports $row $port_key crossings]
      lappend counts [dict get $ports $row $port_key count]
    } else {
      lappend counts -
    }
  }
  set setup [expr {[dict exists $ports $row setup] ? [dict get $ports $row setup worst] : ""}]
  set hold [expr {[dict exists $ports $row hold] ? [dict get $ports $row hold worst] : ""}]
  set delay [expr {[dict exists $ports $row hold] ? [dict get $ports $row hold delay] : ""}]
  set earliest [expr {$delay ne "" && $hold ne "" && [string match scan_in* $name] ? $delay - $hold : ""}]
  set clocks [lsort -unique $clocks]
  if {![llength $clocks]} {
    set value [expr {[dict exists $ports $row hold] ? [dict get $ports $row hold value] : ""}]
    set clocks [list [expr {$value in {0 1} ? "held at $value" : "none"}]]
  }
  lappend lines [format "%-6s %-12s %-15s %8s %8s %8s %9s %6s %9d" $port_mode $name [join $clocks ,] [shown $setup] [shown $hold] \
    [expr {$delay eq "" ? "-" : [format %.1f $delay]}] [expr {$earliest eq "" ? "-" : [format %.1f $earliest]}] [join $counts /] $crossings]
}

report_finish "Scan timing, [join [lsort $sessions] {, }]" $lines \
  "hold cut proven at every endpoint, lockup latch paths timed and met, no scan port path crosses clocks"
