# Accumulator loop report

source [file join [file dirname [info script]] report_common.tcl]

set corner [report_setting REPORT_CORNER]
if {$corner ni {SS FF}} {
  report_stop "corner $corner is neither SS nor FF"
}
set def [report_setting REPORT_DEF]
report_read_timing [list $corner] $def
puts "Parasitics $::report_parasitics"

# Registers by name
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Accumulator registers of each correlator, by name
set correlators [dict create]
foreach cell [get_cells -quiet *u_correlator.accumulator_*] {
  set name [get_full_name $cell]
  if {![dict exists $registers $name]} continue
  if {![regexp {^(.*u_correlator)\.accumulator_([iq])\[([0-9]+)\]} $name -> correlator part bit]} {
    report_stop "accumulator register name $name is not understood"
  }
  dict set correlators $correlator $part $bit $cell
}
if {![dict size $correlators]} {
  report_stop "no accumulator register found in $def"
}
foreach correlator [dict keys $correlators] {
  foreach part {i q} {
    set bits [expr {[dict exists $correlators $correlator $part] ? [dict size [dict get $correlators $correlator $part]] : 0}]
    if {$bits != 40} {
      report_fail "$correlator has $bits bits in accumulator_$part, not 40"
    }
  }
}
puts "[dict size $correlators] correlators, accumulators of [join [lmap c [dict keys $correlators] {expr {[dict size [dict get $correlators $c i]] + [dict size [dict get $correlators $c q]]}}] {, }] registers"

# Loop logic in front of the accumulator data pins, up to registers
set loops [dict create]
foreach correlator [dict keys $correlators] {
  set cells {}
  dict for {part bits} [dict get $correlators $correlator] {
    lappend cells {*}[dict values $bits]
  }
  set data [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  if {[llength $data] != [llength $cells]} {
    report_stop "$correlator has [llength $data] data pins on [llength $cells] accumulator registers"
  }
  set logic {}
  foreach cell [get_fanin -to $data -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name] || [get_property $cell is_memory]} continue
    lappend logic $cell
  }
  set pins [get_fanin -to $data -flat]
  set nets [get_nets -quiet -of_objects $pins]
  set clocks {}
  foreach pin [get_pins -of_objects $cells -filter "is_register_clock"] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  if {![llength $clocks]} {
    report_fail "no clock reaches the accumulators of $correlator"
  }
  set clocks [lsort -unique $clocks]
  dict set loops $correlator [dict create registers $cells data $data logic $logic clocks $clocks \
    names [lsort -unique [concat $clocks [lmap object [concat $cells $logic $pins $nets] {get_full_name $object}]]]]
  puts "$correlator: [llength $cells] registers, [llength $logic] logic cells, clocked by [join $clocks {, }]"
}

# Path exceptions as the timer holds them
# Each is read back from the constraints that the session writes, with its objects found again by name.
set written [file join [file dirname [report_setting REPORT_OUT]] accumulators_constraints.sdc]
write_sdc -no_timestamp $written
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set exceptions {}
proc record_exception {command args} {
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
        report_stop "exception word $word of $command is not understood"
      }
    }
  }
  lappend ::exceptions [list $command $::exception_line $fields]
}
set text [string map [list "\\\n" " "] [read [set handle [open $written]]]]
close $handle
foreach line [split $text \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exception_commands} {
    set exception_line [regsub -all {\s+} [string trim $line] " "]
    uplevel #0 "record_exception $command [string range [string trimleft $line] [string length $command] end]"
  }
}
puts "[llength $exceptions] path exceptions in the constraints"

# An exception covers a loop unless its from, each through or its to misses the loop's clocks, registers, logic, pins and nets.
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
dict for {correlator loop} $loops {
  set covering {}
  foreach exception $exceptions {
    lassign $exception command line fields
    if {[touches [dict get $fields from] [dict get $loop names]] && [touches [dict get $fields through] [dict get $loop names]] \
          && [touches [dict get $fields to] [dict get $loop names]]} {
      lappend covering $line
    }
  }
  dict set loops $correlator exceptions $covering
  foreach exception $covering {
    report_fail "an exception may cover the loop of $correlator: [string range $exception 0 160]"
  }
}

# Worst loop path into each accumulator register at this corner
# Each corner has a session of its own, since the kit's views of a few RVT cells differ in their arcs between corners.
set check [dict get {SS {setup max} FF {hold min}} $corner]
lassign $check key side
dict for {correlator loop} $loops {
  set ends [find_timing_paths -from [dict get $loop registers] -to [dict get $loop data] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1]
  set slacks [dict create]
  foreach end $ends {
    set register [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
    if {![$end is_check] || [$end is_path_delay] || [$end is_unconstrained]} {
      report_fail "the $key path into $register is not an ordinary register check"
    }
    dict set slacks $register [get_property $end slack]
  }
  dict set loops $correlator $key $slacks
  puts "$correlator: $key at $corner on [dict size $slacks] loop endpoints"
}

# Keep this corner's slack for the session of the other corner
set slack_file [file rootname [report_setting REPORT_OUT]].tsv
set handle [open $slack_file w]
dict for {correlator loop} $loops {
  dict for {register slack} [dict get $loop $key] {
    puts $handle [join [list $key $correlator $register $slack] \t]
  }
}
close $handle

# Setup slack kept by the session at SS
set keys [list $key]
if {$corner eq "FF"} {
  set keys {setup hold}
  set path [report_setting REPORT_SETUP_SLACK]
  if {![file readable $path] || [file mtime $path] < [file mtime $def]} {
    report_stop "setup slack at SS $path is missing or older than the layout"
  }
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength [set fields [split $line \t]]] != 4 || [lindex $fields 0] ne "setup" || ![dict exists $loops [lindex $fields 1]]
          || ![string is double -strict [lindex $fields 3]]} {
      report_stop "line of $path not understood: $line"
    }
    dict set loops [lindex $fields 1] setup [lindex $fields 2] [lindex $fields 3]
  }
  close $handle
}

# Tables
proc shown {slack} {
  expr {$slack eq "" ? "none" : [format %.1f $slack]}
}

proc mix {cells} {
  set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach cell $cells {
    set flavour [report_flavour [get_property $cell ref_name]]
    dict incr counts [expr {$flavour eq "" ? "other" : $flavour}]
  }
  set total [llength $cells]
  set parts {}
  dict for {flavour count} $counts {
    if {$count || $flavour ne "other"} {
      lappend parts [format "%s %d (%.1f%%)" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
  }
  return [join $parts {, }]
}

set titles [dict create setup "setup SS" hold "hold FF"]
set lines [list "Layout: $def" "Parasitics: $::report_parasitics" "Constraints: [report_setting REPORT_SDC], as written back in $written" \
  "Loop: from an accumulator register through the adder, saturation and clear back to an accumulator data pin of the same correlator" \
  "Slack in ps of the worst loop path into each register: [join [lmap k $keys {dict get $titles $k}] {, }]" ""]
set heading [format "%-24s" correlator]
foreach k $keys {
  append heading [format " %10s" [dict get $titles $k]]
}
set summary [list "$heading  exceptions  loop logic cells by flavour"]
dict for {correlator loop} $loops {
  set heading [format "%5s" bit]
  foreach part {i q} {
    foreach k $keys {
      append heading [format " %10s" "$part $k"]
    }
  }
  lappend lines $correlator $heading
  set worst [dict create]
  for {set bit 0} {$bit < 40} {incr bit} {
    set row [format "%5d" $bit]
    foreach part {i q} {
      foreach k $keys {
        set slack ""
        if {[dict exists $correlators $correlator $part $bit]} {
          set name [get_full_name [dict get $correlators $correlator $part $bit]]
          if {[dict exists $loop $k $name]} {
            set slack [dict get $loop $k $name]
          }
        }
        if {$slack eq ""} {
          report_fail "$correlator accumulator_$part bit $bit has no $k loop path"
        } else {
          dict lappend worst $k $slack
        }
        append row [format " %10s" [shown $slack]]
      }
    }
    lappend lines $row
  }
  set line [format "%-24s" $correlator]
  foreach k $keys {
    set value [expr {[dict exists $worst $k] ? [tcl::mathfunc::min {*}[dict get $worst $k]] : ""}]
    if {$value ne "" && $value < 0} {
      report_fail [format "%s: worst %s slack of the loop is %.1f ps" $correlator $k $value]
    }
    append line [format " %10s" [shown $value]]
    lappend lines "worst [dict get $titles $k] [shown $value] ps"
  }
  set logic_mix [mix [dict get $loop logic]]
  lappend lines "exceptions covering the loop: [llength [dict get $loop exceptions]]"
  foreach exception [dict get $loop exceptions] {
    lappend lines "  $exception"
  }
  lappend lines \
    "loop logic, [llength [dict get $loop logic]] cells: $logic_mix" \
    "accumulator registers, [llength [dict get $loop registers]] cells: [mix [dict get $loop registers]]" ""
  lappend summary [format "%s %11d  %s" $line [llength [dict get $loop exceptions]] $logic_mix]
}
puts [join $summary \n]
report_finish "Accumulator loops, [join [lmap k $keys {dict get $titles $k}] { and }]" [concat $summary [list ""] $lines]
