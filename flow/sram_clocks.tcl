# Gated branches and SRAM clocks on the built tree

source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock_queries.tcl]

# Lead of the SRAM clocks over their registers at the slow corner in ps (least, most, aim)
set ::sram_clock_offset {90 170 120}
set ::sram_clock_buffer BUFx4_ASAP7_75t_L
set ::sram_clock_gate ICGx2_ASAP7_75t_L

# Gated branch tolerance (ps)
set ::branch_tolerance 8

# Tree nets below a net
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    lappend found $net $driver
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return $found
}

# Registers driving an instance
proc driving_registers {inst} {
  set found [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    set master [$source getMaster]
    if {[regexp {^SDF} [$master getName]]} {
      dict set found $source 1
    } elseif {![$master isBlock] && ![$master isSequential]} {
      foreach input [$source getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
      }
    }
  }
  dict keys $found
}

# Registers behind a clock gate
proc gated_registers {gate} {
  set found {}
  foreach {net driver} [tree_nets [[$gate findITerm GCLK] getNet]] {
    foreach load [net_loads $net] {
      if {[regexp {^SDF} [[[$load getInst] getMaster] getName]]} { lappend found [$load getInst] }
    }
  }
  return $found
}

# Mean clock arrival
proc mean_arrival {insts corner {pin CLK}} {
  set total 0.0
  foreach inst $insts { set total [expr {$total + [clock_arrival [get_pins "[$inst getName]/$pin"] $corner]}] }
  expr {$total / [llength $insts]}
}

# Hang a clock input on the tree net that brings the observed arrival nearest the target. The delay from
# that net to the observed pin is first guessed, then measured, and the net chosen again with it.
proc hang_on_tree {input root target low high observe {delay ""}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set inst [$input getInst]
  lassign [$inst getLocation] input_x input_y
  if {$delay eq ""} {
    set driver [net_driver [$input getNet]]
    set delay [expr {[eval $observe] - [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]}]
  }
  set tried {}
  set kept ""
  for {set round 0} {$round < 4} {incr round} {
    set best ""
    foreach {net driver} [tree_nets $root] {
      if {$driver eq "NULL" || [$driver getInst] eq $inst} continue
      set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($input_x - $driver_x) + abs($input_y - $driver_y)) / $dbu}]
      set predicted [expr {$arrival + $delay - $target}]
      set cost [expr {abs($predicted) + 0.2 * $distance + ($predicted < $low || $predicted > $high ? 1000 : 0)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
    lassign $best cost chosen arrival
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $chosen
    estimate_parasitics -placement
    set observed [eval $observe]
    if {$kept eq "" || abs($observed - $target) < abs([lindex $kept 1])} { set kept [list $chosen [expr {$observed - $target}]] }
    if {$observed >= $target + $low && $observed <= $target + $high} break
    if {[dict exists $tried [$chosen getName]]} break
    dict set tried [$chosen getName] 1
    set delay [expr {$observed - $arrival}]
  }

  # Restore the best net
  if {[lindex $kept 0] ne $chosen} {
    $input disconnect
    $input connect [lindex $kept 0]
    estimate_parasitics -placement
  }
  return $kept
}

# Balance the gated branches
proc balance_gated_branches {} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  set gated [dict create]
  foreach gate $gates {
    foreach register [gated_registers $gate] { dict set gated $register 1 }
  }
  set free {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $gated $inst] && [clock_port [$inst findITerm CLK]] eq "clk"} {
      lappend free $inst
    }
  }
  set target [mean_arrival $free slow]
  foreach gate $gates {
    set registers [gated_registers $gate]
    set before [mean_arrival $registers slow]
    set tolerance $::branch_tolerance
    if {abs($before - $target) <= $tolerance} {
      puts [format "Gated branch %s: %d registers at %.1f ps, %.1f ps from the rest" [$gate getName] [llength $registers] $before [expr {$before - $target}]]
      continue
    }
    set root [[$block findBTerm [clock_port [$gate findITerm CLK]]] getNet]
    set was [[[$gate findITerm CLK] getNet] getName]
    lassign [hang_on_tree [$gate findITerm CLK] $root $target -$tolerance $tolerance [list mean_arrival $registers slow]] chosen miss
    puts [format "Gated branch %s: %d registers from %.1f to %.1f ps off the rest, moved from %s to %s" [$gate getName] \
      [llength $registers] [expr {$before - $target}] $miss $was [$chosen getName]]
  }
}

# Hang the SRAM clock pins
proc hang_sram_clocks {sources} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  lassign $::sram_clock_offset least most aim
  set index 0
  foreach {name source} $sources {
    set inst [$block findInst $name]
    set registers [driving_registers $inst]
    if {![llength $registers]} { utl::error FLW 9031 "no register drives SRAM $name" }
    set target [expr {[mean_arrival $registers slow] - $aim}]

    # Place beside the clock pin
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set box [$inst getBBox]
    set x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 3.0 * $dbu : [$box xMax] + 2.0 * $dbu}]
    if {[lindex $source 0] eq "port"} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_buffer] "sram_clock_buffer_$index"]
      set input [$cell findITerm A]
      set output [$cell findITerm Y]
      set root [[$block findBTerm [lindex $source 1]] getNet]
    } else {

      # The copy shares the gate's enable and test enable, so the SRAM sees the same clock edges, only earlier.
      set gate [$block findInst [lindex $source 1]]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::sram_clock_gate] "sram_clock_gate_$index"]
      foreach pin_name {ENA SE} { [$cell findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet] }
      set input [$cell findITerm CLK]
      set output [$cell findITerm GCLK]
      set root [[$block findBTerm [clock_port [$gate findITerm CLK]]] getNet]
    }
    $cell setLocation [expr {int($x)}] [expr {int($pin_y)}]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    $output connect $net
    $pin connect $net
    incr index
    hang_on_tree $input $root $target [expr {$aim - $most}] [expr {$aim - $least}] [list clock_arrival [get_pins "$name/clk"] slow] 25.0
  }
}

# Report the SRAM clock leads
proc sram_clock_report {stage} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set registers [driving_registers $inst]
    set net [[$inst findITerm clk] getNet]
    set driver [[net_driver $net] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    set line [format "%-36s from %-26s through %-20s %3d registers" $name [[$input getNet] getName] [[$driver getMaster] getName] [llength $registers]]
    foreach corner [corner_names] {
      append line [format ", ahead by %6.1f ps %s" [expr {[mean_arrival $registers $corner] - [clock_arrival [get_pins "$name/clk"] $corner]}] $corner]
    }
    lappend lines $line
  }
  set handle [open [file join $::env(REPORTS_DIR) ${stage}_sram_clocks.rpt] w]
  puts $handle "$stage: SRAM clock pins ahead of the mean clock of the registers that drive them"
  puts $handle [join $lines \n]
  close $handle
  puts "SRAM clocks ($stage):"
  puts [join $lines \n]
}

# Report clock latency and skew
proc clock_tree_report {stage} {
  set ports [dict create]
  foreach name [port_registers] { dict set ports $name 1 }
  set lines [list [format "%-10s %-6s %-5s %6s %9s %9s %9s %9s" clock corner set count min_ps mean_ps max_ps skew_ps]]
  foreach corner [corner_names] {
    set times [dict create]
    foreach {name pin clock} [register_clock_pins] {
      if {$clock eq ""} continue
      set time [clock_arrival $pin $corner $clock]
      dict lappend times "$clock all" $time
      if {[dict exists $ports $name]} { dict lappend times "$clock ports" $time }
    }
    dict for {key values} $times {
      lassign $key clock set
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-10s %-6s %-5s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $set [llength $values] \
        $low $mean $high [expr {max($high - $mean, $mean - $low)}]]
    }
  }
  set handle [open [file join $::env(REPORTS_DIR) ${stage}_clocks.rpt] w]
  puts $handle "$stage: clock latency at the registers; skew is the largest distance from the mean, in ps"
  puts $handle [join $lines \n]
  close $handle
  puts "Clocks ($stage):"
  puts [join $lines \n]
}
