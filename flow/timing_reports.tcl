# Timing reports by path class

set ::dpd_flow_dir [file dirname [file normalize [info script]]]

# Report worst paths by class
proc timing_reports {stage} {
  set srams [get_cells -filter "ref_name == fakeram_256x64" *]
  set registers [get_cells -filter "ref_name != fakeram_256x64" [all_registers]]
  set accumulators [get_cells *u_correlator*acc*]
  set classes [list \
    port_in [list -from [all_inputs -no_clocks]] \
    port_out [list -to [all_outputs]] \
    reg_to_reg [list -from $registers -to $registers] \
    into_sram [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    out_of_sram [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    accumulator_loops [list -from $accumulators -to $accumulators]]
  foreach {side corner file} [list max slow ${stage}_setup_slow.rpt min fast ${stage}_hold_fast.rpt] {
    set summary [list [format "%-18s %10s %12s %10s" class worst_ps total_neg_ps failing]]
    set details {}
    foreach {class selection} $classes {
      set ends [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      set worst ""
      set negative 0.0
      set failing 0
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
          set negative [expr {$negative + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} { set worst none } else { set worst [format %.1f $worst] }
      lappend summary [format "%-18s %10s %12.1f %10d" $class $worst $negative $failing]
      append details "\n$class\n"
      with_output_to_variable text {
        report_checks {*}$selection -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
      }
      append details $text
    }
    set handle [open [file join $::env(REPORTS_DIR) $file] w]
    puts $handle "$stage, [expr {$side eq "max" ? "setup" : "hold"}] at the $corner corner, slack in ps"
    puts $handle [join $summary \n]
    puts $handle $details
    close $handle
    puts "Timing ($stage, [expr {$side eq "max" ? "setup" : "hold"}], $corner):"
    puts [join $summary \n]
  }
}

# Report the Vt mix
proc vt_report {stage} {
  source [file join $::dpd_flow_dir netlist.tcl]
  set accumulators {}
  set data_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_correlator*acc* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend accumulators $inst
      lappend data_pins [$inst findITerm D]
    }
  }
  set groups [dict create block [[ord::get_db_block] getInsts] accumulator_loops [concat $accumulators [fanin_logic $data_pins]]]
  set handle [open [file join $::env(REPORTS_DIR) ${stage}_vt.rpt] w]
  dict for {group insts} $groups {
    set counts {L 0 SL 0 R 0}
    set total 0
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
      dict incr counts $vt
      incr total
    }
    foreach {vt count} $counts {
      set line [format "%-18s %-4s %7d cells %5.1f%%" $group $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
      puts $handle $line
      puts "Vt: $line"
    }
  }
  close $handle
}
