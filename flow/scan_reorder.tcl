# Scan order by clock arrival

source [file join [file dirname [info script]] netlist.tcl]

# Units that a hop may look ahead in the placed order, and the least hold margin (ps) of a safe hop
set ::scan_window 24
set ::scan_margin -2.0

# Rising clock arrival at a pin at the fast corner, early and late
proc scan_arrival {pin} {
  if {[info exists ::scan_arrivals($pin)]} { return $::scan_arrivals($pin) }
  with_output_to_variable text { report_arrival -scene fast -digits 3 [get_pins $pin] }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 9040 "no rising clock edge reaches $pin"
  }
  set ::scan_arrivals($pin) [list $early $late]
}

# Clock tree pins from the root down to a register
proc scan_clock_path {inst} {
  set pins {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    set pins [linsert $pins 0 "[$source getName]/[[$driver getMTerm] getName]"]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $pins
}

# Hold margin of a hop from its clocks alone
# The launch clock comes early and the capture clock late, less the pessimism that their common tree
# takes back.
proc scan_hop_margin {launch capture} {
  lassign [scan_arrival "[$launch getName]/CLK"] early
  lassign [scan_arrival "[$capture getName]/CLK"] - late
  set launch_path [dict get $::scan_paths $launch]
  set capture_path [dict get $::scan_paths $capture]
  set common ""
  foreach launch_pin $launch_path capture_pin $capture_path {
    if {$launch_pin ne $capture_pin || $launch_pin eq ""} break
    set common $launch_pin
  }
  set credit 0.0
  if {$common ne ""} {
    lassign [scan_arrival $common] common_early common_late
    set credit [expr {$common_late - $common_early}]
  }
  expr {$early - $late + $credit}
}

# Register behind a scan input, through repair buffers and inverter pairs
proc scan_feeder {inst} {
  set net [[$inst findITerm SI] getNet]
  set inverted 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { return [expr {$inverted ? "" : $source}] }
    if {[regexp {^INV} $master]} { set inverted [expr {!$inverted}] }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# Drop repair buffers and inverters left without loads
proc scan_drop_buffers {net} {
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Pick each next unit from a window ahead
# The first unit in placed order whose hop is safe is taken, else the one with the best margin. A unit
# that has been passed over for a whole window is taken next, which bounds the detour.
proc scan_window_order {units} {
  set order [list [lindex $units 0]]
  set rest [lrange $units 1 end-1]
  set passed 0
  while {[llength $rest]} {
    set launch [lindex $order end end]
    set pick 0
    if {$passed < $::scan_window} {
      set best ""
      set limit [expr {min($::scan_window, [llength $rest])}]
      for {set index 0} {$index < $limit} {incr index} {
        set margin [scan_hop_margin $launch [lindex $rest $index 0]]
        if {$margin >= $::scan_margin} {
          set pick $index
          break
        }
        if {$best eq "" || $margin > $best} {
          set best $margin
          set pick $index
        }
      }
    }
    set passed [expr {$pick == 0 ? 0 : $passed + 1}]
    lappend order [lindex $rest $pick]
    set rest [lreplace $rest $pick $pick]
  }
  lappend order [lindex $units end]
  return $order
}

# Hop length from launch to capture in um
proc scan_hop_length {launch capture dbu} {
  lassign [$launch getLocation] x1 y1
  lassign [$capture getLocation] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}
}

# Reorder the stitched chains by the built tree's arrivals
proc scan_reorder {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Read the stitched order
  set handle [open [file join $::env(REPORTS_DIR) scan_chains.txt] r]
  set chains {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^([0-9]+) (\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
  }
  close $handle
  if {[dict size $chains] != 8} { utl::error FLW 9041 "scan_chains.txt holds [dict size $chains] chains, not 8" }

  set ::scan_paths {}
  array unset ::scan_arrivals
  set lines {}
  set totals {0 0 0 0}
  dict for {chain names} $chains {
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 9042 "scan register $name is gone" }
      lappend insts $inst
    }

    # Check the stitched hops
    for {set index 1} {$index < [llength $insts]} {incr index} {
      set inst [lindex $insts $index]
      set feeder [scan_feeder $inst]
      set previous [lindex $insts [expr {$index - 1}]]
      if {$feeder ne $previous && ![regexp {^scan_lockup} [$feeder getName]]} {
        utl::error FLW 9043 "[$inst getName] is not fed by [$previous getName] but by [expr {$feeder eq {} ? {nothing} : [$feeder getName]}]"
      }
    }

    # Group synchronizer pairs and cut at the lockup latch
    set segments {}
    set units {}
    set domain ""
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set inst [lindex $insts $index]
      set inst_domain [clock_port [$inst findITerm CLK]]
      if {$domain ne "" && $inst_domain ne $domain} {
        lappend segments $units
        set units {}
      }
      set domain $inst_domain
      if {[regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
        lappend units [list $inst [lindex $insts [incr index]]]
      } else {
        lappend units [list $inst]
      }
    }
    lappend segments $units

    # Order each segment and count the hops before and after
    set order {}
    set counts {0 0 0 0}
    foreach units $segments {
      foreach unit $units {
        foreach inst $unit { dict set ::scan_paths $inst [scan_clock_path $inst] }
      }
      set reordered [expr {[llength $units] > 2 ? [scan_window_order $units] : $units}]
      foreach {list slot} [list $units 0 $reordered 1] {
        for {set index 1} {$index < [llength $list]} {incr index} {
          set launch [lindex $list [expr {$index - 1}] end]
          set capture [lindex $list $index 0]
          if {[scan_hop_margin $launch $capture] < $::scan_margin} { lset counts $slot [expr {[lindex $counts $slot] + 1}] }
          lset counts [expr {$slot + 2}] [expr {[lindex $counts [expr {$slot + 2}]] + [scan_hop_length $launch $capture $dbu]}]
        }
      }

      # Connect each scan input to the new launch register
      for {set index 1} {$index < [llength $reordered]} {incr index} {
        set launch [lindex $reordered [expr {$index - 1}] end]
        set capture [lindex $reordered $index 0]
        if {[scan_feeder $capture] eq $launch} continue
        set iterm [$capture findITerm SI]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [[$launch findITerm QN] getNet]
        scan_drop_buffers $old
      }
      foreach unit $reordered { lappend order {*}$unit }
    }
    if {[llength $order] != [llength $insts]} { utl::error FLW 9044 "chain $chain lost registers" }
    lappend lines [format "chain %d length %d short hops %d to %d wire %.0f to %.0f um" $chain [llength $order] \
      [lindex $counts 0] [lindex $counts 1] [lindex $counts 2] [lindex $counts 3]]
    foreach slot {0 1 2 3} { lset totals $slot [expr {[lindex $totals $slot] + [lindex $counts $slot]}] }
    dict set chains $chain [lmap inst $order { $inst getName }]
  }
  lappend lines [format "all chains short hops %d to %d wire %.0f to %.0f um" {*}$totals]

  # Write the new order
  set handle [open [file join $::env(REPORTS_DIR) scan_chains_cts.txt] w]
  foreach line $lines { puts $handle $line }
  dict for {chain names} $chains {
    foreach name $names { puts $handle "$chain $name" }
  }
  close $handle
  puts [join $lines \n]
}
