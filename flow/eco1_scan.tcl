# Clock leaves and scan chains of the routed database

# Clock port behind a clock net, or gated behind a clock gate
proc leaf_clock {net} {
  if {[info exists ::leaf_clocks($net)]} { return $::leaf_clocks($net) }
  set start $net
  set found ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set found [[lindex $ports 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set found gated
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  set ::leaf_clocks($start) $found
}

# Clock domain of a scan cell, gated leaves counted with their clock
proc scan_domain {inst} {
  set clock [leaf_clock [[$inst findITerm CLK] getNet]]
  expr {$clock eq "gated" ? "clk" : $clock}
}

# Nearest register of a clock on an ungated leaf, apart from the leaves named in a dict
proc nearest_register {inst clock {avoid {}}} {
  lassign [$inst getLocation] x y
  set best ""
  set distance 0
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [leaf_clock $net] ne $clock || [dict exists $avoid [$net getName]]} continue
    lassign [$other getLocation] other_x other_y
    set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $length < $distance} {
      set best $other
      set distance $length
    }
  }
  if {$best eq ""} { utl::error FLW 9110 "no register on an ungated leaf of $clock" }
  return $best
}

# Next scan element on a net, through buffers and inverters
proc scan_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list register $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "B"} {
        lappend found [list gate $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Chains in order from each scan input to its output gate, each a dict of cells, clock domains and gate
proc read_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set cells {}
    set domains {}
    set lockups 0
    set gate ""
    while {$gate eq ""} {
      set next [scan_next $net]
      if {[llength $next] != 1} { utl::error FLW 9111 "chain $chain goes on to [llength $next] scan elements after [llength $cells] cells" }
      lassign [lindex $next 0] kind inst
      switch $kind {
        register {
          lappend cells $inst
          lappend domains [scan_domain $inst]
          set net [[$inst findITerm QN] getNet]
        }
        latch {
          incr lockups
          set net [[$inst findITerm Q] getNet]
        }
        gate { set gate $inst }
      }
      if {[llength $cells] > 5000} { utl::error FLW 9112 "chain $chain does not end" }
    }
    lappend chains [dict create cells $cells domains $domains lockups $lockups gate $gate]
  }
  return $chains
}

# Synchronizer first stage, which must feed its second stage and never end a chain
proc first_stage {inst} {
  regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

# Move a scan input pin to a net, and keep the net it left for the sweep
proc scan_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL"} { lappend ::scan_released_nets $old }
}

# Label of the ECO in the log lines of these procedures
if {![info exists ::scan_label]} { set ::scan_label "ECO 1" }

# Wire a chain's output gate to the net that fed the first cell moved away, through any hold buffers of that hop, or
# else to the new last cell's output. A stage that can remove cells takes the second, and sweeps the buffers left
# without loads; a stage in metal only takes the first, so that no start cell is left without a load.
if {![info exists ::scan_keep_hops]} { set ::scan_keep_hops 0 }

# Segment of its clock, in one of the allowed chains, where a register adds the least wire, as {chain index added}
proc best_scan_segment {chains inst clock allowed} {
  lassign [$inst getLocation] x y
  set best ""
  foreach chain $allowed {
    set cells [dict get [lindex $chains $chain] cells]
    set domains [dict get [lindex $chains $chain] domains]
    for {set index 0} {$index < [llength $cells] - 1} {incr index} {
      set launch [lindex $cells $index]
      if {[lindex $domains $index] ne $clock || [lindex $domains $index+1] ne $clock || [first_stage $launch]} continue
      lassign [$launch getLocation] launch_x launch_y
      lassign [[lindex $cells $index+1] getLocation] capture_x capture_y
      set added [expr {abs($launch_x - $x) + abs($launch_y - $y) + abs($capture_x - $x) + abs($capture_y - $y) \
        - abs($launch_x - $capture_x) - abs($launch_y - $capture_y)}]
      if {$best eq "" || $added < [lindex $best 2]} { set best [list $chain $index $added] }
    }
  }
  return $best
}

# Put a register between the two cells of a chain segment of its clock where it adds the least wire
# A ring_clk register can only join chain 0, the one with a ring_clk segment, unless the chains are named.
proc insert_scan_register {chains inst clock {allowed {}}} {
  if {![llength $allowed]} { set allowed [expr {$clock eq "ring_clk" ? {0} : {0 1 2 3 4 5 6 7}}] }
  set best [best_scan_segment $chains $inst $clock $allowed]
  if {$best eq ""} { utl::error FLW 9113 "no chain segment of $clock for [$inst getName]" }
  lassign $best chain index added
  set entry [lindex $chains $chain]
  set cells [dict get $entry cells]
  set capture [lindex $cells $index+1]
  set feed [[$capture findITerm SI] getNet]
  [$inst findITerm SI] connect $feed
  scan_reconnect [$capture findITerm SI] [[$inst findITerm QN] getNet]
  dict set entry cells [linsert $cells $index+1 $inst]
  dict set entry domains [linsert [dict get $entry domains] $index+1 $clock]
  lset chains $chain $entry
  puts [format "$::scan_label: [$inst getName] in chain %d after [[lindex $cells $index] getName], %.1f um of scan wire added" \
    $chain [expr {$added / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $chains
}

# Move cells between the end of one chain and the start of the next
# A positive count moves the last cells of the chain to the start of the next, a negative one the reverse.
proc move_scan_cells {chains chain count} {
  set this [lindex $chains $chain]
  set next [lindex $chains $chain+1]
  set cells [dict get $this cells]
  set next_cells [dict get $next cells]
  set gate_pin [[dict get $this gate] findITerm B]
  set head_net [[[lindex $next_cells 0] findITerm SI] getNet]
  if {$count > 0} {
    set moved [lrange $cells end-[expr {$count - 1}] end]
    set kept [lrange $cells 0 end-$count]
    set last [lindex $kept end]
    set gate_net [expr {$::scan_keep_hops ? [[[lindex $moved 0] findITerm SI] getNet] : [[$last findITerm QN] getNet]}]
    scan_reconnect [[lindex $moved 0] findITerm SI] $head_net
    scan_reconnect [[lindex $next_cells 0] findITerm SI] [[[lindex $moved end] findITerm QN] getNet]
    scan_reconnect $gate_pin $gate_net
    dict set this cells $kept
    dict set next cells [concat $moved $next_cells]
  } else {
    set moved [lrange $next_cells 0 [expr {-$count - 1}]]
    set kept [lrange $next_cells [expr {-$count}] end]
    set last [lindex $moved end]
    set gate_net [expr {$::scan_keep_hops ? [[[lindex $kept 0] findITerm SI] getNet] : [[$last findITerm QN] getNet]}]
    scan_reconnect [[lindex $kept 0] findITerm SI] $head_net
    scan_reconnect [[lindex $moved 0] findITerm SI] [[[lindex $cells end] findITerm QN] getNet]
    scan_reconnect $gate_pin $gate_net
    dict set this cells [concat $cells $moved]
    dict set next cells $kept
  }
  if {[first_stage $last]} { utl::error FLW 9114 "chain $chain would end on the synchronizer stage [$last getName]" }
  foreach inst $moved {
    if {[scan_domain $inst] ne "clk"} { utl::error FLW 9115 "[$inst getName] would move to another clock's segment" }
  }
  lset chains $chain $this
  lset chains $chain+1 $next
  puts "$::scan_label: [expr {abs($count)}] cells moved from chain [expr {$count > 0 ? $chain : $chain + 1}] to chain [expr {$count > 0 ? $chain + 1 : $chain}]"
  return $chains
}

# Lengths that hold one register more or less and need the fewest moves between neighbouring chains, as
# {targets moved}
proc scan_balance_targets {lengths} {
  set total [tcl::mathop::+ {*}$lengths]
  set base [expr {$total / 8}]
  set longer [expr {$total % 8}]
  set best ""
  for {set mask 0} {$mask < 256} {incr mask} {
    set targets {}
    set count 0
    for {set chain 0} {$chain < 8} {incr chain} {
      set extra [expr {($mask >> $chain) & 1}]
      incr count $extra
      lappend targets [expr {$base + $extra}]
    }
    if {$count != $longer} continue
    set flow 0
    set moved 0
    foreach length [lrange $lengths 0 6] target [lrange $targets 0 6] {
      incr flow [expr {$length - $target}]
      incr moved [expr {abs($flow)}]
    }
    if {$best eq "" || $moved < [lindex $best 1]} { set best [list $targets $moved] }
  }
  return $best
}

# Bring the chain lengths within one register of each other, moving the fewest cells between neighbouring chains
proc balance_scan_chains {chains} {
  set lengths [lmap entry $chains { llength [dict get $entry cells] }]
  lassign [scan_balance_targets $lengths] targets

  # Pass the surplus along from chain 0 to chain 7
  for {set chain 0} {$chain < 7} {incr chain} {
    set surplus [expr {[llength [dict get [lindex $chains $chain] cells]] - [lindex $targets $chain]}]
    if {$surplus != 0} { set chains [move_scan_cells $chains $chain $surplus] }
  }
  return $chains
}

# Write the chains as the stitch reports them
proc write_scan_chains {path} {
  set chains [read_scan_chains]
  set lines {}
  set names {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set entry [lindex $chains $chain]
    set cells [dict get $entry cells]
    set domains [dict get $entry domains]
    lappend lines [format "chain %d length %d lockups %d from %s (%s) to %s (%s)" $chain [llength $cells] [dict get $entry lockups] \
      [[lindex $cells 0] getName] [lindex $domains 0] [[lindex $cells end] getName] [lindex $domains end]]
    foreach inst $cells { lappend names "$chain [$inst getName]" }
  }
  set handle [open $path w]
  puts $handle [join [concat $lines $names] \n]
  close $handle
  puts [join $lines \n]
}
