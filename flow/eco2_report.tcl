# Timing of ECO 2's new and rerouted paths

# Load the stage's result with its extracted wires
set result $::env(DPD_ECO_RESULT)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $result.odb $result.sdc
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] timing_reports.tcl]
source [file join [file dirname [info script]] test_mode.tcl]
read_spef [file join $::env(RESULTS_DIR) $result.spef]
set ::clock_tree_built 1
source $::env(DPD_FLOW_SDC)
set block [ord::get_db_block]

# Read the used spares and the nets that the stage routed anew
set spares {}
set handle [open [file join $::env(RESULTS_DIR) eco2_used_spares.txt] r]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lappend spares [string trim $line]
}
close $handle
set routed {}
set handle [open [file join $::env(REPORTS_DIR) eco2_metal.txt] r]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq "routed"} { lappend routed [lindex $line 1] }
}
close $handle

# Points: the output of every used spare, and every register data, scan and enable pin on a net routed anew, apart
# from those of unused spares, whose tie nets lost the pins of the used ones
set points {}
foreach name $spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend points [list through $name/[[$iterm getMTerm] getName]] }
  }
}
set endpoints [dict create]
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $spares} continue
    if {[string match SDF* [[$inst getMaster] getName]] && $pin in {D SI SE}} { dict set endpoints "[$inst getName]/$pin" 1 }
  }
}
foreach pin [dict keys $endpoints] { lappend points [list to $pin] }
puts "ECO 2 paths: [llength $spares] spares, [dict size $endpoints] endpoints on [llength $routed] nets routed anew"

# Worst path of a point at a corner, as {slack startpoint endpoint}, or {} where no path is timed
proc worst_path {kind pin delay corner} {
  set ends [find_timing_paths -$kind [get_pins $pin] -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# Time every point in both modes, setup at the slow corner and hold at the fast one
set lines {}
set summary {}
foreach mode {functional test} {
  if {$mode eq "test"} { use_test_mode }
  foreach check {setup hold} delay {max min} corner {slow fast} {
    set worst {}
    set untimed 0
    foreach point $points {
      lassign $point kind pin
      set path [worst_path $kind $pin $delay $corner]
      if {![llength $path]} {
        incr untimed
        lappend lines "path $mode $check $kind $pin untimed"
        continue
      }
      lassign $path slack start end
      lappend lines [format "path %s %s %s %s %.1f from %s to %s" $mode $check $kind $pin $slack $start $end]
      if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $pin $start $end] }
    }
    lassign $worst slack pin start end
    lappend summary [format "worst %s %s at %s: %.1f ps through %s, from %s to %s; %d points untimed" \
      $mode $check $corner $slack $pin $start $end $untimed]

    # Compare with the worst path of the whole layout
    set whole {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {![llength $whole] || $slack < [lindex $whole 0]} {
        set whole [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
      }
    }
    lassign $whole slack start end
    lappend summary [format "layout %s %s at %s: %.1f ps from %s to %s" $mode $check $corner $slack $start $end]
  }
  if {$mode eq "test"} { use_functional_mode }
}

# Hold of the whole layout against the ECO's margin, and the chain lengths
hold_against_margin "hold of the whole layout"
set chain_lines {}
set handle [open [file join $::env(REPORTS_DIR) scan_chains.txt] r]
while {[gets $handle line] >= 0} {
  if {[string match "chain *" $line]} { lappend chain_lines $line }
}
close $handle

# Write the report
set handle [open [file join $::env(REPORTS_DIR) eco2_paths.txt] w]
puts $handle [join $summary \n]
puts $handle [join $chain_lines \n]
puts $handle [join $lines \n]
close $handle
puts [join $summary \n]
