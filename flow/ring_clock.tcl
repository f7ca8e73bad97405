# Ring clock latency on the built tree

source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock_queries.tcl]

set ::ring_clock_buffer BUFx4_ASAP7_75t_L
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

# Bring the ring_clk tree to the arrival of the clk tree
# The tester pulses both clocks together in the test mode, so ring registers that feed the DSP domain must not
# change before the DSP registers close hold, nor the reverse. The ring clock runs at a quarter of the rate and
# has room for the delay. Buffers are added at the root, or taken out again on extracted wires, while the larger
# offset of the two corners falls. With estimate set, the wires are estimated again after each change.
proc match_ring_clock {stage estimate} {
  set offsets [ring_clock_offsets]
  set lines [list "Ring clock before: [llength [ring_clock_chain]] buffers, [format_offsets $offsets]"]

  # Take buffers out
  while {[llength [set chain [ring_clock_chain]]]} {
    set master [[[lindex $chain 0] getMaster] getName]
    remove_ring_clock_buffer [lindex $chain 0]
    if {$estimate} { estimate_parasitics -placement }
    set next [ring_clock_offsets]
    if {[worst_offset $next] >= [worst_offset $offsets]} {
      insert_ring_clock_buffer $master
      if {$estimate} { estimate_parasitics -placement }
      break
    }
    set offsets $next
    lappend lines "Ring clock with [llength [ring_clock_chain]] buffers: [format_offsets $offsets]"
  }

  # Add buffers
  while {[llength [ring_clock_chain]] < $::ring_clock_most_buffers} {
    set buffer [insert_ring_clock_buffer $::ring_clock_buffer]
    if {$estimate} { estimate_parasitics -placement }
    set next [ring_clock_offsets]
    if {[worst_offset $next] >= [worst_offset $offsets]} {
      remove_ring_clock_buffer $buffer
      if {$estimate} { estimate_parasitics -placement }
      break
    }
    set offsets $next
    lappend lines "Ring clock with [llength [ring_clock_chain]] buffers: [format_offsets $offsets]"
  }
  lappend lines "Ring clock after: [llength [ring_clock_chain]] buffers of $::ring_clock_buffer, [format_offsets $offsets]"
  set handle [open [file join $::env(REPORTS_DIR) ${stage}_ring_clock.rpt] w]
  puts $handle "$stage: mean arrival of ring_clk less that of clk over every register of each, and its share of clk's mean"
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
