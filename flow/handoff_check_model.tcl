# Timing model read back

source [file join [file dirname [info script]] handoff_check.tcl]
set corner [handoff_setting HANDOFF_CORNER]
set work [handoff_setting HANDOFF_WORK]
set top [handoff_setting HANDOFF_TOP]

# Model and its cell
set model [handoff_input HANDOFF_LIB]
puts "Handoff check: reading $model"
read_liberty $model
set cell [get_lib_cells -quiet ${top}_$corner/$top]
if {![llength $cell]} {
  handoff_stop "$model has no cell $top in a library ${top}_$corner"
}

# Ports bit by bit, and the arcs that end at each
# report_lib_cell crashes on the clock tree path arcs, which have no related pin, so the ports and arcs are listed here.
set ports [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set ports [get_name $pin] [get_property $pin direction]
  }
}
set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  dict lappend roles [get_name [$arcs to]] [$arcs role]
}
handoff_write_pairs [file join $work ports_model_$corner.txt] $ports
set counts [dict create]
foreach name [dict keys $roles] {
  foreach role [lsort -unique [dict get $roles $name]] {
    dict incr counts $role
  }
}
puts "Handoff check: [dict size $ports] ports, [llength [$cell timing_arc_sets]] arc sets"
dict for {role count} $counts {
  puts "Handoff check: $count ports end $role arcs"
}

# Arcs each port must have
# Scan enable is held low in the functional mode, so it and the scan outputs have no arcs. The resets have no hold relation.
set constant {}
foreach {name direction} $ports {
  set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
  if {$name in {clk ring_clk}} {
    set needed {{min clock tree path} {max clock tree path}}
  } elseif {$name eq "scan_en" || [string match {scan_out\[*\]} $name]} {
    set needed {}
    if {![llength $found]} {
      lappend constant $name
    }
  } elseif {$name in {rst_n ring_rst_n}} {
    set needed {setup}
  } elseif {$direction eq "input"} {
    set needed {setup hold}
  } else {
    set needed {{Reg Clk to Q}}
  }
  foreach role $needed {
    if {$role ni $found} {
      handoff_fail "$name has no $role arc"
    }
  }
}
puts "Handoff check: without arcs, as held in the functional mode: [join $constant {, }]"

# Small top around the model
set widths [dict create]
foreach {name direction} $ports {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set high [expr {[dict exists $widths $base] ? max($index, [lindex [dict get $widths $base] 1]) : $index}]
    dict set widths $base [list $direction $high]
  } else {
    dict set widths $name [list $direction ""]
  }
}
set declarations {}
set connections {}
dict for {name shape} $widths {
  lassign $shape direction high
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set small_top [file join $work top_$corner.v]
set handle [open $small_top w]
puts $handle "module handoff_top ([join [dict keys $widths] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $top block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $small_top
link_design handoff_top

# Clocks at the block's pins and the specified output load
# The period does not enter the arrivals that are compared. With ideal clocks the timer takes the model's insertion delay off its
# arcs, so the clocks are propagated as at a top after its tree.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 1000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]

# Report a path of each clock first, since an arrival asked for before any timing crashes the timer
report_checks -unconstrained -path_delay max -to [get_ports y_out_valid] -fields {slew cap}
report_checks -unconstrained -path_delay min -to [get_ports ring_out_frame] -fields {slew cap}

# Clock to output over the outputs with arcs
set late ""
set early ""
foreach {name direction} $ports {
  if {$direction ne "output" || $name in $constant} continue
  set pin [get_pins block/$name]
  foreach edge {rise fall} {
    set maximum [get_property $pin arrival_max_$edge]
    set minimum [get_property $pin arrival_min_$edge]
    if {![string is double -strict $maximum] || ![string is double -strict $minimum]} {
      handoff_fail "$name has no $edge arrival in the small top"
      continue
    }
    if {$late eq "" || $maximum > $late} { set late $maximum }
    if {$early eq "" || $minimum < $early} { set early $minimum }
  }
}
if {$late eq ""} {
  handoff_stop "no output of the small top has an arrival"
}
puts [format "Handoff check: clock to output at 5 fF, %s, early %.1f ps, late %.1f ps" $corner $early $late]
set figures [dict create clock_to_output_early_ps $early clock_to_output_late_ps $late]

# Minimum period of each clock, read from the text, since the timer has no query for it
set handle [open $model]
set text [read $handle]
close $handle
foreach clock {clk ring_clk} {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {$start < 0 || ![regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $group -> period]} {
    handoff_fail "$clock has no minimum period"
    continue
  }
  dict set figures minimum_period_${clock}_ps $period
  puts [format "Handoff check: minimum period of %s at %s, %.1f ps" $clock $corner $period]
}
handoff_write_pairs [file join $work figures_$corner.txt] $figures

handoff_finish "timing model at $corner"
