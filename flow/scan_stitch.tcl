# Scan chains stitched by location

source [file join [file dirname [info script]] netlist.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8
set band_height 5.4
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# Pin net, made if missing
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
  }
  $iterm getNet
}

# Net behind a scan input
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 1} { return [$output getNet] }
  }
  return $net
}

# Free the scan output net
proc scan_output_net {bterm} {
  set net [$bterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE} $master]} {
      $driver disconnect
      odb::dbInst_destroy $inst
      return $net
    }
    if {![regexp {^BUF} $master]} { utl::error FLW 9022 "[$bterm getName] is driven by $master" }
    set input [$inst findITerm A]
    set input_net [$input getNet]
    set loads [net_loads $input_net]
    if {[llength $loads] == 1 && [llength [$input_net getBTerms]] == 0} {
      set net $input_net
      continue
    }
    $input disconnect
    set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_gated"]
    $input connect $net
    return $net
  }
}

# Place beside a register
proc scan_place {inst near} {
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Registers with their clock domains
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk ring_clk}} { utl::error FLW 9020 "register [$inst getName] has no clock port behind it" }
  dict set registers $inst $domain
}

# Pair each synchronizer's first stage with its second, so that in the chain it feeds nothing else
# and never ends one.
set second_stage {}
dict for {inst domain} $registers {
  if {![regexp {(^|[./])stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} continue
  set found ""
  set nets [list [[$inst findITerm QN] getNet]]
  foreach load [[lindex $nets 0] getITerms] {
    if {[regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
      lappend nets [[[$load getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [dict exists $registers [$load getInst]]} { set found [$load getInst] }
    }
  }
  if {$found eq ""} { utl::error FLW 9021 "synchronizer stage [$inst getName] has no second stage" }
  dict set second_stage $inst $found
}
set second_stages [dict values $second_stage]

# Order the registers in bands
set units {}
foreach domain {ring_clk clk} {
  set keyed {}
  dict for {inst inst_domain} $registers {
    if {$inst_domain ne $domain || $inst in $second_stages} continue
    lassign [$inst getLocation] x y
    set band [expr {int(floor(-$y / $dbu / $band_height))}]
    set unit [list $inst]
    if {[dict exists $second_stage $inst]} { lappend unit [dict get $second_stage $inst] }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend units [lindex $entry 2]
  }
}

# Cut the order into chains. A synchronizer pair that would straddle a cut trades places with the
# next single register.
set total [dict size $registers]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set chains {}
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $longer ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length} {
    set unit [lindex $units $index]
    if {[llength $members] + [llength $unit] > $length} {
      for {set other [expr {$index + 1}]} {$other < [llength $units] && [llength [lindex $units $other]] != 1} {incr other} {}
      if {$other >= [llength $units]} { utl::error FLW 9023 "no register left to balance chain $chain" }
      set moved [lindex $units $other]
      set units [linsert [lreplace $units $other $other] $index $moved]
      continue
    }
    lappend members {*}$unit
    incr index
  }
  lappend chains $members
}

# Stitch the chains
set scan_enable [[[lindex $chains 0 0] findITerm SE] getNet]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
  set previous ""
  set lockups 0
  foreach inst [lindex $chains $chain] {
    if {$previous ne "" && [dict get $registers $previous] ne [dict get $registers $inst]} {

      # Add a lockup latch. It is open while the launching clock is low, so the next domain sees the bit
      # half a period late.
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [scan_pin_net $latch Q]
      scan_place $latch $previous
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [scan_pin_net $inst QN]
    set previous $inst
  }

  # Gate the scan output
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_enable
  [$gate findITerm B] connect $source
  set output [scan_output_net [$block findBTerm "scan_out\[$chain\]"]]
  scan_place $gate $previous

  # Buffer the scan output port
  if {[llength [$output getBTerms]]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set inner [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    scan_place $buffer $previous
  } else {
    [$gate findITerm Y] connect $output
  }
  set first [lindex $chains $chain 0]
  lappend report [format "chain %d length %d lockups %d from %s (%s) to %s (%s)" $chain [llength [lindex $chains $chain]] $lockups \
    [$first getName] [dict get $registers $first] [$previous getName] [dict get $registers $previous]]
}
global_connect

# Write the chain report
set handle [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach line $report { puts $handle $line }
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach inst [lindex $chains $chain] { puts $handle "$chain [$inst getName]" }
}
close $handle
puts [join $report \n]
estimate_parasitics -placement
