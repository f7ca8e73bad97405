# Scan timing report

source [file join [file dirname [info script]] report_common.tcl]

set mode [report_setting REPORT_MODE]
if {$mode ni {func shift}} {
  report_stop "mode $mode is neither func nor shift"
}

# The sign-off also times the shift mode at TT, where only the uncertainty between the clocks is read.
set corner [report_setting REPORT_CORNER]
if {$corner ni {SS FF} && !($mode eq "shift" && $corner eq "TT")} {
  report_stop "corner $corner is neither SS nor FF, nor TT in the shift mode"
}
lassign [dict get {SS {setup max} TT {none none} FF {hold min}} $corner] key side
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

# Uncertainty between the clocks in the shift mode
# Each clock takes the specification's own 27 ps for setup and 8 ps for hold, and every path between the two clocks
# takes the chip's 20 ps between the clk and ring_clk pins on top. The figures stand here, not in a value read from
# the constraints, so that a wrong budget there fails.
set clock_uncertainty [dict create setup 27 hold 8]
set clock_pin_budget 20
set expected_uncertainty [dict map {check value} $clock_uncertainty {expr {$value + $clock_pin_budget}}]

# Uncertainty that the worst path of one check from launch to capture takes, from its own report
# The path objects give no uncertainty, so the path is written out and its line read. The timer shows a setup
# uncertainty as a negative step and a hold uncertainty as a positive one.
proc clock_pair_uncertainty {check launch capture} {
  set expected [dict get $::expected_uncertainty $check]
  set path [file rootname [report_setting REPORT_OUT]]_uncertainty_${check}_from_$launch.txt
  report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay [dict get {setup max hold min} $check] \
    -format full_clock_expanded -digits 2 > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start ""
  set end ""
  regexp -line {^Startpoint:\s*(\S+)} $text -> start
  regexp -line {^Endpoint:\s*(\S+)} $text -> end
  set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock uncertainty|clock uncertainty)\s*$} $text]
  set value ""
  set kind ""
  if {$start eq "" || $end eq ""} {
    report_fail "$::session: no $check path from $launch to $capture ($path)"
  } elseif {[llength $found] != 3} {
    report_fail "$::session: the $check path from $launch to $capture shows [expr {[llength $found] / 3}] clock uncertainty\
lines instead of one ($path)"
  } else {
    lassign $found line shown kind
    set value [expr {($check eq "setup" ? -1 : 1) * $shown}]
    if {$kind ne "inter-clock uncertainty"} {
      report_fail [format "%s: the %s path from %s to %s takes only the clock's own %.1f ps of uncertainty, none between\
the clocks (%s)" $::session $check $launch $capture $value $path]
    } elseif {abs($value - $expected) > 0.005} {
      report_fail [format "%s: the %s uncertainty from %s to %s is %.1f ps, not the specification's %d ps (%s)" $::session \
        $check $launch $capture $value $expected $path]
    }
  }
  puts [format "%s: %s uncertainty from %s to %s %s ps (%s), expected %d ps, worst path %s to %s" $::session $check $launch \
    $capture [expr {$value eq "" ? "none" : [format %.1f $value]}] [expr {$kind eq "" ? "no line" : $kind}] $expected \
    [expr {$start eq "" ? "none" : $start}] [expr {$end eq "" ? "none" : $end}]]
  record uncertainty $::corner $check $launch $capture $value $kind $start $end
}

# Lines of the uncertainty table for the given corners of the shift mode
proc uncertainty_lines {corners} {
  set found [dict create]
  foreach item $::records {
    if {[lindex $item 0] eq "uncertainty"} {
      dict set found [lrange $item 1 3] [lrange $item 4 end]
    }
  }
  set lines [list "Uncertainty between the clocks in the shift mode, in ps, as the timer applies it on the worst path of each\
check. Expected: each clock's own [dict get $::clock_uncertainty setup] for setup and [dict get $::clock_uncertainty hold]\
for hold, and $::clock_pin_budget between the two clock pins." \
    [format "%-6s %-5s %-9s %-9s %8s %8s  %-23s %s" corner check from to applied expected "timer's line" "worst path"]]
  foreach corner $corners {
    foreach {launch capture} {clk ring_clk ring_clk clk} {
      foreach check {setup hold} {
        if {![dict exists $found [list $corner $check $launch]]} {
          report_fail "the $check uncertainty from $launch to $capture at $corner is missing from the report"
          continue
        }
        lassign [dict get $found [list $corner $check $launch]] item_capture value kind start end
        lappend lines [format "%-6s %-5s %-9s %-9s %8s %8d  %-23s %s" $corner $check $launch $item_capture \
          [expr {$value eq "" ? "none" : [format %.1f $value]}] [dict get $::expected_uncertainty $check] \
          [expr {$kind eq "" ? "none" : $kind}] [expr {$start eq "" ? "none" : "$start to $end"}]]
      }
    }
  }
  return $lines
}

# Read each check of each direction
if {$mode eq "shift"} {
  foreach {launch capture} {clk ring_clk ring_clk clk} {
    foreach check {setup hold} {
      clock_pair_uncertainty $check $launch $capture
    }
  }
}

# Keep this session's results and failures for the last session
proc keep_results {} {
  set handle [open [file rootname [report_setting REPORT_OUT]].tsv w]
  foreach item $::records {
    puts $handle $item
  }
  foreach message $::report_messages {
    puts $handle [list fail $message]
  }
  close $handle
}

# End the TT session here
if {$corner eq "TT"} {
  keep_results
  report_finish "Scan timing, $session" [concat [list "Layout: $def"] \
    [lmap item $records {if {[lindex $item 0] ne "note"} continue; string cat "  " [lindex $item 2]}] [list ""] \
    [uncertainty_lines [list $corner]]]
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

# Scan outputs, held constant in the functional mode, where scan_en is held low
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

# Sequential cells of the kit with their pins, next state and clock-gate test pin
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
    set pin ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        dict set cells $cell [dict create pins {} next_state {} gate 0 test_pin {} file $path]
      } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
        dict with cells $cell {lappend pins $pin}
      } elseif {$cell ne "" && [regexp {^\s*next_state\s*:\s*"([^"]*)"} $line -> function]} {
        dict with cells $cell {lappend next_state $function}
      } elseif {$cell ne "" && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
        dict set cells $cell gate 1
      } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*clock_gate_test_pin\s*:\s*true\s*;} $line]} {
        dict with cells $cell {lappend test_pin $pin}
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

# Role of a cell master from its Liberty entry: a scan cell, a clock gate with its test pin, or neither
proc master_role {master} {
  if {[dict exists $::roles $master]} {
    return [dict get $::roles $master]
  }
  set role none
  if {[dict exists $::cells $master]} {
    set entry [dict get $::cells $master]
    set functions [dict get $entry next_state]
    if {[dict get $entry gate]} {
      if {[llength [dict get $entry test_pin]] != 1} {
        report_fail "$::session: clock gate $master has [llength [dict get $entry test_pin]] test pins instead of one"
      }
      set role [list gate [lindex [dict get $entry test_pin] 0]]
    } elseif {[llength $functions] == 1} {
      if {[catch {takes_scan_input [lindex $functions 0]} takes]} {
        report_fail "$::session: $master: $takes"
      } elseif {$takes} {
        set role scan
      }
    }
  }
  dict set ::roles $master $role
  return $role
}

# Worst path of each endpoint as plain values
# The path objects are read at once, because a later query of arrivals renews the timing and frees them. A path's
# pins run from its endpoint back to the clock source, so the pin after a register's output is its clock pin.
proc path_rows {ends} {
  set rows {}
  foreach end $ends {
    set start [get_property $end startpoint]
    set path [$end path]
    set pins [$path pins]
    set index [lsearch -exact $pins $start]
    set start_path [$path start_path]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    lappend rows [dict create end [$end pin] start $start register [expr {![$start is_top_level_port]}] \
      launch_clock_pin [expr {$index >= 0 ? [lindex $pins $index+1] : ""}] \
      start_clock [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}] \
      end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}] \
      side [$end min_max] slack [get_property $end slack] constrained [expr {![$end is_unconstrained]}] \
      ordinary [expr {![$end is_path_delay] && ([$end is_check] || [$end is_output_delay])}] \
      capture_clock [sta::time_sta_ui [$end target_clk_delay]] \
      start_arrival [expr {$start_path eq "NULL" ? "" : [sta::time_sta_ui [$start_path arrival]]}]]
  }
  return $rows
}

# Worst of the rows by slack, as {slack row}, or an empty list
proc worst_row {rows} {
  set worst {}
  foreach row $rows {
    if {![llength $worst] || [dict get $row slack] < [lindex $worst 0]} {
      set worst [list [dict get $row slack] $row]
    }
  }
  return $worst
}

# Fail once for the unconstrained paths and once for those that are not ordinary checks, naming a few
proc unusual_paths {label rows} {
  set problems [dict create]
  foreach row $rows {
    set path "[get_full_name [dict get $row start]] to [get_full_name [dict get $row end]]"
    if {![dict get $row constrained]} {
      dict lappend problems unconstrained $path
    } elseif {![dict get $row ordinary]} {
      dict lappend problems "not ordinary checks" $path
    }
  }
  dict for {problem paths} $problems {
    report_fail "$::session: [llength $paths] $label paths are $problem, such as [join [lrange $paths 0 2] {, }]"
  }
}

# Mean of the clock arrivals at the given clock pins
proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [report_arrival $pin]
    if {$arrival eq ""} {
      report_fail "$::session: [get_full_name $pin] has no clock arrival"
      continue
    }
    lappend values $arrival
  }
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}
}

# Hold uncertainty that the timer takes on one path, from its report
# The path objects give no uncertainty, so the path is written out and its line read. A path between the two clocks
# must show the uncertainty set between them, which holds the budget between the two clock pins.
proc hold_uncertainty {start end launch} {
  set path [file rootname [report_setting REPORT_OUT]]_hold_from_$launch.txt
  report_checks -through $start -to $end -path_delay min -format full_clock_expanded -digits 2 > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock uncertainty|clock uncertainty)\s*$} $text -> value kind]} {
    report_fail "$::session: no clock uncertainty in the hold path from [get_full_name $start] to [get_full_name $end] ($path)"
    return ""
  }
  if {$kind ne "inter-clock uncertainty"} {
    report_fail "$::session: the hold path from [get_full_name $start] to [get_full_name $end] takes no uncertainty\
between the clocks ($path)"
  }
  expr {abs($value)}
}

# Mean clock arrival over every scan cell of each clock, as the layout matches the ring clock
proc clock_offset {} {
  set pins [dict create clk {} ring_clk {}]
  foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 1 && [dict exists $pins $clocks]} {
      dict lappend pins $clocks $pin
    }
  }
  set fields [dict create]
  foreach clock {clk ring_clk} {
    set mean [mean_arrival [dict get $pins $clock]]
    if {$mean eq ""} {
      report_fail "$::session: no clock arrival at the scan cells of $clock"
    }
    dict set fields $clock [list [llength [dict get $pins $clock]] $mean]
  }
  record offset $::corner $fields
  puts [format "%s: mean clock arrival %s ps at %d clk scan cells, %s ps at %d ring_clk scan cells" $::session \
    [shown [lindex [dict get $fields clk] 1]] [lindex [dict get $fields clk] 0] [shown [lindex [dict get $fields ring_clk] 1]] \
    [lindex [dict get $fields ring_clk] 0]]
}

# Receivers of one clock's registers among the other clock's scan cells
# Every D pin of a scan cell of the capturing clock that a register of the launching clock reaches is timed, and the
# pins whose worst hold path of all starts at such a register are counted apart. Both clocks pulse together in the
# capture cycle, so hold is timed there without exception.
proc crossing {launch capture} {
  puts "$::session: receivers of $launch in $capture"

  # Worst hold path from a launching register into each endpoint of the capturing clock
  set receivers [dict create]
  set others {}
  foreach row [path_rows [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -unconstrained]] {
    if {![dict get $row register]} continue
    set pin [dict get $row end]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin lib_pin_name] eq "D" && [master_role $master] eq "scan"} {
      dict set receivers [get_full_name $pin] $row
    } else {
      lappend others $row
    }
  }
  if {![dict size $receivers]} {
    report_fail "$::session: no $launch register reaches the D pin of a $capture scan cell"
    record crossing $::corner $launch $capture {}
    return
  }
  set pins [lmap row [dict values $receivers] {dict get $row end}]

  # Count the receivers whose worst hold path of all starts at a launching register
  set own 0
  foreach row [path_rows [find_timing_paths -to $pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -unconstrained]] {
    if {[dict get $row register] && [dict get $row start_clock] eq $launch} {
      incr own
    }
  }
  puts "$::session: [dict size $receivers] D pins reached from $launch, $own with their worst hold path from there,\
[llength $others] other endpoints"

  # Worst setup path from a launching register into each receiver
  set setup [dict create]
  foreach row [path_rows [find_timing_paths -from [get_clocks $launch] -to $pins -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unconstrained]] {
    if {[dict get $row register]} {
      dict set setup [get_full_name [dict get $row end]] $row
    }
  }
  foreach name [dict keys $receivers] {
    if {![dict exists $setup $name]} {
      report_fail "$::session: receiver $name has no setup path from a $launch register"
    }
  }

  # Fail on an unconstrained, unusual or negative path
  foreach {kind rows} [list hold [concat [dict values $receivers] $others] setup [dict values $setup]] {
    unusual_paths "$kind $launch to $capture" $rows
    set negative {}
    foreach row $rows {
      if {[dict get $row constrained] && [dict get $row ordinary] && [dict get $row slack] < 0} {
        lappend negative [dict get $row slack]
      }
    }
    if {[llength $negative]} {
      report_fail [format "%s: %s from %s into %s misses at %d pins, worst %.1f ps" $::session $kind $launch $capture \
        [llength $negative] [tcl::mathfunc::min {*}$negative]]
    }
  }

  # Worst paths, with the clock arrival at both ends of the hold path
  lassign [worst_row [dict values $receivers]] hold_slack hold_row
  lassign [worst_row [dict values $setup]] setup_slack setup_row
  lassign [worst_row $others] other_slack other_row
  set under 0
  foreach row [dict values $receivers] {
    if {[dict get $row slack] < 0} {
      incr under
    }
  }
  set launch_pin [dict get $hold_row launch_clock_pin]
  set launch_arrival [expr {$launch_pin eq "" ? "" : [get_property $launch_pin arrival_min_rise]}]
  set uncertainty [hold_uncertainty [dict get $hold_row start] [dict get $hold_row end] $launch]

  # Mean clock arrival of the launching registers and of the receivers
  set launchers {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {![$pin is_top_level_port] && $launch in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend launchers $pin
    }
  }
  set capturers {}
  foreach pin $pins {
    set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
      report_fail "$::session: [get_full_name $pin] belongs to a cell with [llength $clock_pins] clock pins"
      continue
    }
    lappend capturers $clock_pins
  }
  set launch_mean [mean_arrival $launchers]
  set capture_mean [mean_arrival $capturers]
  if {$launch_mean eq "" || $capture_mean eq ""} {
    report_fail "$::session: no clock arrival at the registers between $launch and $capture"
  }

  set fields [dict create receivers [dict size $receivers] own $own others [llength $others] \
    hold $hold_slack hold_end [get_full_name [dict get $hold_row end]] hold_start [get_full_name [dict get $hold_row start]] \
    launch_arrival $launch_arrival capture_arrival [dict get $hold_row capture_clock] under $under uncertainty $uncertainty \
    setup $setup_slack setup_end [expr {$setup_row eq "" ? "" : [get_full_name [dict get $setup_row end]]}] \
    setup_start [expr {$setup_row eq "" ? "" : [get_full_name [dict get $setup_row start]]}] \
    other $other_slack other_end [expr {$other_row eq "" ? "" : [get_full_name [dict get $other_row end]]}] \
    launchers [llength $launchers] launch_mean $launch_mean capturers [llength $capturers] capture_mean $capture_mean]
  record crossing $::corner $launch $capture $fields
  foreach name [lsort [dict keys $receivers]] {
    set row [dict get $receivers $name]
    record receiver $::corner $launch $name [dict get $row slack] [get_full_name [dict get $row start]]
  }
  puts [format "%s: hold from %s into %s worst %.1f ps at %s, %d under 0 ps, setup worst %s ps" $::session $launch $capture \
    $hold_slack [dict get $fields hold_end] $under [shown $setup_slack]]
  puts [format "%s: mean clock arrival %s ps at %d %s registers, %s ps at %d receivers" $::session [shown $launch_mean] \
    [llength $launchers] $launch [shown $capture_mean] [llength $capturers]]
}

# Timing of scan_en to the SE pin of every scan cell, the test pin of every clock gate and the scan outputs
proc enable_timing {} {
  puts "$::session: scan_en"

  # SE pins of the scan cells and test pins of the clock gates, by their Liberty masters
  set expected [dict create]
  set counts [dict create scan 0 gate 0]
  set spare_pins {}

  # Spares that an ECO put into the chains are scan cells like the others
  set used_spares {}
  if {[info exists ::env(REPORT_SPARES_USED)] && $::env(REPORT_SPARES_USED) ne ""} {
    if {[catch {open $::env(REPORT_SPARES_USED)} handle]} {
      report_stop "the list of used spares $::env(REPORT_SPARES_USED) cannot be read"
    }
    foreach line [split [read $handle] \n] {
      foreach word [lindex [split $line #] 0] { lappend used_spares [string map {\\ {}} $word] }
    }
    close $handle
    puts "$::session: [llength $used_spares] spares listed as used"
  }
  foreach master [dict keys $::cells] {
    set role [master_role $master]
    if {$role eq "none"} continue
    set pin_name [expr {$role eq "scan" ? "SE" : [lindex $role 1]}]
    foreach instance [get_cells -quiet -filter "ref_name == $master" *] {

      # Spare flip-flops have SE tied low and join no chain until a fix uses them
      if {$role eq "scan" && [string match spare_* [get_full_name $instance]] && [get_full_name $instance] ni $used_spares} {
        lappend spare_pins {*}[get_full_name [get_pins -quiet -of_objects $instance -filter "lib_pin_name == SE"]]
        continue
      }
      dict incr counts [lindex $role 0]
      set pins [get_pins -quiet -of_objects $instance -filter "lib_pin_name == $pin_name"]
      if {[llength $pins] != 1} {
        report_fail "$::session: [get_full_name $instance] ($master) has no $pin_name pin"
        continue
      }
      dict set expected [get_full_name $pins] [expr {$role eq "scan" ? "scan cells" : "clock gates"}]
    }
  }
  puts "$::session: [dict get $counts scan] scan cells, [dict get $counts gate] clock gates"
  if {![dict get $counts scan]} {
    report_fail "$::session: no scan cell found"
  }

  # Worst setup and hold path of scan_en to each endpoint
  set groups [dict create]
  set timed [dict create]
  set rows [path_rows [find_timing_paths -from [get_ports scan_en] -path_delay min_max -group_path_count 1000000 \
    -endpoint_path_count 1 -unconstrained]]
  unusual_paths scan_en $rows
  foreach row $rows {
    if {![dict get $row constrained] || ![dict get $row ordinary]} continue
    set name [get_full_name [dict get $row end]]
    set kind [dict get {min hold max setup} [dict get $row side]]
    if {[dict exists $expected $name]} {
      set group [dict get $expected $name]
    } elseif {[string match scan_out* $name] && [[dict get $row end] is_top_level_port]} {
      set group scan_out
    } else {
      set group "other endpoints"
    }
    dict lappend groups [list $group $kind] $row
    dict lappend timed $name $kind
  }

  # Every expected pin must have both checks
  set missing {}
  set count 0
  foreach name [dict keys $expected] {
    if {[dict exists $timed $name] && [llength [lsort -unique [dict get $timed $name]]] == 2} {
      incr count
    } else {
      lappend missing $name
    }
  }
  set wanted [expr {[dict get $counts scan] + [dict get $counts gate]}]
  if {[llength $missing]} {
    report_fail "$::session: [llength $missing] SE pins lack a timed setup or hold path from scan_en, such as\
[join [lrange [lsort $missing] 0 2] {, }]"
  }
  if {$count != $wanted} {
    report_fail "$::session: scan_en is timed at $count SE pins, not at the $wanted of [dict get $counts scan] scan cells\
and [dict get $counts gate] clock gates"
  }
  if {[llength $spare_pins]} {
    set reached {}
    foreach name $spare_pins {
      if {[dict exists $timed $name]} { lappend reached $name }
    }
    puts "$::session: [llength $spare_pins] spare flip-flops left out, SE tied low"
    if {[llength $reached]} {
      report_fail "$::session: scan_en reaches [llength $reached] spare flip-flops, such as [join [lrange [lsort $reached] 0 2] {, }]"
    }
  }
  record enable_count $::corner [dict get $counts scan] [dict get $counts gate] $count

  # Worst slack, latest and earliest arrival of each group
  set port_arrival ""
  foreach key [dict keys $groups] {
    foreach row [dict get $groups $key] {
      if {[dict get $row start_arrival] ne "" && [dict get $row side] eq "max"} {
        set port_arrival [dict get $row start_arrival]
      }
    }
  }
  foreach group {"scan cells" "clock gates" scan_out "other endpoints"} {
    set fields [dict create]
    foreach kind {setup hold} {
      set rows [expr {[dict exists $groups [list $group $kind]] ? [dict get $groups [list $group $kind]] : {}}]
      lassign [worst_row $rows] slack row
      dict set fields $kind $slack
      dict set fields ${kind}_end [expr {$row eq "" ? "" : [get_full_name [dict get $row end]]}]
      dict set fields ${kind}_count [llength $rows]
      if {$slack ne "" && $slack < 0} {
        set negative [llength [lsearch -all -inline -regexp [lmap row $rows {dict get $row slack}] {^-}]]
        report_fail [format "%s: scan_en %s misses at %d %s, worst %.1f ps at %s" $::session $kind $negative $group $slack \
          [dict get $fields ${kind}_end]]
      }
    }
    if {![dict get $fields setup_count] && ![dict get $fields hold_count]} {
      if {$group in {"scan cells" scan_out}} {
        report_fail "$::session: scan_en reaches no $group"
      }
      continue
    }
    set latest ""
    set earliest ""
    set rows [expr {[dict exists $groups [list $group setup]] ? [dict get $groups [list $group setup]] : {}}]
    foreach row $rows {
      set pin [dict get $row end]
      set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
      }
      if {$earliest eq "" || $early < [lindex $earliest 0]} {
        set earliest [list $early [get_full_name $pin]]
      }
    }
    dict set fields latest [lindex $latest 0]
    dict set fields latest_pin [lindex $latest 1]
    dict set fields earliest [lindex $earliest 0]
    dict set fields earliest_pin [lindex $earliest 1]
    dict set fields tree [expr {$port_arrival eq "" || $latest eq "" ? "" : [lindex $latest 0] - $port_arrival}]
    record enable $::corner $group $fields
    puts [format "%s: scan_en to %d %s, latest arrival %s ps, setup %s ps, hold %s ps" $::session [dict get $fields setup_count] \
      $group [shown [dict get $fields latest]] [shown [dict get $fields setup]] [shown [dict get $fields hold]]]
  }
}

proc shown {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

# Receivers between the clocks and scan_en, both checks at each corner of the shift mode
if {$mode eq "shift"} {
  set cells [liberty_cells $corner]
  set roles [dict create]
  clock_offset
  crossing ring_clk clk
  crossing clk ring_clk
  enable_timing
}

# Keep this session's results and failures for the last session
keep_results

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
      set lengths {note 3 port {9 10} lockup 8 crossing 5 receiver 6 enable 4 enable_count 5 offset 3 uncertainty 9 fail 2}
      if {[catch {llength $line} length] || ![dict exists $lengths [lindex $line 0]] || $length ni [dict get $lengths [lindex $line 0]]
          || ([lindex $line 0] in {crossing enable offset} && [catch {dict size [lindex $line end]}])} {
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
  foreach needed {{func SS} {func FF} {shift SS} {shift TT} {shift FF}} {
    if {$needed ni $sessions} {
      report_fail "the $needed session is missing from the report"
    }
  }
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

# Sort the results of every session
set lockups {}
set crossings [dict create]
set receivers [dict create]
set enables [dict create]
set enable_counts [dict create]
set offsets [dict create]
foreach item $records {
  switch -- [lindex $item 0] {
    lockup {lappend lockups $item}
    crossing {dict set crossings [lrange $item 1 3] [lindex $item 4]}
    receiver {
      lassign $item kind item_corner launch name slack start
      dict set receivers [list $launch $name] $item_corner [list $slack $start]
    }
    enable {dict set enables [lrange $item 1 2] [lindex $item 3]}
    enable_count {dict set enable_counts [lindex $item 1] [lrange $item 2 end]}
    offset {dict set offsets [lindex $item 1] [lindex $item 2]}
  }
}
set shift_corners [lmap item_corner {SS FF} {
  if {[list shift $item_corner] ni $sessions} continue
  set item_corner
}]
set uncertainty_corners [lmap item_corner {SS TT FF} {
  if {[list shift $item_corner] ni $sessions} continue
  set item_corner
}]

# Lines of the receiver section for one corner
proc crossing_lines {corner launch fields} {
  dict with fields {
    set lines [list "$corner: $receivers receivers, $own of them with their worst hold path of all from $launch" \
      [format "  Hold: worst %.1f at %s from %s, clock at %s (early) at launch and %s (late) at capture, %s uncertainty,\
%d receivers under 0 ps" $hold $hold_end $hold_start [shown $launch_arrival] [shown $capture_arrival] [shown $uncertainty] \
        $under] \
      "  Setup: worst [shown $setup] at $setup_end from $setup_start" \
      "  Mean clock arrival: [shown $launch_mean] at the $launchers launching $launch registers,\
[shown $capture_mean] at the $capturers receivers"]
    if {$others} {
      lappend lines "  Other endpoints of these hold paths: $others, worst [shown $other] at $other_end"
    }
  }
  return $lines
}

# Table row and worst endpoints of the scan_en section for one corner and group
proc enable_lines {corner group fields} {
  dict with fields {
    list [format "  %-16s %6d %9s %9s %9s %9s %9s" $group $setup_count [shown $latest] [shown $tree] [shown $earliest] \
      [shown $setup] [shown $hold]] \
      "$corner $group: latest at $latest_pin, earliest at $earliest_pin, setup at $setup_end, hold at $hold_end"
  }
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

# Uncertainty between the clocks at each corner of the shift mode
if {[llength $uncertainty_corners]} {
  lappend lines "" {*}[uncertainty_lines $uncertainty_corners]
}

# Ring clock offset at each corner of the shift mode
if {[llength $shift_corners]} {
  lappend lines "" "Ring clock in the shift mode, in ps: the mean clock arrival over every scan cell of each clock, and that of\
  ring_clk less that of clk."
  foreach item_corner $shift_corners {
    if {![dict exists $offsets $item_corner]} {
      report_fail "the ring clock offset at $item_corner is missing from the report"
      continue
    }
    set fields [dict get $offsets $item_corner]
    lassign [dict get $fields clk] dsp_count dsp_mean
    lassign [dict get $fields ring_clk] ring_count ring_mean
    set offset [expr {$dsp_mean eq "" || $ring_mean eq "" ? "" : $ring_mean - $dsp_mean}]
    lappend lines [format "%s: clk %s at %d scan cells, ring_clk %s at %d scan cells, offset %s" $item_corner [shown $dsp_mean] \
      $dsp_count [shown $ring_mean] $ring_count [expr {$offset eq "" ? "none" : [format %+.1f $offset]}]]
  }
}

# Receiver sections, one for each direction
if {[llength $shift_corners]} {
  foreach {launch capture} {ring_clk clk clk ring_clk} {
    lappend lines "" "Receivers of $launch in $capture in the shift mode, in ps. A receiver is the D pin of a $capture scan cell that a\
  $launch register reaches, and its slack is that of the worst path from there. The uncertainty of a path between the\
  clocks holds the budget between the two clock pins, so the slack is the margin beyond it. A mean clock arrival is midway\
  between the early and the late arrival."
    foreach item_corner $shift_corners {
      if {![dict exists $crossings [list $item_corner $launch $capture]]} {
        report_fail "the receivers of $launch in $capture at $item_corner are missing from the report"
        continue
      }
      set fields [dict get $crossings [list $item_corner $launch $capture]]
      if {![dict size $fields]} {
        lappend lines "$item_corner: no receiver found"
        continue
      }
      lappend lines {*}[crossing_lines $item_corner $launch $fields]
    }

    # Receivers under 0 ps at any corner, the worst first
    set missed {}
    foreach key [dict keys $receivers] {
      lassign $key key_launch name
      if {$key_launch ne $launch} continue
      set values [dict get $receivers $key]
      set slacks {}
      set start ""
      foreach item_corner $shift_corners {
        if {[dict exists $values $item_corner]} {
          lassign [dict get $values $item_corner] slack start
          lappend slacks $slack
        } else {
          lappend slacks ""
        }
      }
      set worst [tcl::mathfunc::min {*}[lsearch -all -inline -not -exact $slacks ""]]
      if {$worst < 0} {
        lappend missed [list $worst $name $slacks $start]
      }
    }
    if {[llength $missed]} {
      lappend lines "Receivers under 0 ps at [join $shift_corners { or }], hold slack" \
        [format "%-56s %s %s" endpoint [join [lmap item_corner $shift_corners {format %9s $item_corner}]] \
          "worst hold path from, at [lindex $shift_corners end]"]
      foreach item [lsort -real -index 0 $missed] {
        lassign $item worst name slacks start
        lappend lines [format "%-56s %s %s" $name [join [lmap value $slacks {format %9s [shown $value]}]] $start]
      }
    }
  }
}

# scan_en section
if {[llength $shift_corners]} {
  lappend lines "" "scan_en in the shift mode, in ps. An arrival counts from the clk edge at the clk port and takes in the input\
  delay of scan_en. Tree: the latest arrival less the arrival at the scan_en port. The paths to scan_out pass the output\
  gates and take the multicycle path listed in the session notes."
  set rows {}
  set ends {}
  foreach item_corner $shift_corners {
    if {![dict exists $enable_counts $item_corner]} {
      report_fail "the scan_en timing at $item_corner is missing from the report"
      continue
    }
    lassign [dict get $enable_counts $item_corner] scan_cells gates timed
    lappend rows "$item_corner: SE pins timed from scan_en $timed, of $scan_cells scan cells and $gates clock gates"
    foreach group {"scan cells" "clock gates" scan_out "other endpoints"} {
      if {![dict exists $enables [list $item_corner $group]]} continue
      lassign [enable_lines $item_corner $group [dict get $enables [list $item_corner $group]]] row end
      lappend rows $row
      lappend ends $end
    }
  }
  lappend lines [format "  %-16s %6s %9s %9s %9s %9s %9s" group pins latest tree earliest setup hold] {*}$rows
  lappend lines "Worst endpoints:" {*}$ends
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
  "lockup latch paths timed and met, receivers between the clocks and scan_en timed and met at every shift corner,\
no scan port path crosses clocks, uncertainty between the clocks [dict get $expected_uncertainty setup] ps for setup and\
[dict get $expected_uncertainty hold] ps for hold both ways at [join $uncertainty_corners {, }]"
