# Accumulator loop report

source [file join [file dirname [info script]] report_common.tcl]

set corner [report_setting REPORT_CORNER]
if {$corner ni {SS FF}} {
  report_stop "corner $corner is neither SS nor FF"
}
set def [report_setting REPORT_DEF]
lassign [dict get {SS {setup max} FF {hold min}} $corner] key side

# Accumulator sizes from the RTL
set rtl [report_setting REPORT_RTL_DIR]
proc rtl_text {name} {
  set path [file join $::rtl $name]
  if {![file readable $path]} {
    report_stop "RTL file $path is missing"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
set package [rtl_text dpd_pkg.sv]
foreach name {K ACC_W} {
  if {![regexp "localparam int $name = (\[0-9\]+);" $package -> value]} {
    report_stop "dpd_pkg.sv has no localparam $name"
  }
  set size($name) $value
}
set parts [lsort [lmap {match part} [regexp -all -inline {logic \[ACC_W-1:0\] accumulator_([a-z]+);} [rtl_text dpd_correlator.sv]] {set part}]]
if {![llength $parts]} {
  report_stop "dpd_correlator.sv declares no accumulator"
}
set expected [expr {$size(K) * [llength $parts] * $size(ACC_W)}]
puts "Expecting $expected accumulator registers: $size(K) correlators, parts [join $parts {, }], $size(ACC_W) bits"

# Sign-off run that read this layout, where one is named
# Its summary is searched as text, because not every timer session has a JSON package.
set signoff_lines {}
if {[info exists ::env(REPORT_SIGNOFF)] && $::env(REPORT_SIGNOFF) ne ""} {
  set path [file join $::env(REPORT_SIGNOFF) report.json]
  if {![file readable $path]} {
    report_stop "sign-off summary $path is missing"
  }
  set handle [open $path]
  set summary [read $handle]
  close $handle
  set verdicts [regexp -all -inline {"verdict":\s*"([A-Z]+)"} $summary]
  if {[llength $verdicts] != 2} {
    report_stop "$path does not hold exactly one verdict"
  }
  lappend signoff_lines "Sign-off run: $::env(REPORT_SIGNOFF), verdict [lindex $verdicts 1]"

  # Require the layout that the run read, and note whether it read these constraints
  # A constraints file edited since the run still serves, since this report reads it and checks its exceptions itself.
  foreach input [list $def [report_setting REPORT_SDC]] {
    set hash [lindex [exec sha256sum $input] 0]
    if {![regexp "\"[string map {. \\.} $input]\":\\s*\"(\[0-9a-f\]+)\"" $summary -> read_hash]} {
      set read_hash ""
    }
    if {$read_hash eq $hash} {
      lappend signoff_lines "  read $input, sha256 [string range $hash 0 15], as here"
    } elseif {$input eq $def} {
      report_fail "$def is not the layout that the sign-off run read"
    } else {
      lappend signoff_lines "  read another version of $input than this one (sha256 [string range $hash 0 15])"
    }
  }
}
report_read_timing [list $corner] $def
puts "Parasitics $::report_parasitics"

# Accumulator registers by name
set registers [dict create]
set found [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set registers $name 1
  if {![regexp {^g_corr\[([0-9]+)\]\.u_correlator\.accumulator_([a-z]+)\[([0-9]+)\]} $name -> index part bit]} continue
  if {$index >= $size(K) || $part ni $parts || $bit >= $size(ACC_W)} {
    report_fail "register $name is no accumulator bit of the RTL"
  } elseif {[dict exists $found $index $part $bit]} {
    report_fail "register $name is a second register of accumulator_$part\[$bit\]"
  } else {
    dict set found $index $part $bit $cell
  }
}
set missing 0
for {set index 0} {$index < $size(K)} {incr index} {
  foreach part $parts {
    for {set bit 0} {$bit < $size(ACC_W)} {incr bit} {
      if {![dict exists $found $index $part $bit]} {
        report_fail "g_corr\[$index\].u_correlator.accumulator_$part\[$bit\] is missing from the layout"
        incr missing
      }
    }
  }
}
puts "Found [expr {$expected - $missing}] of $expected accumulator registers"

# Loop of each correlator and part
# The loop logic lies both behind the part's data pins and ahead of the correlator's accumulator outputs, so the
# product path and the coefficient update stay out of it.
set rows {}
set loops [dict create]
for {set index 0} {$index < $size(K)} {incr index} {
  set correlator "g_corr\[$index\].u_correlator"
  set sources {}
  if {[dict exists $found $index]} {
    dict for {part bits} [dict get $found $index] {
      lappend sources {*}[dict values $bits]
    }
  }
  set ahead [dict create]
  set register_pins {}
  if {[llength $sources]} {
    foreach pin [get_pins -of_objects $sources] {
      if {[get_property $pin direction] eq "output" || [get_property $pin is_register_clock] || [get_property $pin lib_pin_name] eq "D"} {
        lappend register_pins $pin
      }
    }
    foreach cell [get_fanout -from [get_pins -of_objects $sources -filter "direction == output"] -flat -only_cells] {
      dict set ahead [get_full_name $cell] 1
    }
  }
  foreach part $parts {
    set row [list $index $part]
    lappend rows $row
    set cells [expr {[dict exists $found $index $part] ? [dict values [dict get $found $index $part]] : {}}]
    set data [expr {[llength $cells] ? [get_pins -of_objects $cells -filter "lib_pin_name == D"] : {}}]
    if {[llength $data] != [llength $cells]} {
      report_fail "$correlator accumulator_$part has [llength $data] data pins on [llength $cells] registers"
    }
    set logic {}
    if {[llength $data]} {
      foreach cell [get_fanin -to $data -flat -only_cells] {
        set name [get_full_name $cell]
        if {[dict exists $registers $name] || [get_property $cell is_memory] || ![dict exists $ahead $name]} continue
        lappend logic $cell
      }
    }
    set pins [concat $register_pins [expr {[llength $logic] ? [get_pins -of_objects $logic] : {}}]]
    set nets [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : {}}]

    # Drop the unconnected pins' empty nets, such as those of an adder's unused carry output
    set nets [lmap net $nets { if {$net eq "NULL"} continue; set net }]
    set clocks {}
    foreach pin [expr {[llength $cells] ? [get_pins -of_objects $cells -filter "is_register_clock"] : {}}] {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $cells] && ![llength $clocks]} {
      report_fail "no clock reaches $correlator accumulator_$part"
    }
    dict set loops $row [dict create correlator $correlator sources $sources registers $cells data $data logic $logic pins $pins \
      names [lsort -unique [concat $clocks [lmap object [concat $sources $logic $pins $nets] {get_full_name $object}]]] \
      exceptions {} $key [dict create]]
    puts "$correlator accumulator_$part: [llength $cells] registers, [llength $logic] loop logic cells, clocked by [join $clocks {, }]"
  }
}

# Constraints as the timer holds them
# The session writes them back and reads every exception, disabled arc and case value again, with its objects
# found by name.
set written [file rootname [report_setting REPORT_OUT]]_constraints.sdc
file mkdir [file dirname $written]
write_sdc -no_timestamp $written
set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set object_commands {set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc}
set constraints {}
set settings {}

# Record a path exception with its from, through and to objects
proc record_path {command args} {
  set fields [dict create from {} to {} through {}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -regexp -matchvar match -- $word {
      {^-(rise_|fall_)?(from|to|through)$} {
        incr index
        set names [lmap object [concat {*}[lindex $args $index]] {get_full_name $object}]
        dict lappend fields [lindex $match 2] $names
      }
      {^-(setup|hold|rise|fall|start|end|ignore_clock_latency|reset_path)$} {}
      {^-?[0-9.eE+-]+$} {}
      default {
        report_stop "word $word of $command is not understood"
      }
    }
  }
  lappend ::constraints [list path $::constraint_line $fields]
}

# Record a disabled arc or a constant with every object that it names
proc record_objects {command args} {
  set names {}
  foreach word $args {
    if {[llength $word] && [llength [lsearch -all -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}]] == 0} {
      lappend names {*}[lmap object $word {get_full_name $object}]
    }
  }
  if {![llength $names]} {
    report_stop "$command names no object"
  }
  lappend ::constraints [list objects $::constraint_line $names]
}

set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  set constraint_line [regsub -all {\s+} [string trim $line] " "]
  if {$command in $path_commands} {
    uplevel #0 "record_path $command [string range [string trimleft $line] [string length $command] end]"
  } elseif {$command in $object_commands} {
    uplevel #0 "record_objects $command [string range [string trimleft $line] [string length $command] end]"
  } elseif {$command in {set_timing_derate set_clock_uncertainty}} {
    lappend settings $constraint_line
  }
}
puts "[llength $constraints] exceptions, disabled arcs and case values in the constraints"

# Derates and uncertainty that the slack includes
foreach {pattern name} {{^set_timing_derate .*-late} "late derate" {^set_timing_derate .*-early} "early derate" \
    {^set_clock_uncertainty .*-setup} "setup uncertainty" {^set_clock_uncertainty .*-hold} "hold uncertainty"} {
  if {![llength [lsearch -all -regexp $settings $pattern]]} {
    report_fail "the constraints set no $name"
  }
}

# An exception covers a loop unless its from, each through or its to misses the loop's clocks, cells, pins and nets
proc touches {lists names} {
  foreach objects $lists {
    set hit 0
    foreach name $objects {
      if {$name in $names} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      return 0
    }
  }
  return 1
}

# Exceptions and constants that reach each loop
# The constants are read as the timer propagates them on demand. A call of find_logic_constants would clear them.
dict for {row loop} $loops {
  set touching {}
  set names [dict get $loop names]
  foreach constraint $constraints {
    lassign $constraint kind line fields
    if {$kind eq "path"} {
      set hit [expr {[touches [dict get $fields from] $names] && [touches [dict get $fields through] $names] \
        && [touches [dict get $fields to] $names]}]
    } else {
      set hit [touches [list $fields] $names]
    }
    if {$hit} {
      lappend touching $line
      report_fail "[dict get $loop correlator] accumulator_[lindex $row 1]: [string range $line 0 160]"
    }
  }

  # Constants on the loop's pins, as case analysis or a tie would leave them
  foreach pin [dict get $loop pins] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne "X"} {
      lappend touching "[get_full_name $pin] is held at $value"
      report_fail "[dict get $loop correlator] accumulator_[lindex $row 1]: [get_full_name $pin] is held at $value"
    }
  }
  dict set loops $row exceptions $touching
}

# Disabled arcs inside a loop
# Only arcs between the loop's own pins count, since scan enable, held low, disables the registers' scan arcs.
dict for {row loop} $loops {
  set pin_names [dict create]
  foreach pin [dict get $loop pins] {
    dict set pin_names [get_full_name $pin] 1
  }
  dict set loops $row pin_names $pin_names
}
foreach edge [sta::disabled_edges_sorted] {
  set from [get_full_name [[$edge from] pin]]
  set to [get_full_name [[$edge to] pin]]
  dict for {row loop} $loops {
    if {[dict exists $loop pin_names $from] && [dict exists $loop pin_names $to]} {
      set line "arc $from to $to is disabled, [sta::edge_disable_reason_verbose $edge]"
      dict set loops $row exceptions [concat [dict get $loops $row exceptions] [list $line]]
      report_fail "[dict get $loop correlator] accumulator_[lindex $row 1]: $line"
    }
  }
}

# Worst loop path into each accumulator data pin at this corner
# A path exception turns the check into a path delay or leaves the path unconstrained, and a multicycle path
# moves the capture edge, so each worst path must be an ordinary check on the next edge (setup) or the same edge (hold).
set timed 0
dict for {row loop} $loops {
  set correlator [dict get $loop correlator]
  if {![llength [dict get $loop data]]} continue
  set ends [find_timing_paths -from [dict get $loop sources] -to [dict get $loop data] -path_delay $side -unconstrained \
    -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [dict create]
  foreach end $ends {
    set register [get_full_name [[$end pin] instance]]
    if {[$end is_unconstrained]} {
      report_fail "the $key path into $register is unconstrained"
      continue
    }
    if {[$end is_path_delay] || ![$end is_check] || [$end is_latch_check]} {
      report_fail "the $key path into $register is no ordinary register check"
      continue
    }
    set period [get_property [$end target_clk] period]
    set capture [expr {[sta::time_sta_ui [$end data_required_time]] - [sta::time_sta_ui [$end target_clk_delay]]}]
    set ideal [expr {$key eq "setup" ? $period : 0.0}]
    if {abs($capture - $ideal) > $period / 2.0} {
      report_fail [format "the %s check into %s captures at about %.0f ps, not on the %s edge" $key $register $capture \
        [expr {$key eq "setup" ? "next" : "same"}]]
      continue
    }
    dict set slacks $register [get_property $end slack]
  }
  dict set loops $row $key $slacks
  incr timed [dict size $slacks]
  puts "$correlator accumulator_[lindex $row 1]: $key at $corner on [dict size $slacks] of [llength [dict get $loop data]] data pins"
}

# Keep this corner's slack and failures for the session of the other corner
set handle [open [file rootname [report_setting REPORT_OUT]].tsv w]
dict for {row loop} $loops {
  dict for {register slack} [dict get $loop $key] {
    puts $handle [join [list $key $register $slack] \t]
  }
}
foreach message $::report_messages {
  puts $handle [join [list fail $message] \t]
}
close $handle

# Setup slack and failures kept by the session at SS
set keys [list $key]
set counted [dict create $key $timed]
if {$corner eq "FF"} {
  set keys {setup hold}
  set path [report_setting REPORT_SETUP_SLACK]
  if {![file readable $path] || [file mtime $path] < [file mtime $def]} {
    report_stop "setup slack at SS $path is missing or older than the layout"
  }
  set owner [dict create]
  dict for {row loop} $loops {
    dict set loops $row setup [dict create]
    foreach cell [dict get $loop registers] {
      dict set owner [get_full_name $cell] $row
    }
  }
  dict set counted setup 0
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    if {[llength $fields] == 2 && [lindex $fields 0] eq "fail"} {
      report_fail "at SS, [lindex $fields 1]"
    } elseif {[llength $fields] == 3 && [lindex $fields 0] eq "setup" && [dict exists $owner [lindex $fields 1]] \
        && [string is double -strict [lindex $fields 2]]} {
      dict set loops [dict get $owner [lindex $fields 1]] setup [lindex $fields 1] [lindex $fields 2]
      dict incr counted setup
    } else {
      report_stop "line of $path not understood: $line"
    }
  }
  close $handle
}

# Shares of each flavour among cells
proc mix {cells} {
  set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach cell $cells {
    set flavour [report_flavour [get_property $cell ref_name]]
    dict incr counts [expr {$flavour eq "" ? "other" : $flavour}]
  }
  set total [llength $cells]
  set columns {}
  dict for {flavour count} $counts {
    if {$count || $flavour ne "other"} {
      lappend columns [format "%4d %5.1f%%" $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
  }
  return $columns
}

proc shown {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

# Summary table, one row per correlator and part
set titles [dict create setup "setup SS" hold "hold FF"]
set heading [format "%-24s %-4s %9s" correlator part endpoints]
foreach k $keys {
  append heading [format " %9s" [dict get $titles $k]]
}
append heading [format " %10s %6s %11s %11s %11s" exceptions cells SLVT LVT RVT]
set table [list $heading]
set all_cells [dict create]
set worst [dict create]
set exception_count 0
foreach row $rows {
  set loop [dict get $loops $row]
  set cells [concat [dict get $loop registers] [dict get $loop logic]]
  foreach cell $cells {
    dict set all_cells [get_full_name $cell] $cell
  }
  set line [format "%-24s %-4s %9d" [dict get $loop correlator] [lindex $row 1] [llength [dict get $loop data]]]
  foreach k $keys {
    set slacks [dict values [dict get $loop $k]]
    set value [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    if {$value ne "" && $value < 0} {
      report_fail [format "%s accumulator_%s: worst %s slack %.1f ps" [dict get $loop correlator] [lindex $row 1] [dict get $titles $k] $value]
    }
    if {$value ne ""} {
      dict lappend worst $k $value
    }
    append line [format " %9s" [shown $value]]
  }
  incr exception_count [llength [dict get $loop exceptions]]
  append line [format " %10d %6d %s" [llength [dict get $loop exceptions]] [llength $cells] [join [mix $cells] "  "]]
  lappend table $line
}
set line [format "%-24s %-4s %9d" total "" [tcl::mathop::+ {*}[lmap row $rows {llength [dict get $loops $row data]}]]]
foreach k $keys {
  append line [format " %9s" [shown [expr {[dict exists $worst $k] ? [tcl::mathfunc::min {*}[dict get $worst $k]] : ""}]]]
}
append line [format " %10d %6d %s" $exception_count [dict size $all_cells] [join [mix [dict values $all_cells]] "  "]]
lappend table $line

# Endpoints counted
foreach k $keys {
  if {[dict get $counted $k] != $expected} {
    report_fail "[dict get $counted $k] of $expected accumulator data pins have a [dict get $titles $k] loop path"
  }
}
set endpoint_line "Endpoints: $expected accumulator data pins expected from the RTL ($size(K) correlators, parts [join $parts { and }],\
$size(ACC_W) bits), [expr {$expected - $missing}] found in the layout, [join [lmap k $keys {format "%d timed for %s" [dict get $counted $k] [dict get $titles $k]}] {, }]"

# Header, summary and the slack of every bit
set lines [list "Layout: $def" {*}$signoff_lines "Parasitics: $::report_parasitics" \
  "Constraints: [report_setting REPORT_SDC], as the timer holds them ($written)" \
  {*}[lmap setting $settings {string cat "  " $setting}] $endpoint_line \
  "Loop: from the correlator's accumulator registers through the adder, saturation and clear to the part's data pins" \
  "Slack in ps of the worst loop path into each data pin. Cells: the part's registers and its loop logic, by flavour." \
  "Exceptions: constraint lines that name a loop object (false path, multicycle, max or min delay, disabled arc, case value), loop pins held constant and disabled loop arcs" \
  "" {*}$table ""]
foreach row $rows {
  foreach exception [dict get $loops $row exceptions] {
    lappend lines "exception on [dict get $loops $row correlator] accumulator_[lindex $row 1]: $exception"
  }
}
set short $lines
for {set index 0} {$index < $size(K)} {incr index} {
  set heading [format "%5s" bit]
  foreach part $parts {
    foreach k $keys {
      append heading [format " %10s" "$part $k"]
    }
  }
  lappend lines "" "g_corr\[$index\].u_correlator" $heading
  for {set bit 0} {$bit < $size(ACC_W)} {incr bit} {
    set line [format "%5d" $bit]
    foreach part $parts {
      foreach k $keys {
        set slack ""
        if {[dict exists $found $index $part $bit]} {
          set name [get_full_name [dict get $found $index $part $bit]]
          if {[dict exists $loops [list $index $part] $k $name]} {
            set slack [dict get $loops [list $index $part] $k $name]
          }
        }
        append line [format " %10s" [shown $slack]]
      }
    }
    lappend lines $line
  }
}

# Report, and its short copy without the slack of every bit
puts [join $table \n]
report_finish "Accumulator loops, [join [lmap k $keys {dict get $titles $k}] { and }]" $lines \
  "every loop meets [join [lmap k $keys {dict get $titles $k}] { and }] with no exception, $expected of $expected endpoints" $short
