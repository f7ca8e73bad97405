# Ring clock latency on the built tree

source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock_queries.tcl]
source [file join [file dirname [info script]] test_mode.tcl]

# Delay buffers, coarse to fine
# One BUFx4 adds about 24 ps at SS and 14 ps at FF, more than half of the 20 ps that either clock pin may lead by
# in the test mode, so the smaller buffers give the finer steps.
set ::ring_clock_buffers {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::ring_clock_most_buffers 32

# Mean clock arrival over every register of a clock
proc clock_mean {clock corner} {
  set total 0.0
  set count 0
  foreach {name pin port} [register_clock_pins] {
    if {$port ne $clock} continue
    set total [expr {$total + [clock_arrival $pin $corner $clock]}]
    incr count
  }
  if {!$count} { utl::error FLW 9040 "no register is clocked by $clock" }
  expr {$total / $count}
}

# Arrival of ring_clk less that of clk at each corner, in ps and as a share of the clk tree's mean
proc ring_clock_offsets {} {
  set offsets [dict create]
  foreach corner [corner_names] {
    set reference [clock_mean clk $corner]
    set offset [expr {[clock_mean ring_clk $corner] - $reference}]
    dict set offsets $corner [list $offset [expr {$offset / $reference}]]
  }
  return $offsets
}

# Largest share over the corners
# The chain's delay is mostly cell delay and the clk tree's partly wire, so the two scale apart between corners.
# Each corner's offset is weighed against that corner's own tree delay, which data paths follow too.
proc worst_offset {offsets} {
  tcl::mathfunc::max {*}[lmap {corner offset} $offsets { expr {abs([lindex $offset 1])} }]
}

# Put one buffer between the ring_clk port and the rest of its net
proc insert_ring_clock_buffer {master} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "ring_clock_delay_$index"] ne "NULL"} { incr index }
  set port [$block findBTerm ring_clk]
  set net [$port getNet]
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "ring_clock_delay_$index"]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "ring_clock_delayed_$index"]
  $inner setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $buffer
}

# Buffers between the ring_clk port and its tree, from the port on
proc ring_clock_chain {} {
  set chain {}
  set net [[[ord::get_db_block] findBTerm ring_clk] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match ring_clock_delay_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $chain
}

# Hold slack of every endpoint between the two clocks, in the test mode, by corner and launching clock
proc crossing_slacks {} {
  set slacks [dict create]
  foreach corner [corner_names] {
    foreach {launch capture} {ring_clk clk clk ring_clk} {
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      dict set slacks $corner $launch [lmap end $ends { sta::time_sta_ui [$end slack] }]
    }
  }
  return $slacks
}

# Score of the receivers: the hold they lack against the ECO's margin, summed, and the worst slack
# Moving the ring clock trades the receivers of ring_clk against those of clk, so the score counts every receiver
# that the ECO will have to pad, at both corners, rather than the two trees' means.
proc receiver_score {} {
  set margin $::env(DPD_ECO_HOLD_MARGIN)
  set short 0.0
  set worst {}
  dict for {corner launches} [crossing_slacks] {
    dict for {launch slacks} $launches {
      foreach slack $slacks {
        set short [expr {$short + max(0.0, $margin - $slack)}]
      }
      lappend worst $corner $launch [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    }
  }
  list $short $worst
}

# Whether one score is better than another by more than rounding
proc better_score {score than} {
  lassign $score short worst
  lassign $than than_short than_worst
  if {abs($short - $than_short) > 0.05} {
    return [expr {$short < $than_short}]
  }
  set lowest [tcl::mathfunc::min {*}[lmap {corner launch slack} $worst { set slack }]]
  set than_lowest [tcl::mathfunc::min {*}[lmap {corner launch slack} $than_worst { set slack }]]
  expr {$lowest > $than_lowest + 0.05}
}

# Chain masters for a report line
proc chain_masters {} {
  set counts [dict create]
  foreach inst [ring_clock_chain] {
    dict incr counts [[$inst getMaster] getName]
  }
  join [lmap {master count} $counts { format "%d %s" $count $master }] ", "
}

# Change the chain at its port end: take out its first buffer, put one in, or both, and give the change that undoes it
proc change_ring_clock_chain {move master} {
  if {$move in {remove swap}} {
    set first [lindex [ring_clock_chain] 0]
    set removed [[$first getMaster] getName]
    remove_ring_clock_buffer $first
  }
  if {$move in {add swap}} {
    insert_ring_clock_buffer $master
  }
  if {$move eq "remove"} {
    return [list add $removed]
  } elseif {$move eq "add"} {
    return [list remove ""]
  }
  list swap $removed
}

# Bring the ring_clk tree to the mean arrival of the clk tree, on estimated wires
# Buffers of the coarse size are added at the root while the larger offset of the two corners falls, and the wires
# are estimated again after each change.
proc match_tree_means {} {
  set buffer_master [lindex $::ring_clock_buffers 0]
  set offsets [ring_clock_offsets]
  set lines [list "Ring clock before: [llength [ring_clock_chain]] buffers, [format_offsets $offsets]"]
  while {[llength [ring_clock_chain]] < $::ring_clock_most_buffers} {
    set buffer [insert_ring_clock_buffer $buffer_master]
    estimate_parasitics -placement
    set next [ring_clock_offsets]
    if {[worst_offset $next] >= [worst_offset $offsets]} {
      remove_ring_clock_buffer $buffer
      estimate_parasitics -placement
      break
    }
    set offsets $next
    lappend lines "Ring clock with [llength [ring_clock_chain]] buffers: [format_offsets $offsets]"
  }
  lappend lines "Ring clock after: [llength [ring_clock_chain]] buffers ([chain_masters]), [format_offsets $offsets]"
}

# Bring the ring_clk tree to the clk tree at the receivers, on extracted wires
# Moving the ring clock trades the receivers of ring_clk against those of clk, and the two trees' means say little
# of either, so each change is judged by the receivers' score in the test mode. A buffer of any size is added at
# the root, taken out, or swapped for another size, whichever scores best, until no change helps.
proc match_receivers {} {
  use_test_mode
  set score [receiver_score]
  set lines [list "Ring clock before: [llength [ring_clock_chain]] buffers ([chain_masters]), [format_offsets [ring_clock_offsets]],\
[format_score $score]"]

  # Try every change and keep the best
  while {1} {
    set chain [ring_clock_chain]
    set moves {}
    if {[llength $chain]} {
      lappend moves [list remove ""]
    }
    foreach master $::ring_clock_buffers {
      if {[llength $chain] < $::ring_clock_most_buffers} {
        lappend moves [list add $master]
      }
      if {[llength $chain] && [[[lindex $chain 0] getMaster] getName] ne $master} {
        lappend moves [list swap $master]
      }
    }
    set best {}
    foreach move $moves {
      set undo [change_ring_clock_chain {*}$move]
      set next [receiver_score]
      change_ring_clock_chain {*}$undo
      if {[better_score $next [expr {[llength $best] ? [lindex $best 1] : $score}]]} {
        set best [list $move $next]
      }
    }
    if {![llength $best]} break
    change_ring_clock_chain {*}[lindex $best 0]
    set score [lindex $best 1]
    lappend lines "Ring clock with [llength [ring_clock_chain]] buffers ([chain_masters]): [format_offsets [ring_clock_offsets]],\
[format_score $score]"
  }
  lappend lines "Ring clock after: [llength [ring_clock_chain]] buffers ([chain_masters]), [format_offsets [ring_clock_offsets]],\
[format_score $score]"
  use_functional_mode
  return $lines
}

# Bring the ring_clk tree to the arrival of the clk tree
# The tester pulses both clocks together in the test mode, so ring registers that feed the DSP domain must not
# change before the DSP registers close hold, nor the reverse. The ring clock runs at a quarter of the rate and
# has room for the delay. The built tree gets the means matched on estimated wires, since its receivers have no
# hold repair and no routed wires yet, and the ECO matches the receivers on extracted wires.
proc match_ring_clock {stage estimate} {
  if {$estimate} {
    set lines [match_tree_means]
    set title "mean arrival of ring_clk less that of clk over every register of each, and its share of clk's mean"
  } else {
    set lines [match_receivers]
    set title "mean arrival of ring_clk less that of clk over every register of each, and its share of clk's mean;\
worst hold slack in the test mode of the receivers of each clock, and the hold they lack against a margin of\
$::env(DPD_ECO_HOLD_MARGIN) ps"
  }
  set handle [open [file join $::env(REPORTS_DIR) ${stage}_ring_clock.rpt] w]
  puts $handle "$stage: $title"
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Take a buffer out again
proc remove_ring_clock_buffer {buffer} {
  set block [ord::get_db_block]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach load [$output getITerms] {
    $load disconnect
    $load connect $input
  }
  odb::dbNet_destroy $output
}

# Offsets for a report line
proc format_offsets {offsets} {
  join [lmap {corner offset} $offsets { format "%s %+.1f ps (%+.1f%%)" $corner [lindex $offset 0] [expr {100.0 * [lindex $offset 1]}] }] ", "
}

# Receivers' score for a report line
proc format_score {score} {
  lassign $score short worst
  set parts [lmap {corner launch slack} $worst { format "%s from %s %s ps" $corner $launch [expr {$slack eq "" ? "none" : [format %+.1f $slack]}] }]
  format "receivers %s, %.1f ps short" [join $parts ", "] $short
}
